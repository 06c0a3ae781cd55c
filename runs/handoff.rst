Hand-off views
==============

``make handoff`` copies the views that chip integration takes from the
routed levels into ``build/handoff``, checks them, and writes
``build/handoff/manifest.txt`` with each file and its size. The manifest
under "Release 1.0" is that of the release 1.0 run, made in its clone of 1d800e5 right after
``make signoff``, so every stage found its inputs unchanged and only the
top's own LEF and Liberty were written::

   make handoff THREADS=8

Release 2.2
-----------

In the release 2.2 run (``runs/release-2.2.rst``) ``make handoff
THREADS=8`` ran in the clone of 03deacf after ``make signoff`` and ended
with exit code 0 in 173 s. The partitions' views are release 2.0's, and
the top's are new. All 27 read-back sessions gave sign-off's setup and
hold slack::

   handoff: channelizer in the top's GDS, 4 placed, 330606 instances and 237956 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 136954 instances and 107760 shapes as in its own GDS
   handoff: 72 files in build/handoff/manifest.txt

Release 2.1
-----------

In the release 2.1 run (``runs/release-2.1.rst``) ``make handoff
THREADS=8`` ran in the clone after ``make signoff``, brought to 23e9c5b,
and ended with exit code 0 in 163 s. The partitions' views are release
2.0's, and the top's are new. All 54 figures read back equal sign-off's
within 0.001 ps::

   handoff: channelizer in the top's GDS, 4 placed, 330606 instances and 237956 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 136954 instances and 107760 shapes as in its own GDS
   handoff: 72 files in build/handoff/manifest.txt

Release 2.0
-----------

In the release 2.0 run (``runs/release-2.0.rst``) ``make handoff
THREADS=8`` ran in the clone of 5520b39 after ``make signoff`` and ended
with exit code 0 in 142 s. Every level's layout, views and netlist are
new at 833 ps, and the parasitics are sign-off's at each corner. All 54
figures read back equal sign-off's within 0.001 ps::

   handoff: channelizer in the top's GDS, 4 placed, 330606 instances and 237956 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 136954 instances and 107760 shapes as in its own GDS
   handoff: 72 files in build/handoff/manifest.txt

Release 1.4 handed off its changed detector and top with ``make
eco-handoff`` at its own commit, whose flow main no longer holds.

Release 1.3
-----------

In the release 1.3 run (``runs/release-1.3.rst``) ``make handoff
THREADS=8`` ran in the clone of a39d270 brought to bc19861, after ``make
signoff``, and ended with exit code 0 in 125 s. Every level's layout,
views and netlist are its own again, and the parasitics are sign-off's at
each corner. All 54 figures read back equal sign-off's within 0.001 ps::

   handoff: channelizer in the top's GDS, 4 placed, 325553 instances and 232663 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 134234 instances and 104650 shapes as in its own GDS
   handoff: 72 files in build/handoff/manifest.txt

Its first try at a39d270 stopped on the first ``TT`` session: the read-back
named the flow's Liberty copies by a make variable that was set after the
include that used it, and looked in an empty path. bc19861 sets it first.

Release 1.2
-----------

In the release 1.2 run (``runs/release-1.2.rst``, a fresh clone of
4adf087) ``make handoff THREADS=8`` followed ``make signoff`` and ended
with exit code 0 in 113 s. The hand-off is the ECO'd design: the top's GDS
merged with the ECO'd detector, the detector's LEF, Liberty and netlist from
the ECO, and the top's own Liberty written on the ECO'd detector's views.
Each level's parasitics are now sign-off's extraction at each corner
(``spef/LEVEL_ss.spef``, ``_tt``, ``_ff``), the files that sign-off timed,
where release 1.1 handed off one router extraction a level. The constraints
are resolved on the hand-off's own partition views and each level's routed
DEF, so the detector's come from its ECO layout. All 54 figures read back
equal sign-off's::

   handoff: channelizer in the top's GDS, 4 placed, 325593 instances and 232050 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 134092 instances and 104680 shapes as in its own GDS
   handoff: 72 files in build/handoff/manifest.txt

The first try of the hand-off on the ECO resolved the detector's
constraints on release 1.1's DEF, and 13 of its figures read back up to
0.6 ps off sign-off's, which the check failed.

Release 1.1
-----------

In the release 1.1 run (``runs/release-1.1.rst``, a fresh clone of
8b6c318) ``make handoff THREADS=8`` followed ``make signoff`` and ended
with exit code 0. It wrote 66 files, the 27 resolved constraint files and
their read-back table among them, which the manifest check now requires.
The resolved constraints took 122 s, and all 54 setup and hold figures read
back equal sign-off's of that run::

   handoff: channelizer in the top's GDS, 4 placed, 325593 instances and 232050 shapes as in its own GDS
   handoff: detector in the top's GDS, 1 placed, 132361 instances and 102691 shapes as in its own GDS
   handoff: 66 files in build/handoff/manifest.txt

