Release 1.4
===========

Release 1.4 makes the change after release 1.3 as a metal-only ECO on
release 1.3's routed detector and top (``runs/metal-eco.rst``): the
detector leaves every subchannel's state at its reset values in frames
before the first configuration, and ``ID`` reads 0xCCA70002. Every cell of
release 1.3 stands, and the channelizer is release 1.3's.

The release run was one ``make signoff`` of a fresh clone of 8d5c55c with an
empty build folder, then the hand-off::

   git clone ... && cd macquarie-cca
   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
   make eco-handoff THREADS=8

``make signoff`` rebuilt release 1.3's three levels from the base RTL,
made the change on the detector and the top, and ran the three sign-off
configurations and the project's own checks on the changed design. It
ended with exit code 0 in 4,284 s, beside a CI run of the same commit for
1,012 s of it. The first ``make eco-handoff`` stopped in the read-back,
which looked for each level's DEF under ``build/LEVEL/final.def`` where the
changed levels' sign-off runs had read ``build/*_eco/final.def``. 660196a
names those DEFs for it, and the clone, brought up to that commit, built
the hand-off in 106 s: 72 files, and all 54 read-back setup and hold
figures equal sign-off's to 0.001 ps. No stage ran again.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 29 checks passed, as in release 1.3
   * - ``detector``, the changed detector
     - ``SIGNOFF PASS``, 29 checks passed, among them ``frozen`` against
       release 1.3's routed DEF and ``faults`` with the two faults of the
       functional change after release 1.1 and the new one, which undoes
       the change and fails ``make detector-sim``
   * - ``cca_top``, the changed top
     - ``SIGNOFF OPEN``, 30 checks passed, ``drc`` open on its tool row
       alone (5,297 M4.W.3 markers, all on the SRAMs), ``frozen`` passed,
       and the fault that restores the old ``ID`` fails the top bench
   * - own checks, on the changed design
     - all passed: scan shift (8, 4 and 39 chains), reset (18,387 of 18,387
       flop bits known), flat timing (0 of 6 sessions failed), targets,
       clock targets (0 of 14 failed), ``make eco-spares``, SRAM markers,
       power split

