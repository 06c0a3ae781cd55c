Hold recovery after release 1.0
===============================

The table in ``runs/hold-buffers.rst`` showed one main class of hold
buffer at each level: SRAM inputs in the channelizer, input ports in the
detector (the metric inputs against a minimum input delay of 0 ps), and the
shift-mode crossing from pclk to clk at the top. We fixed each at its cause
and judged the changes at the clock tree and global route. Every figure
in the first sections is the flow's own, from layouts rebuilt with ``make
route-cca_top abstracts hold-buffers THREADS=8`` in a scratch build folder.
The release 1.1 run (``runs/release-1.1.rst``) rebuilt the same layouts
from a fresh clone, and the sections from "Clock trees" on take their
figures from it.

Changes
-------

- SRAM clock lead (dd5d254). The SRAM clock pins (25 fF each, two on the
  register files) hung on a sibling of a leaf buffer and arrived 30 to 80 ps
  after the registers that drive them, against a hold time of 50 ps. Each
  SRAM's own buffer now moves up the tree to the level, place and size
  whose pins arrive nearest 50 ps ahead of the mean register arrival at SS.
  Before the change, at SS, 395 SRAM inputs were below the 15 ps margin
  (worst -49.9 ps). After it 145 were (worst -6.6 ps), 109 of them on the
  two running-sum register files in the north, whose nearest level was
  either 35 ps late or 100 ps early. The registers' mean arrival rose from
  246.7 to 259.6 ps at SS, since the taps load upper levels of the tree.
- Test clock balance (4a764e3). In shift one tester clock drives clk and
  pclk in phase, and the pclk registers arrived 228 ps before the core's.
  Buffers ahead of the pclk tree now bring them within one buffer step of
  the core registers (7 buffers, pclk 433.7 ps and clk 446.9 ps at SS). The
  shift mode's hold before repair went from -201.2 to -48.3 ps at SS, equal
  to func.
- Partition hold budgets (7dab74b). Every functional partition output is
  held 15 ps past its mean clock arrival and every input takes that as its
  earliest change. The channelizer's earliest metric output at FF changed
  31.9 ps after its mean clock arrival in release 1.0, which leaves 18.9 ps
  after the 8 ps uncertainty and the 5 ps margin, rounded down to 15 ps.
  The sign-off configurations allow a minimum input delay of 1.6% of the
  period on those ports.
- Hold margin (a8649e1). Sign-off read routed hold 0.4 to 0.8 ps below the
  flow's in release 1.0, and flat timing read the top's report outputs
  6.1 ps below the top alone. The margin is now 5 ps in the partitions
  (1 ps plus 4 ps for rounding and rebuilds) and 10 ps at the top.

Hold buffers inserted by stage
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (tree, global route, ECO)
     - SRAM lead, 15 ps
     - with the pclk balance, 15 ps
     - budgets alone, 15 ps
     - all changes
   * - channelizer
     - 2,022 + 368 + 16 = 2,406
     - 864 + 51 + 20 = 935
     - 935
     - not run
     - 411 + 190 = 601
   * - detector
     - 1,368 + 119 + 11 = 1,498
     - unchanged
     - unchanged
     - 942 + 65 (tree and global route)
     - 406 + 95 = 501
   * - cca_top
     - 1,569 + 628 + 12 = 2,209
     - not run alone
     - 1,095 + 430 + 20 = 1,545
     - not run
     - 732 + 441 + 1 = 1,174

The targets of at most 1,443, 898 and 1,325 are met in the flow by 601
(-75%), 501 (-67%) and 1,174 (-47%).

Timing and area with all changes
--------------------------------

Flow's routed timing (ps), func and bist equal:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - cells
     - cell area (um2)
   * - channelizer
     - +50.7 (release +39.6)
     - +29.4
     - +10.2
     - 23,623 (25,489)
     - 3,669.3 (3,822.2)
   * - detector
     - +54.4 (+29.1)
     - +9.3
     - +7.4
     - 10,272 (11,261)
     - 1,716.6 (1,801.4)
   * - cca_top
     - +174.3 (+153.3)
     - +31.2
     - +10.2
     - 5,206 (6,332)
     - 714.2 (804.7)

Flat timing (``make flat-timing TOP_STAGE=final``) passed all six
sessions: setup +50.7 ps at SS, hold +26.0 ps at SS and +6.8 ps at FF in
every mode.

Clock trees
-----------