Read back against sign-off, ps (``read_back.txt`` of that run, setup WNS
and worst hold; ``bist`` equals ``func``, and ``shift`` hold equals
``func`` hold):

   ===========  ======  =============  =============  ==============
   level        corner  func setup     shift setup    hold
   ===========  ======  =============  =============  ==============
   channelizer  SS      59.384         2840.052       28.561
   channelizer  TT      160.087        2878.088       16.035
   channelizer  FF      180.415        2898.415       9.805
   detector     SS      58.237         2820.190       9.483
   detector     TT      150.674        2868.675       8.554
   detector     FF      175.977        2893.977       7.578
   cca_top      SS      196.283        499.092        29.621
   cca_top      TT      353.780        643.426        17.453
   cca_top      FF      378.409        723.946        9.940
   ===========  ======  =============  =============  ==============

The sections below record release 1.0's hand-off and the first runs of the
resolved constraints.

Release 1.0
-----------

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

Resolved constraints
--------------------

Every level's ``LEVEL_ports.sdc`` sources the sign-off command's own Tcl
for ``at_mean_arrival``, so the constraints above load only where that
command is installed. ``make handoff`` therefore also writes the
constraints as the timer resolved them on the routed level, one file for
each level, mode and corner, in
``build/handoff/constraints_resolved/LEVEL_MODE_CORNER.sdc`` (27 files,
3.9 MB). A chip team loads these with nothing else.

Each file comes from an OpenROAD session of its own
(``checks/resolve_constraints.tcl``). It reads the level's routed DEF,
because the router's database has a newer schema than OpenROAD reads, then
the kit's Liberty of the corner with the SRAMs' and partitions' views, and
the corner's parasitics from sign-off. With ``::clock_tree_built`` set to
1 it reads the mode's SDC and writes it back with ``write_sdc``. We write
one file per corner because ``at_mean_arrival`` picks the register clock
pin nearest the mean arrival at that corner, and sign-off times each corner
alone. The detector's port budgets, for example, refer to
``u_energy.g_subchannel[0].value[3]$_SDFF_PP0_/CLK`` at SS,
``u_packet.corr_square_4[0]$_SDFF_PP0_/CLK`` at TT and
``u_align.sum_corr_im[17]$_SDFF_PP0_/CLK`` at FF. The three files of a mode
differ only in these pins, and in all 27 files the pins are the ones that
sign-off chose (the ``nearest`` lines of its
``timing/MODE/CORNER/sta.tsv``).

``write_sdc`` kept the clocks, uncertainty, propagated clocks, the global
and the SRAM lib-cell derates, case analysis, every port delay with its
``-reference_pin``, the driving cell and load, and the top's max delays and
false paths. It leaves out the units, so the session puts
``set_units -time ps -capacitance fF`` at the head of each file, and a
reader whose Liberty is in other units gets a warning.

Read back
~~~~~~~~~

``checks/read_back_constraints.tcl`` reads each file into a new ``sta``
session with the hand-off netlist of the level, the kit's Liberty of the
corner (LVT and SLVT), the SRAMs' Liberty, the partitions' hand-off
Liberty of the corner at the top, and sign-off's parasitics of the
corner. It sources nothing else. As sign-off does, it enables the
recovery, removal and clock gating checks. A warning while reading the
SDC, such as a name that matches nothing, fails the session.
``checks/handoff_timing.py`` then compares setup WNS and worst hold slack
with the figures in each level's sign-off ``report.json``. The tolerance is
0.001 ps, because the report rounds slack to 1 fs (six decimals in ns).
Both sides time the same netlist, Liberty and parasitics with the same
timer, so anything wider is a difference in the constraints. The step also
fails when a figure is missing, or when the report lists another
``final.def`` or mode SDC among its inputs than the ones in the tree.

Sign-off's figures come from its slack check on the routed layouts of this
build, each run in its own folder::

   signoff run signoff/detector.toml --only slack -j 4 --out build/handoff-dev/signoff-detector
   signoff run signoff/channelizer.toml --only slack -j 4 --out build/handoff-dev/signoff-channelizer
   signoff run signoff/cca_top.toml --only slack -j 4 --out build/handoff-dev/signoff-cca_top
   make handoff-constraints THREADS=4 HANDOFF_SIGNOFF=build/handoff-dev/signoff-%

The slack check passed with 45 of 45 items on the detector (126 s), 45 of
45 on the channelizer (260 s) and 54 of 54 on the top (82 s). The new step
took 550 s with four sessions side by side, 54 sessions in all.

Clock gates in shift
~~~~~~~~~~~~~~~~~~~~

The first comparison passed in ``func`` and ``bist`` and failed in
``shift`` at every level, 13 of 54 figures::

   handoff timing: channelizer shift SS: setup 2853.699 ps read back, 2845.542 ps at sign-off
   handoff timing: detector shift FF: setup 2876.585 ps read back, 2875.298 ps at sign-off
   handoff timing: cca_top shift FF: hold 13.789 ps read back, 14.618 ps at sign-off

