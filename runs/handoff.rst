Hand-off views
==============

``make handoff`` copies the views that chip integration takes from the
routed levels into ``build/handoff``, checks them, and writes
``build/handoff/manifest.txt`` with each file and its size. The manifest
below is that of the release run, made in its clone of 1d800e5 right after
``make signoff``, so every stage found its inputs unchanged and only the
top's own LEF and Liberty were written::

   make handoff THREADS=8

The check in ``checks/handoff_manifest.py`` fails when a view is missing or
empty, or lacks the line that names its level, corner or clock. It reads the
top's GDS with KLayout and fails unless ``cca_top`` is the only top cell,
each partition's cell is placed as often as the top instantiates it, and
that cell holds exactly the instances and shapes of the partition's own GDS::

   handoff: channelizer in the top's GDS, 4 placed, 335746 instances and 239761 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 137532 instances and 107227 shapes as in its own GDS
   handoff: 38 files in build/handoff/manifest.txt

A copy with one Liberty view removed and the detector's GDS given for the
channelizer failed on both, with exit code 1.

The top's own LEF and Liberty (``cca_top.lef``, ``cca_top_ss.lib``,
``cca_top_tt.lib``, ``cca_top_ff.lib``) are written as the partitions'
are, from the routed top with the partitions' views of the same corner.
The writer warns that it leaves out path exceptions with -through or -to,
so the model may be tighter than the block. The clone's tree was
``1d800e5-dirty`` only because the run had rewritten ``runs/signoff.csv``.

Manifest
--------

``build/handoff/manifest.txt`` of the release run, 38 files, sizes in
bytes::

           1175  constraints/cca_top_bist.sdc
           2790  constraints/cca_top_crossings.sdc
           1150  constraints/cca_top_func.sdc
           3569  constraints/cca_top_ports.sdc
            642  constraints/cca_top_shift.sdc
            411  constraints/channelizer_bist.sdc
            386  constraints/channelizer_func.sdc
           1632  constraints/channelizer_ports.sdc
            420  constraints/channelizer_shift.sdc
            321  constraints/detector_bist.sdc
            251  constraints/detector_func.sdc
           1198  constraints/detector_ports.sdc
            277  constraints/detector_shift.sdc
            754  constraints/margins.sdc
            332  constraints/sram_derates.sdc
           9836  doc/bist_map.rst
          17231  doc/integration.rst
          21623  doc/interface.rst
          31905  doc/specification.rst
       75111852  gds/cca_top.gds
        1673041  lef/cca_top.lef
         615038  lef/channelizer.lef
        1692614  lef/detector.lef
        1750016  lib/cca_top_ff.lib
        1716636  lib/cca_top_ss.lib
        1715708  lib/cca_top_tt.lib
         380957  lib/channelizer_ff.lib
         371351  lib/channelizer_ss.lib
         384503  lib/channelizer_tt.lib
        1240618  lib/detector_ff.lib
        1253099  lib/detector_ss.lib
        1245898  lib/detector_tt.lib
         623158  netlist/cca_top.v
        3116100  netlist/channelizer.v
        1345256  netlist/detector.v
        7287179  spef/cca_top.spef
       24377741  spef/channelizer.spef
       10239681  spef/detector.spef

Views read again
----------------

Some of the hand-off views are also inputs of the top's layout or of
sign-off (``signoff/*.toml``, the Makefile), so they have been read back by
the tools that use them. The others are only written.

.. list-table::
   :header-rows: 1

   * - view
     - read by the router
     - read by sign-off
     - read by the project's own checks
   * - ``gds/cca_top.gds``
     - no
     - yes, the top's DRC and LVS
     - the hand-off check
   * - ``lef/*.lef``
     - yes, every stage of the top from the floorplan
     - yes, the partitions' abstracts at the top
     - the floorplan check of a placed top, and the pictures
   * - ``lib/*_ss.lib``
     - yes, every timed stage of the top (setup)
     - yes, slow corner of the top
     - no, flat timing reads the netlists instead
   * - ``lib/*_ff.lib``
     - yes, the top's tree, global route and routed timing (hold)
     - yes, fast corner of the top
     - no
   * - ``lib/*_tt.lib``
     - no
     - yes, typical corner of the top (power and IR drop)
     - no
   * - ``netlist/*.v``
     - no
     - no, it reads each level's synthesized netlist and routed DEF
     - yes, flat timing of all three levels and the scan-shift simulation
   * - ``spef/*.spef``
     - the partitions' parasitics are read when their Liberty is written
     - no, it extracts its own
     - yes, flat timing
   * - ``constraints/*.sdc``
     - yes, every stage of every level
     - yes, every mode of every level
     - yes, flat timing
   * - ``lef/cca_top.lef``, ``lib/cca_top_*.lib``
     - no
     - no
     - no, only the hand-off check reads them
   * - ``doc/*.rst``
     - no
     - no
     - no

The partitions' own GDS is not a separate view, but it is read twice: the
top's GDS takes it as the layout of each partition instance, and the top's
sign-off reads it for each partition macro.

Open points
-----------

- The top's own LEF and Liberty are built, but no tool here reads them
  back, so they were checked only for their macro name and corner.
- The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
  which the sign-off command installs. A reader without it cannot load them.
  They also source their shared files as ``constraints/NAME``, so they must
  be read from ``build/handoff`` or a copy of it.
- Each level has one SPEF, from the kit's single RC set, not one per corner.
- That the Liberty views were written without the port drivers follows from
  ``flow/abstract.tcl``. The check does not read it from the views.
- The SRAMs have no layout, so the top's GDS holds empty cells for them.