``make clock-report`` traces each clock port's network through the
layout's buffers, inverters and clock gates, and times its sinks on the
routed level at SS in ``func`` with extracted wires. Skew is the spread of
the register arrivals. Release 1.0's figures come from the same script run
on the layouts rebuilt at its tag, which repeated its hold buffer counts
(2,406, 1,498 and 2,209). ``make clock-targets`` judges the targets of the
specification's section "Insertion delay and skew": release 1.1 meets all
14, and the release 1.0 layouts miss 4.

.. list-table::
   :header-rows: 1

   * - level, clock
     - tree cells (buffers and inverters + gates), 1.0 -> 1.1
     - tree area (um2)
     - insertion at SS, mean (ps)
     - skew at SS (ps)
   * - channelizer ``clk``
     - 335 + 44 -> 335 + 44
     - 64.6 -> 64.7
     - 232.7 -> 246.4
     - 22.7 -> 20.0
   * - channelizer SRAM clock pins
     - 
     - 
     - 290.9 -> 168.8 (58.2 ps after the registers -> 77.5 ps ahead)
     - 260.9 to 307.7 -> 147.4 to 188.4
   * - detector ``clk``
     - 129 + 42 -> 129 + 42
     - 37.9 -> 37.9
     - 184.9 -> 185.5
     - 20.4 -> 20.0
   * - top ``clk``, top registers
     - 119 + 11 -> 121 + 11
     - 19.3 -> 22.1
     - 431.3 -> 406.7
     - 45.3 -> 33.4
   * - top ``clk`` to partition registers (pin arrival + the partition's mean)
     - 
     - 
     - 427.6 to 454.3 -> 414.3 to 438.2
     - 
   * - top ``pclk``
     - 33 + 2 -> 37 + 2 (7 delay buffers)
     - 5.5 -> 5.5
     - 235.8 -> 422.2 (195.5 ps ahead of ``clk`` -> 15.5 ps after)
     - 13.8 -> 5.5

The SRAM lead moved the channelizer's SRAM taps up the tree without adding
tree cells, and its registers now arrive 13.7 ps later, because the taps
load the upper levels. At the top, the tree builder balanced the ``clk``
registers to partition pins that arrive 16 to 27 ps earlier than in release
1.0, and the ``pclk`` balance added 7 delay buffers.

The trees were not shortened. The channelizer's latest register sits six
stages below its clock port: two BUFx12 stages, a leaf buffer that drives
one clock gate (50 ps), the gate, and two buffer stages under the gate
(38 and 45 ps). The tree builder puts two levels under every clock gate and
balances the free branches to them. That, and the top's 168 to 243 ps to
the partition pins, set the insertion that the 5% OCV acts on at every
input port and crossing.

Power
-----

``make power-split`` splits each level's sign-off power at TT on the
workload by cell, from sign-off's ``power/instances.tsv``: SRAMs (with the
power that the limits add to each), registers, the clock tree of ``make
clock-report``, hold buffers and other logic. It fails unless the classes
add up to the run's power within 0.01 mW. Release 1.0's figures come from a
sign-off ``--only power`` run on the layouts rebuilt at its tag, which gave
the release's 42.150 and 2.349 mW. The top's figures are its own cells;
each partition adds the power of its own run.

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - registers
     - clock tree
     - hold buffers
     - other logic
     - without SRAMs, 1.0 -> 1.1
   * - channelizer
     - 31.692 -> 31.692
     - 4.058 -> 4.093
     - 1.514 -> 1.536
     - 0.443 -> 0.064
     - 4.444 -> 4.473
     - 10.458 -> 10.166 (-0.292, -2.8%)
   * - detector
     - 
     - 1.226 -> 1.223
     - 0.629 -> 0.627
     - 0.114 -> 0.031
     - 0.381 -> 0.383
     - 2.349 -> 2.265 (-0.084, -3.6%)
   * - cca_top, own cells
     - 
     - 0.684 -> 0.683
     - 0.577 -> 0.651
     - 0.120 -> 0.152
     - 0.380 -> 0.397
     - 1.762 -> 1.883 (+0.121, +6.9%)

All in mW. Over the whole design (four channelizers, the detector and the
top's own cells) the power without the SRAMs fell from 45.943 to
44.812 mW, by 1.131 mW or 2.5%; with the SRAMs, from 172.71 to 171.58 mW.
The hold buffers' share fell from 2.006 to 0.439 mW. The rest moved the
other way:

- The channelizer's registers and clock tree rose by 0.057 mW (0.035 and
  0.022 mW); the cause was not analysed.
- The top's clock tree rose by 0.074 mW. Its tree builder chose 54 BUFx8
  and 62 BUFx4 leaf and branch buffers, where release 1.0 had 24 and 84
  (0.295 mW in BUFx8 against 0.113). The ``pclk`` delay buffers draw
  0.002 mW.