Excerpts are in ``runs/excerpts/*-release-1.4.txt``. The top ended::

   PASS  frozen       7 of 7 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 5297 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  goals        9 of 9 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN cca_top (not signed off): 30 passed; open: drc

Base
----

The clone's base levels equal release 1.3's release run (a fresh clone of
a39d270, whose build was kept) at every level: ``cmp`` finds
``synth.v``, ``final.v`` and ``final.def`` equal, and the partitions' GDS
equal but for the dates in their headers. ``build/base/rtl`` equals
``git show 77da6d8:rtl/FILE`` for every file.

Frozen and targets
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - detector (goal)
     - top (goal)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (0)
     - 0, 0, 0, 0 (0)
   * - nets routed again
     - 5 (10 at most)
     - 8 (16 at most)
   * - spares taken
     - 1: ``spare_3_mux_0`` (5 at most)
     - 3: ``spare_5_mux_0``, ``spare_5_inv_0``, ``spare_5_nor2_0`` (7 at
       most)
   * - worst reach of a free spare of each kind
     - 23.6 um, the mux (33 um)
     - 236.0 um, the NOR2, from the north-east corner (242 um)

The ``[frozen]`` tables keep ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``base_layers`` and ``clock_tree``. 1,116 of
the 1,120 spares are free.

Release 1.3 against 1.4
-----------------------

Sign-off slack in ps, ``bist`` equal to ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / TT / FF
     - hold SS / TT / FF
     - shift setup SS / TT / FF
     - shift hold SS / TT / FF
   * - channelizer 1.3 and 1.4
     - +46.8 / +162.5 / +182.1
     - +19.7 / +9.9 / +5.0
     - +2844.0 / +2880.5 / +2900.1
     - +19.7 / +9.9 / +5.0
   * - detector 1.3
     - +42.2 / +149.1 / +174.0
     - +6.9 / +5.5 / +5.6
     - +2824.4 / +2867.1 / +2892.0
     - +6.9 / +5.5 / +5.6
   * - detector 1.4
     - +42.2 / +149.1 / +174.1
     - +6.9 / +5.5 / +5.6
     - +2824.4 / +2867.1 / +2892.1
     - +6.9 / +5.5 / +5.6
   * - cca_top 1.3
     - +191.4 / +342.2 / +367.3
     - +30.4 / +15.9 / +9.3
     - +514.7 / +651.9 / +727.4
     - +25.0 / +15.9 / +9.0
   * - cca_top 1.4
     - +191.4 / +342.2 / +367.4
     - +30.4 / +15.9 / +9.3
     - +317.7 / +519.2 / +631.7
     - +25.0 / +15.9 / +9.0

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - flat timing, every mode
     - setup SS +25.1 ps (``shift`` +451.0), hold SS +21.3, FF +3.3 ps, on
       the flow's parasitics
     - setup SS +42.1 ps (``shift`` +267.2), hold SS +19.7, FF +1.8 ps, on
       sign-off's parasitics
   * - function cells, channelizer / detector / top
     - 23,410 / 10,160 / 4,702
     - the same
   * - spare cells free, same order
     - 240 / 100 / 60
     - 240 / 99 / 57
   * - cell area at sign-off (um2), same order
     - 3,676.2 / 1,720.2 / 677.1
     - the same
   * - wire length (um), same order
     - 114,354.3 / 53,561.3 / 67,742.1
     - 114,354.3 / 53,584.5 / 68,426.9
   * - cells of the synthesized netlist that ``equiv`` compares with, detector / top
     - 8,926 / 2,338
     - 8,995 / 2,314
   * - insertion, skew and the 14 clock targets
     - all met (``runs/release-1.3.rst``)
     - the same figures to 0.1 ps
   * - static IR drop, same order
     - 0.363% / 0.156% / 1.463%
     - the same
   * - scan chains
     - 8 x 459-488 / 4 x 538-566 / 3 x 289-294
     - the same
   * - coverage, lines and branches: top bench; detector's benches
     - 98.6%, 96.4%; 99.1%, 96.3%
     - 98.6%, 96.4%; 100.0%, 97.5%
   * - mutants, all and control: channelizer / detector / top
     - 28 of 30, 16 of 20 / 29, 18 / 29, 16
     - 28, 16 / 30, 20 / 29, 16
   * - latency (workload, worst), sample interval, BIST
     - 132, 142, 3.00, 2,646 cycles
     - the same
   * - power at TT on the workload
     - detector 2.2397 mW, design 171.237 mW
     - detector 2.2398 mW, design 171.237 mW
   * - run time of ``make signoff`` / the hand-off
     - 4,073 s / 125 s
     - 4,284 s / 106 s

What moved, and why
-------------------

- The top's ``shift`` setup fell by 197.0 ps at SS, 132.7 ps at TT and
  95.7 ps at FF, and flat ``shift`` setup at SS from +451.0 to +267.2 ps.
  It is the read path from ``apb_paddr`` to ``apb_prdata[1]``, whose wires
  now run to the north-east cluster and back, about 145 um each way. Its
  ports leave it 1 ns in every mode, and ``func``, whose worst path lies
  elsewhere, did not move.
- Flat setup at SS rose from +25.1 to +42.1 ps, and it now equals the
  detector's sign-off figure to 0.1 ps. The flat timing reads each level's
  sign-off parasitics with the router's timer taking each input of a gate
  alone (``runs/flow-signoff-gap.rst``), where release 1.3 read the flow's.
  The same change took flat hold at FF from +3.3 to +1.8 ps, at the top's
  report outputs, and at SS from +21.3 to +19.7 ps, because the router's
  extraction reads hold better than sign-off's.
- The detector's coverage and mutants rose (lines 99.1 to 100.0%,
  branches 96.3 to 97.5%, mutants 29 to 30 and 18 to 20), because its
  configuration counts the detector simulation beside the top bench. By
  the top bench alone they are the same as in release 1.3.
- The synthesized netlists that ``equiv`` compares with are the changed
  RTL's, 69 cells more in the detector and 24 fewer at the top than
  release 1.3's. The routed netlists have release 1.3's cells.
- ``make signoff`` took 211 s (5.2%) longer. The top's sign-off run took
  41.6 minutes against 36.7, which was not analysed further.

Skipped, not met, or weak
-------------------------

- ``drc`` at the top stays open on its tool row. It was tried again: 5,297
  markers, all on the SRAMs, as in release 1.3.
- The top's hold at FF is 9.3 ps in ``func`` and 9.0 ps in ``shift``, under
  the flow's 10 ps margin, as in release 1.3, because that margin was met
  on the router's extraction. Sign-off's bar is 0 ps.
- The ECO stage checks neither slew nor capacitance. Sign-off's
  ``electrical`` judged them and passed.
- The top's new wires cross the detector on the top's upper layers.
  Coupling from them into the detector's own nets is in no extraction,
  as for every wire of the top.
- The base's stages, and the routed timing stage that the changed levels
  share with them, still write ``final.spef`` with the router's extraction,
  so the partitions' Liberty views and the flow's routed reports read it.
- Sign-off's mutants at the top keep the survivor in the state registers'
  ed bit (``rtl/channel_state.sv`` line 66), which the detector simulation's
  ``reset_kept`` catches.