The kit's ICGx cells have a falling CLK to GCLK arc with the condition
``(ENA) + (!ENA * SE)``. In ``shift``, ``scan_en`` is held at 1, so that
condition is constant true, and OpenSTA then disables the gate's
unconditional CLK to GCLK arc. A register behind a clock gate sees only the
falling edge. At ``u_align.sum_corr_im[17]$_SDFF_PP0_/CLK`` the detector's
FF session gave only ``(clk v)`` at 5,093 to 5,108 ps. Sign-off's timer
reads the sequential Liberty with that condition removed, and ours read the
kit's file as it is. Our FF session therefore chose
``u_align.frame[3]$_SDFFE_PP0P_/CLK`` as the reference instead. A read-back
with sign-off's pin and the kit's Liberty gave setup WNS 9,651.0 ps,
because that pin has no rising arrival.

Both sessions now read copies of the kit's sequential Liberty with that
one ``when`` line removed from each clock gate (10 in each file), which
``make`` writes to ``build/handoff-timing/liberty``. With them every figure
matches. The integration notes tell the chip team to make the same change.

The comparison fails on a bad input. With the ``-max`` input delay of
``metric1_corr_re[0]`` removed from ``detector_shift_FF.sdc`` it read
2875.823 ps against 2875.298 ps, and exited with code 1.

Results
~~~~~~~

Setup WNS and worst hold slack in ps, from
``build/handoff/constraints_resolved/read_back.txt``. The top's TT setup
differs by 0.0005 ps (338.9725 ps read back), which is the report's
rounding.

   ===========  =====  ======  =============  =============  ==============  ==============
   level        mode   corner  sign-off WNS   sign-off hold  read-back WNS   read-back hold
   ===========  =====  ======  =============  =============  ==============  ==============
   channelizer  func   SS             47.269         36.127          47.269          36.127
   channelizer  func   TT            164.230         22.870         164.230          22.870
   channelizer  func   FF            183.721         14.268         183.721          14.268
   channelizer  bist   SS             47.269         36.127          47.269          36.127
   channelizer  bist   TT            164.230         22.870         164.230          22.870
   channelizer  bist   FF            183.721         14.268         183.721          14.268
   channelizer  shift  SS           2845.542         36.127        2845.542          36.127
   channelizer  shift  TT           2882.230         22.870        2882.230          22.870
   channelizer  shift  FF           2901.721         14.268        2901.721          14.268
   detector     func   SS             39.609         37.283          39.609          37.283
   detector     func   TT            128.046         22.545         128.046          22.545
   detector     func   FF            157.298         14.587         157.298          14.587
   detector     bist   SS             39.609         37.283          39.609          37.283
   detector     bist   TT            128.046         22.545         128.046          22.545
   detector     bist   FF            157.298         14.587         157.298          14.587
   detector     shift  SS           2786.038         37.283        2786.038          37.283
   detector     shift  TT           2846.046         22.545        2846.046          22.545
   detector     shift  FF           2875.298         14.587        2875.298          14.587
   cca_top      func   SS            155.504         37.074         155.504          37.074
   cca_top      func   TT            338.972         22.776         338.973          22.776
   cca_top      func   FF            366.096         14.618         366.096          14.618
   cca_top      bist   SS            155.504         37.074         155.504          37.074
   cca_top      bist   TT            338.972         22.776         338.973          22.776
   cca_top      bist   FF            366.096         14.618         366.096          14.618
   cca_top      shift  SS            539.656         37.074         539.656          37.074
   cca_top      shift  TT            668.749         22.776         668.749          22.776
   cca_top      shift  FF            740.622         14.618         740.622          14.618
   ===========  =====  ======  =============  =============  ==============  ==============

Open points
-----------

- The top's own LEF and Liberty are built, but no tool here reads them
  back, so they were checked only for their macro name and corner.
- The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
  which the sign-off command installs. A reader without it must take the
  resolved files. The constraints also source their shared files as
  ``constraints/NAME``, so they must be read from ``build/handoff`` or a
  copy of it.
- Up to release 1.1 the hand-off SPEF was the router's own extraction, and
  with it the resolved files gave other figures than sign-off's parasitics,
  which it extracts with via resistance. Release 1.2 hands off sign-off's. At SS in
  ``func`` we read setup WNS 29.7 ps on the detector, 40.5 ps on the
  channelizer and 153.2 ps on the top, against sign-off's 39.6, 47.3 and
  155.5 ps. The flow's routed timing, on that SPEF, reads 29.1, 39.6 and
  153.3 ps.
- The flow's own stages read the kit's sequential Liberty as it is, so in
  ``shift`` their timing and hold repair see the registers behind clock
  gates on the falling edge only.
- ``make handoff-constraints`` was first run with the netlists and
  partition views copied into ``build/handoff`` by hand, so the release 1.0
  manifest above lacks the 28 new files. The whole ``make handoff`` ran
  with them in the release 1.1 run (above).
- The kit has one RC set, so the three SPEF files of a level come from the
  same rules.
- That the Liberty views were written without the port drivers follows from
  ``flow/abstract.tcl``. The check does not read it from the views.
- The SRAMs have no layout, so the top's GDS holds empty cells for them.
