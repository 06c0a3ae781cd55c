Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of the block: ``clk`` at 833 ps in
``func`` and ``bist``, with release 1.4's function, registers, outlines, pin
sides and order, and partition places. Every level is laid out again from
the RTL. The RTL splits the half-bin rotator's and the FFT twiddle's
multiplies across their two existing stages, which the speed-grade trial
called for (``runs/speed-grade-trial.rst``), and keeps every cycle count.

The release run was one ``make signoff`` of a fresh clone of 5520b39 with an
empty build folder, then the hand-off::

   git clone ... && cd macquarie-cca
   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
   make handoff THREADS=8

``make signoff`` built every level from the RTL at 833 ps with no
``[frozen]`` table, ran the three sign-off configurations and then the
project's own checks. It ended with exit code 0 in 5,083 s, beside a CI
run of the same commit (14 of 14 steps in 1,103 s). ``make handoff`` took
142 s: 72 files, and all 54 read-back setup and hold figures equal
sign-off's to 0.001 ps.

Two release runs came before it, each from a fresh clone, and each ended
on a fault that the next commit fixed:

- 9471b09: the channelizer and the detector passed sign-off, but the top
  read hold at FF in ``shift`` at +9.7 ps on sign-off's parasitics,
  under the top's 10 ps margin, where the flow read +10.8 ps. The flow and
  sign-off refer the port budgets to different registers, 1.1 ps apart,
  and the top's routed ECO stage now repairs to 12 ps (ee0f78f). The own
  checks had also started before the sign-off runs whose files the flat
  timing reads, and failed (831e8c5).
- ee0f78f: the top's hold at FF rose to +12.2 ps, but flat timing failed
  hold at FF at the top's report outputs (-15.7 ps, -21.6 ps in ``shift``).
  Resolved on the flat design, ``at_mean_arrival`` put the top's port
  budgets on a channelizer register 63 ps after the top's report
  registers. The flat check now takes them from the top's sign-off
  (5520b39); on that run's databases all six sessions passed.

The layouts of 9471b09, ee0f78f and 5520b39 are the same but for the top's
ECO stage, whose margin changed at ee0f78f.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``detector``
     - ``SIGNOFF PASS``, 28 checks passed (``frozen`` no longer applies)
   * - ``cca_top``
     - ``SIGNOFF OPEN``, 29 checks passed, ``drc`` open on its tool row
       alone (5,380 M4.W.3 markers, all on the SRAMs, which ``make
       sram-markers`` checks)
   * - own checks
     - all passed: scan shift (8, 4 and 39 chains), reset (18,931 of
       18,931 flop bits known), flat timing (0 of 6 sessions failed, see
       below), targets, clock targets (0 of 14 failed), spare cells, the
       1.2 GHz latency runs, SRAM markers, power split

