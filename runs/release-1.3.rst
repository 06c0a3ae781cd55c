Release 1.3
===========

Release 1.3 is the first implementation from the merged RTL, which holds the
packet-detect hangover and the unpunctured primary that release 1.2 added as
a functional ECO. Every level was synthesized and laid out again at release
1.2's outlines, floorplan, margins and constraints, with three changes to
the flow: spare cells in every level (``runs/spare-cells.rst``), hold
repair on routed estimates only (``runs/hold-repair-stages.rst``) and the
clock gates' Liberty copy in every layout stage. The top's clock port moved
to the west end of its pin group (``runs/top-clock-tree.rst``).

The release run was one ``make signoff`` of a fresh clone of a39d270 with an
empty build folder, then the hand-off::

   git clone ... && cd macquarie-cca
   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
   make handoff THREADS=8
   make hold-buffers THREADS=8

``make signoff`` ended with exit code 0 in 4,073 s, beside a CI run of the
same commit for 982 s of it. Two commits followed before the hand-off, and
the clone was brought up to bc19861 for it. bb0a2fa changes how the routed
timing report counts unconstrained endpoints, so the three routed timing
stages and the clock reports ran again, and wrote the same parasitics byte
for byte. bc19861 names the flow's Liberty copies before the make includes,
without which the hand-off's read-back had stopped on an empty path. No
other stage ran again. ``make handoff`` then took 125 s.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``detector``
     - ``SIGNOFF PASS``, 28 checks passed, and both faults that undo the
       merged change fail the bench
   * - ``cca_top``
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on its tool row
       alone (5,297 M4.W.3 markers, all on the SRAMs)
   * - own checks
     - all passed: scan shift (8, 4 and 39 chains), reset (18,387 of 18,387
       flop bits known), flat timing (0 of 6 sessions failed), targets,
       clock targets (0 of 14 failed), spare cells, SRAM markers, power split