- The top's hold buffers fell from 2,209 to 1,174 but draw more: release
  1.0's were mostly on the ``pclk`` to ``clk`` crossing of the configuration
  values, which are static on the workload, and release 1.1's are mostly on
  the chain inputs, which change with every sample.

Hold buffers by class on the release 1.1 layouts
------------------------------------------------

``make hold-buffers`` on the release run's layouts, with the level margins
(5 ps in the partitions, 10 ps at the top; release 1.0's table counted
below 15 ps). Same method and columns as ``runs/hold-buffers.rst``:

.. list-table::
   :header-rows: 1

   * - level, class
     - buffers
     - area (um2)
     - endpoints
     - below the margin
     - worst scene
     - mean need
     - skew
     - OCV
     - left
     - worst need
   * - channelizer, scan
     - 222
     - 17.8
     - 162
     - 52
     - SS 6; FF 46
     - 6.9
     - 8.5
     - 11.7
     - -26.3
     - 44.0
   * - channelizer, input
     - 104
     - 9.7
     - 32
     - 32
     - SS 32
     - 14.7
     - 11.5
     - 25.8
     - -35.6
     - 20.8
   * - channelizer, sram
     - 222
     - 18.6
     - 141
     - 31
     - FF 31
     - 3.8
     - -8.3
     - 16.0
     - -17.0
     - 11.7
   * - channelizer, gated
     - 51
     - 4.0
     - 80
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - channelizer, across
     - 2
     - 0.1
     - 4
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - detector, scan
     - 22
     - 1.7
     - 19
     - 6
     - SS 2; FF 4
     - 7.6
     - 6.8
     - 13.1
     - -25.3
     - 24.1
   * - detector, input
     - 377
     - 32.3
     - 377
     - 336
     - SS 174; FF 163
     - 6.6
     - 6.3
     - 15.0
     - -27.7
     - 12.6
   * - detector, output
     - 49
     - 3.6
     - 49
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - detector, gated
     - 53
     - 4.0
     - 53
     - 4
     - FF 4
     - 1.2
     - 11.7
     - 9.1
     - -32.6
     - 1.6
   * - cca_top, scan
     - 24
     - 1.9
     - 18
     - 11
     - FF 11
     - 4.6
     - 6.0
     - 10.4
     - -29.8
     - 12.3
   * - cca_top, crossing
     - 355
     - 29.6
     - 112
     - 94
     - FF 94, shift
     - 11.1
     - 5.9
     - 27.1
     - -39.9
     - 20.5
   * - cca_top, input
     - 543
     - 44.3
     - 167
     - 166
     - SS 80; FF 87
     - 30.5
     - 4.8
     - 34.8
     - -27.1
     - 53.6
   * - cca_top, partition
     - 192
     - 15.2
     - 62
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cca_top, gated
     - 56
     - 4.5
     - 54
     - 1
     - FF 1
     - 2.1
     - 9.6
     - 11.1
     - -36.6
     - 2.1
   * - cca_top, leaf
     - 2
     - 0.1
     - 1
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cca_top, across
     - 2
     - 0.1
     - 2
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The classes that led in release 1.0 fell: the channelizer's SRAM inputs
from 1,797 to 222 buffers, the detector's inputs from 1,200 to 377 and the
top's ``pclk`` to ``clk`` crossing from 1,251 to 355, whose remaining
endpoints are all in ``shift`` at FF. The top's chain inputs now lead
(543 buffers). Their OCV share, 34.8 ps on average, makes up most of the
need, and grows with the 400 ps of insertion at the top's ``clk``
registers.

Some buffers fix paths that the routed design does not need them for:
with all hold buffers removed, no endpoint of the top's partition class
(192 buffers), the channelizer's gated and across classes (53) or the
detector's outputs (49) is below the margin. They were added at the tree
or global-route stage, on placement estimates and before the partitions'
pins took their final latency. They were left in place.

Not done
--------

- The trees were not shortened (see "Clock trees").
- Buffers that the routed design does not need (above) were not removed.
- The flow reads the kit's sequential Liberty unchanged. Its clock gates'
  falling-arc condition disables the rising CLK to GCLK arc where
  ``scan_en`` holds a gate open, so the flow's ``shift`` scenes leave the
  registers behind clock gates untimed, and hold repair does not see them
  there. Sign-off and the hand-off read-back times them with the condition
  removed, and sign-off's ``shift`` hold passes at every level.