Excerpts are in ``runs/excerpts/*-release-2.0.txt``.

Release 1.4 against 2.0
-----------------------

Sign-off slack in ps, ``bist`` equal to ``func``, at SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - ``shift`` setup
     - ``shift`` hold
   * - channelizer 1.4
     - +46.8 / +162.5 / +182.1
     - +19.7 / +9.9 / +5.0
     - +2844.0 / +2880.5 / +2900.1
     - +19.7 / +9.9 / +5.0
   * - channelizer 2.0
     - +48.2 / +134.5 / +155.7
     - +19.1 / +11.0 / +5.3
     - +2848.6 / +2885.5 / +2906.7
     - +19.1 / +11.0 / +5.3
   * - detector 1.4
     - +42.2 / +149.1 / +174.1
     - +6.9 / +5.5 / +5.6
     - +2824.4 / +2867.1 / +2892.1
     - +6.9 / +5.5 / +5.6
   * - detector 2.0
     - +29.9 / +121.0 / +144.7
     - +17.5 / +12.4 / +5.5
     - +2827.4 / +2872.0 / +2895.7
     - +17.5 / +12.4 / +5.5
   * - cca_top 1.4
     - +191.4 / +342.2 / +367.4
     - +30.4 / +15.9 / +9.3
     - +317.7 / +519.2 / +631.7
     - +25.0 / +15.9 / +9.0
   * - cca_top 2.0
     - +81.4 / +235.6 / +261.3
     - +24.3 / +18.7 / +12.2
     - +483.6 / +629.3 / +711.4
     - +24.3 / +18.7 / +12.2

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 2.0
   * - ``clk`` period in ``func`` and ``bist``
     - 941 ps
     - 833 ps
   * - flat timing, every mode, on sign-off's parasitics
     - setup SS +42.1 ps (``shift`` +267.2), hold SS +19.7, FF +1.8 ps
     - setup SS +30.0 ps (``shift`` +438.0), hold SS +21.8, FF +5.2 ps
   * - function cells, channelizer / detector / top (design)
     - 23,410 / 10,160 / 4,702 (108,502)
     - 23,944 / 10,593 / 5,157 (111,526)
   * - cells of the synthesized netlist, same order
     - 21,919 / 8,926 / 2,338 (release 1.3's RTL)
     - 22,481 / 8,877 / 2,296
   * - registers (flops), same order
     - 3,821 / 2,229 / 874
     - 3,957 / 2,229 / 874
   * - cell area at sign-off (um2), same order
     - 3,676.2 / 1,720.2 / 677.1
     - 3,841.7 / 1,771.4 / 691.3
   * - utilization at the floorplan, channelizer / detector
     - 53.2% / 59.1%
     - 54.4% / 59.1%
   * - placed utilization at sign-off, channelizer / detector
     - not recorded / 64.1%
     - 56.7% / 66.0%
   * - SLVT share of the design (channelizer, detector, top)
     - 23.8% (26.2%, not recorded, not recorded)
     - 21.0% (23.2%, 10.3%, 2.5%)
   * - hold buffers, channelizer / detector / top (design)
     - 160 / 342 / 565 (1,547)
     - 133 / 764 / 700 (1,996)
   * - unneeded hold buffers, same order
     - 0 / 0 / 0
     - 0 / 0 / 31, by the check's 10 ps (see below)
   * - insertion / skew at SS (ps), channelizer, detector
     - 246.3 / 20.8, 180.4 / 21.5
     - 249.4 / 15.9, 187.8 / 18.3
   * - top ``clk`` registers, partition registers through the top (ps)
     - 419.2 / 33.3, 423.2 to 430.8
     - 377.3 / 28.0, 395.3 to 402.2
   * - top ``pclk`` against ``clk``, ``pclk`` skew (ps)
     - +11.2, 26.4
     - -6.7, 9.1
   * - SRAM clock lead (ps)
     - 57.9 to 98.9
     - 50.5 to 56.3
   * - SRAM pin setup slack, inputs / outputs, flat (ps)
     - +378.2 / +631.7
     - +270.5 / +510.0
   * - metric path, worst of 340, flat (ps)
     - +498.2
     - +368.1
   * - power at TT on the workload (mW), channelizer / detector / design
     - 41.78 / 2.24 / 171.24
     - 47.67 / 2.56 / 195.27
   * - static IR drop VDD / VSS, channelizer
     - 0.34% / 0.36%
     - 0.29% / 0.41%
   * - static IR drop VDD / VSS, detector
     - 0.16% / 0.15%
     - 0.18% / 0.14%
   * - static IR drop VDD / VSS, top with the partitions
     - 0.91% / 1.46%
     - 1.04% / 1.67%
   * - scan chains, channelizer / detector / top
     - 8 x 459-488 / 4 x 538-566 / 3 x 289-294
     - 8 x 475-512 / 4 x 542-567 / 3 x 285-296
   * - latency in cycles (workload, worst), sample interval, BIST
     - 132, 142, 3.00, 2,646
     - 132, 142, 3.00, 2,665
   * - latency at 1.2 GHz pacing, plain and with two cycles of chain skew
     - not run
     - 154 and 156 cycles
   * - coverage, lines and branches, top bench
     - 98.6%, 96.4%
     - 98.6%, 96.4%
   * - mutants, all and control: channelizer / detector / top
     - 28 of 30, 16 of 20 / 30, 20 / 29, 16
     - 27, 16 / 30, 20 / 28, 16
   * - run time of ``make signoff`` / the hand-off
     - 4,284 s / 106 s
     - 5,083 s / 142 s

Power at TT on the workload by ``make power-split``, in mW:

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - registers
     - clock tree
     - hold buffers
     - other logic
     - without SRAMs, 1.4 -> 2.0
   * - channelizer
     - 31.692 -> 35.699
     - 4.066 -> 4.927
     - 1.536 -> 1.811
     - 0.012 -> 0.010
     - 4.478 -> 5.220
     - 10.092 -> 11.968
   * - detector
     -
     - 1.218 -> 1.397
     - 0.608 -> 0.675
     - 0.023 -> 0.068
     - 0.391 -> 0.421
     - 2.240 -> 2.561
   * - cca_top, own cells
     -
     - 0.682 -> 0.782
     - 0.706 -> 0.716
     - 0.105 -> 0.106
     - 0.370 -> 0.432
     - 1.862 -> 2.035

The design draws 195.266 mW with the SRAMs (171.237 mW in release 1.4) and
52.47 mW without them (44.47).

What moved, and why
-------------------

Most figures move with the clock, 941/833 = 1.13 times as fast.

- The channelizer's setup at TT and FF fell by 28.0 and 26.4 ps while SS
  held (+46.8 to +48.2 ps). Synthesis, the RTL change and the repairs took
  the worst SS path 109 ps shorter, to meet the period 108 ps shorter, and
  a path is about 0.75 as long at TT and FF as at SS, so those corners
  keep only a quarter of the gain.
- The detector's setup fell by 12.3 ps at SS (+42.2 to +29.9), 28.1 at TT
  and 29.4 at FF. Its RTL is release 1.4's, and its worst paths are the
  packet detector's squares and threshold product, the logic-depth class
  of the trial that the change left as it was (SLVT on 10.3% of its cells).
  Synthesis and repair won back 96 of the 108 ps.
- The detector's hold buffers rose from 342 to 764, and its hold at SS
  and TT from +6.9 and +5.5 to +17.5 and +12.4 ps, while FF stays at the
  5 ps margin. The partitions' input hold budget is 13 ps against 15 ps
  (1.6% of the period), and 405 input endpoints need delay against 292.
  751 of the buffers are on input paths, and the hold check finds none
  unneeded. Placed utilization rose from 64.1% to 66.0% with them.
- The top's setup fell by 110.0 ps at SS, 106.6 at TT and 106.1 at FF.
  Its worst path is still a partition output into a top register
  (``u_channelizer0`` to ``core_ready``), which loses the period's 108 ps.
- The top's ``shift`` setup rose by 165.9 ps at SS, 110.1 at TT and 79.7
  at FF. Release 1.4's ID read path ran to the north-east spare cluster
  and back, and the layout from the RTL has no such path (release 1.3 had
  +514.7 ps).
- The top's hold at FF rose from +9.3 and +9.0 ps to +12.2 ps in every mode,
  because its routed ECO stage repairs to 12 ps (specification, section
  "Hold repair margin"). Its hold buffers rose from 565 to 700. The first
  release run, which repaired to 10 ps, had 572 and read ``shift`` at
  +9.7 ps at FF.
- The top's ``clk`` registers arrive at 377.3 ps against 419.2 ps, and the
  partitions' registers through the top at 395.3 to 402.2 ps against 423.2
  to 430.8 ps. The top's tree is built again on a new placement, and it
  follows the placement by some tens of picoseconds
  (``runs/top-clock-tree.rst``). Every insertion and skew target holds.
  ``pclk`` now arrives 6.7 ps ahead of ``clk`` (11.2 ps after it), within
  one 20 ps delay step, with a skew of 9.1 ps against 26.4 ps.
- The channelizer's skew fell from 20.8 to 15.9 ps and its SRAM clock lead
  from 57.9 to 98.9 ps to 50.5 to 56.3 ps. Its tree takes leaf clusters of
  48 registers within 60 um and BUFx16f at its first level, and early
  leaves are evened out on the routed wires. The detector's insertion rose
  from 180.4 to 187.8 ps (4.1%), within its 200 ps target.
- The SRAM pins' setup slack fell by 107.7 ps at the inputs and 121.7 ps at
  the outputs, and the metric path's by 130.1 ps, with the period. The
  22 ps that the metric path lost beyond the period were not analysed
  further. It keeps 368.1 ps.
- The channelizer has 136 registers and 534 function cells more (2.3%), and
  4.5% more cell area (3,676.2 to 3,841.7 um2), for the partial products.
  Its floorplan utilization rose from 53.2% to 54.4%. Its SLVT share fell
  from 26.2% to 23.2%, where the trial's netlist without the change needed
  32.7%. Its hold buffers fell from 160 to 133.
- The detector has 433 function cells more (4.3%), 422 of them hold
  buffers, and 3.0% more cell area. The top has 455 more (9.7%), 135 of
  them hold buffers, and 2.1% more area.
- Power at TT rose by 14.1% in the channelizer, 14.3% in the detector and
  14.0% over the design. The clock is 13.0% faster, the SRAM figures are
  scaled by the same ratio, and the channelizer has 3.6% more registers.
- The IR drop rose with the power at the top (VDD 0.91% to 1.04%, VSS 1.46%
  to 1.67%) and in the detector's VDD (0.16% to 0.18%). In the channelizer
  VSS rose from 0.36% to 0.41% and VDD fell from 0.34% to 0.29%: the cells
  lie in a new placement, and the worst points moved. Every drop is within
  its share (0.5% in a partition, 2.0% at the top).
- The BIST run takes 2,665 cycles against 2,646. The bench counts ``clk``
  cycles from the start write to the read of done, and the APB transfers
  and the two crossings on that way take ``pclk`` cycles of 10 ns, 12.0
  ``clk`` cycles each at 833 ps against 10.6. The controller's own count
  is unchanged.
- The channelizer's mutants fell from 28 to 27 of 30 caught, the top's
  from 29 to 28. The new survivors are in the split sums and the rotator's
  result gate (below).
- Flat timing at FF reads +5.2 ps, the channelizer's own hold, against
  +1.8 ps at the top's report outputs in release 1.4. The flat check now
  refers the top's port budgets to the register that the top's sign-off
  chose (below).

Skipped, not met, or weak
-------------------------

- ``drc`` at the top stays open on its tool row, tried again in this run:
  5,380 M4.W.3 markers, all on the SRAMs (``make sram-markers``).
- ``make hold-buffers`` counts 31 of the top's 700 hold buffers as
  unneeded: with them taken out, no endpoint of their class (a top path
  into a partition) falls below the 10 ps margin on placement parasitics.
  They come from the 2 ps that the top's routed ECO stage repairs beyond
  that margin for the port budgets' reference register. Without that, the
  first release run read ``shift`` at +9.7 ps at FF on sign-off. The check
  does not model the allowance, so the figure stands as a miss of
  "needed-only hold buffers" by its measure.
- The flat timing check now takes the top's port budgets from sign-off's
  resolved constraints. Timed flat with the top's SDC as written, the
  report outputs fail hold at FF by 15.7 ps (``func``, ``bist``) and
  21.6 ps (``shift``), since ``at_mean_arrival`` then picks a channelizer
  register 63 ps after the top's report registers. A chip that times the
  block flat must load the hand-off's resolved constraints, as the
  integration notes say.
- Sign-off's mutants keep three survivors in the changed RTL. Two, bit 7 of
  the rotator's and bit 9 of the twiddle's last difference, change no
  rounded bit, which ``make products-equivalent`` proves. The third, the
  rotator's result gate held open, changes nothing at the channelizer's
  ports. The new products bench catches it (``make products-sim-fault``),
  but sign-off's mutants run only the top bench. The detector's survivor
  in the state registers' ed bit (``rtl/channel_state.sv`` line 66) is
  release 1.4's.
- The report pins ``cca_word`` and ``cca_valid`` lie 56.6 um further east
  on the north edge (183.08 to 192.16 um against 126.44 to 136.62 um),
  still over the detector and west of the clock and APB group, where the
  pin placer put them for the new placement. The other groups moved by
  less than 2 um. The chip's route to the report pins must take the new
  positions.
- The top's cells beyond its hold buffers (320 more than release 1.4) and
  the metric path's 22 ps beyond the period were not broken down.
- The SRAM figures rest on the kit's abstract, typical-only SRAM views,
  derated by 10%, so they are estimates.