Excerpts are in ``runs/excerpts/*-release-1.3.txt``. The top ended::

   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 5297 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS sram markers: every M4.W.3 marker lies on an SRAM
   SIGNOFF OPEN cca_top

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are those of its release run (the channelizer and the
ECO configurations of the detector and the top). Sign-off slack in ps,
``bist`` equal to ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / TT / FF
     - hold SS / TT / FF
     - shift setup SS / TT / FF
     - shift hold SS / TT / FF
   * - channelizer 1.2
     - +59.4 / +160.1 / +180.4
     - +28.6 / +16.0 / +9.8
     - +2840.1 / +2878.1 / +2898.4
     - +28.6 / +16.0 / +9.8
   * - channelizer 1.3
     - +46.8 / +162.5 / +182.1
     - +19.7 / +9.9 / +5.0
     - +2844.0 / +2880.5 / +2900.1
     - +19.7 / +9.9 / +5.0
   * - detector 1.2
     - +58.6 / +150.1 / +175.6
     - +11.2 / +8.7 / +5.7
     - +2820.8 / +2868.1 / +2893.6
     - +11.2 / +8.7 / +5.7
   * - detector 1.3
     - +42.2 / +149.1 / +174.0
     - +6.9 / +5.5 / +5.6
     - +2824.4 / +2867.1 / +2892.0
     - +6.9 / +5.5 / +5.6
   * - cca_top 1.2
     - +196.3 / +353.8 / +378.4
     - +29.6 / +17.5 / +9.9
     - +499.1 / +643.4 / +723.9
     - +29.6 / +17.5 / +9.9
   * - cca_top 1.3
     - +191.4 / +342.2 / +367.3
     - +30.4 / +15.9 / +9.3
     - +514.7 / +651.9 / +727.4
     - +25.0 / +15.9 / +9.0

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - function cells, channelizer / detector / top
     - 23,807 / 10,376 / 5,210
     - 23,410 / 10,160 / 4,702
   * - spare cells, same order
     - none
     - 240 / 100 / 60 (1,120 in the design, 151.7 um2)
   * - function cells of the design
     - 110,814
     - 108,502
   * - registers, channelizer / detector / top
     - 3,821 / 2,229 / 874
     - the same, and 24 / 10 / 6 spare flops
   * - cell area at sign-off (um2), same order
     - 3,677.4 / 1,732.3 / 714.4
     - 3,676.2 / 1,720.2 / 677.1
   * - hold buffers, same order (design)
     - 601 / 506 / 1,174 (4,084)
     - 160 / 342 / 565 (1,547)
   * - unneeded hold buffers (design)
     - 53 / 49 / 196 (457)
     - 0 / 0 / 0 (0)
   * - wire length (um), same order
     - 114,648.6 / 53,044.7 / 66,879.2
     - 114,354.3 / 53,561.3 / 67,742.1
   * - die area (um2), same order
     - 10,726.2 / 2,700.8 / 85,765.9
     - the same
   * - utilization at the floorplan, channelizer / detector
     - 53.2% / 58.6%
     - 53.2% / 59.1%
   * - SLVT share of the design (channelizer)
     - 22.5% (25.4%)
     - 23.8% (26.2%)
   * - flat timing, every mode
     - setup SS +50.7 ps (``shift`` +434.5), hold SS +26.1, FF +6.6 ps
     - setup SS +25.1 ps (``shift`` +451.0), hold SS +21.3, FF +3.3 ps
   * - insertion / skew at SS (ps), channelizer, detector
     - 246.4 / 20.0, 186.9 / 20.7
     - 246.3 / 20.8, 180.4 / 21.5
   * - top ``clk`` registers, partitions through the top (ps)
     - 406.7 / 33.4, 414.3 to 438.2 (release 1.1's top report)
     - 419.2 / 33.3, 423.2 to 430.8
   * - top ``pclk`` against ``clk``, ``pclk`` skew (ps)
     - +15.5, 5.5
     - +11.2, 26.4
   * - SRAM clock lead (ps)
     - 58.0 to 99.0
     - 57.9 to 98.9
   * - port registers of ``clk`` and ``pclk`` (spread, ps)
     - 16.1, 4.8
     - 7.2, 20.6
   * - SRAM pin setup slack, inputs / outputs (ps)
     - +367.7 / +627.2
     - +378.2 / +631.7
   * - metric path, worst of 340 (ps)
     - +507.9
     - +498.2
   * - scan chains, channelizer / detector / top
     - 8 x 459-488 / 4 x 539-579 / 3 x 286-300
     - 8 x 459-488 / 4 x 538-566 / 3 x 289-294
   * - static IR drop, same order
     - 0.363% / 0.111% / 1.466%
     - 0.363% / 0.156% / 1.463%
   * - coverage, lines and branches, top bench
     - 98.6%, 96.4%
     - 98.6%, 96.4%
   * - mutants, all and control: channelizer / detector / top
     - 28 of 30, 16 of 20 / 29, 18 / 29, 16
     - the same
   * - latency (workload, worst), sample interval, BIST
     - 132, 142, 3.00, 2,646 cycles
     - the same
   * - run time of ``make signoff`` / ``make handoff``
     - 4,095 s / 113 s
     - 4,073 s / 125 s

Power at TT on the workload, in mW, by ``make power-split``:

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - registers
     - clock tree
     - hold buffers
     - other logic
     - without SRAMs, 1.2 -> 1.3
   * - channelizer
     - 31.692 -> 31.692
     - 4.093 -> 4.066
     - 1.536 -> 1.536
     - 0.064 -> 0.012
     - 4.473 -> 4.478
     - 10.166 -> 10.092
   * - detector
     -
     - 1.230 -> 1.218
     - 0.636 -> 0.608
     - 0.032 -> 0.023
     - 0.385 -> 0.391
     - 2.283 -> 2.240
   * - cca_top, own cells
     -
     - 0.683 -> 0.682
     - 0.651 -> 0.706
     - 0.152 -> 0.105
     - 0.397 -> 0.370
     - 1.883 -> 1.862

The design draws 171.237 mW with the SRAMs (171.596 in release 1.2) and
44.47 mW without them (44.83). The spare flops count among the registers;
their clocks are tied, so they draw leakage alone.

Hold buffers by class
---------------------

``make hold-buffers`` on each release's routed levels, with every hold
buffer taken out and the design timed again on placement estimates. The
unneeded buffers are those of classes with no endpoint below the level's
margin. Release 1.2's rows come from the same script run on its release
run's databases, the ECO detector's with its do-not-touch marks cleared in a
scratch copy so that the buffers could be taken out.

.. list-table::
   :header-rows: 1

   * - level, class
     - 1.2 buffers (endpoints below the margin)
     - 1.3 buffers (endpoints below the margin)
   * - channelizer, scan
     - 222 (52)
     - 83 (50)
   * - channelizer, input
     - 104 (32)
     - 73 (32)
   * - channelizer, sram
     - 222 (31)
     - 4 (2)
   * - channelizer, gated and across
     - 53 (0), unneeded
     - none
   * - detector, scan
     - 27 (11)
     - 11 (7)
   * - detector, input
     - 377 (335)
     - 327 (263)
   * - detector, output
     - 49 (0), unneeded
     - 4 (2)
   * - detector, gated
     - 53 (4)
     - none
   * - cca_top, scan
     - 24 (11)
     - 24 (18)
   * - cca_top, ``pclk`` to ``clk`` crossing
     - 355 (94)
     - 73 (38)
   * - cca_top, input
     - 543 (166)
     - 464 (156)
   * - cca_top, partition
     - 192 (0), unneeded
     - 2 (2)
   * - cca_top, gated
     - 56 (1)
     - none
   * - cca_top, leaf and across
     - 4 (0), unneeded
     - 2 (2)

What moved, and why
-------------------

- Setup at SS fell by 12.6 ps in the channelizer and 16.4 ps in the
  detector. The tree stages now repair setup alone, which stops once every
  end meets the margin, where the combined repair of setup and hold had
  kept slack in hand past it. The margins were left as they were. Flat
  setup at SS fell from +50.7 to +25.1 ps: the flat worst path lies in the
  detector, on the flow's own extraction, which reads the detector 17.1 ps
  below sign-off's +42.2 ps (4.1 ps below in release 1.2). That gap was not
  analysed.
- Hold at SS and TT fell by 3 to 9 ps in the partitions, and at FF the
  channelizer's went from +9.8 to +5.0 ps, its margin. Ends that meet the
  margin are no longer padded, which is the fix itself. Flat hold at FF
  fell from +6.6 to +3.3 ps, on the top's report outputs, whose budget
  refers to a partition's clock leaf; the top's own run reads +9.3 ps.
- The top's setup at TT and FF fell by about 11 ps and in ``shift`` at SS
  rose by 15.6 ps, and its register insertion rose by 12.5 ps: the top's
  tree and placement are new (``runs/top-clock-tree.rst``). Its ``pclk``
  skew rose from 5.5 to 26.4 ps and the ``pclk`` port-register spread from
  4.8 to 20.6 ps, because the builder left a leaf of five status
  synchronizer flops 26 ps ahead of the branches under the configuration
  crossing's clock gate. Both stay within their 30 ps targets.
- Cells fell by 1.7% in the channelizer, 2.1% in the detector and 9.8% at
  the top, and the top's cell area by 5.2%, almost all in hold buffers. The
  SLVT share rose in the channelizer from 25.4 to 26.2% mostly because the
  441 fewer hold buffers were LVT; 86 more cells are SLVT.
- The detector's IR drop rose from 0.111 to 0.156% of VDD. Its worst point
  moved from a clock leaf buffer at (97.7, 13.2) um to logic at
  (43.9, 12.7) um, where the new placement put more of the switching logic
  (about three times release 1.2's power within 10 um of it, counted over
  the instances whose names the DEF and the power report share).
- Power without the SRAMs fell by 0.36 mW over the design, most of it in
  hold buffers. The top's clock tree rose by 0.055 mW: it has 231 cells
  against 171, with 34 leaf delay buffers and a new tree.
- Wire length rose by 1.0% in the detector and 1.3% at the top; the
  partitions' placement is new and the top's hold buffers are placed on the
  routed top.

The detector's scan chains are 566, 562, 563 and 538 flops long (1.2: 579,
539, 552 and 559), a new stitch of the same 2,229 flops.

Hand-off
--------

``make handoff`` wrote 72 files, with every level's parasitics per corner
as sign-off extracted them. All 54 setup and hold figures of the resolved
constraints read back equal to sign-off's of this run, within 0.001 ps. The
GDS holds the channelizer four times and the detector once, as in their own
GDS.

What stays open
---------------

- ``drc`` at the top, the tool row of the SRAMs without layout.
- The top's spare cells reach 150 um at most, six clusters for 1% of its
  cells (design review S8 and the specification's section "Spare cells").
- The detector's placed utilization is 64.1% by sign-off, 61.0% by the
  floorplan check, above the 58% of the freeze, because the merged change
  added its logic inside the freeze outline. The target is judged at the
  floorplan, where it is 59.1%.
- The SRAM figures rest on the kit's typical-only SRAM views, so they are
  estimates.
- The detector simulation runs in CI, not in ``make signoff``, and sign-off's
  mutants use the top bench alone, so the top's survivor in the state
  registers' ed bit (caught by the detector simulation's ``reset_kept``)
  still counts as a survivor there.
