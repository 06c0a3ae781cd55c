Spare cells
===========

Every level now carries clusters of spare cells for metal-only changes
(specification, section "Spare cells"). We built all three levels to their
routed databases with ``make route-cca_top THREADS=8``, from the netlists
that synthesis wrote for e2b7891, once with the spares and once without them
in a scratch build of e2b7891 itself. The figures below are the flow's own
unless they name sign-off.

What the flow needed
--------------------

- SRAM clock lead. The channelizer's tree stage averages the registers'
  clock arrivals to place each SRAM's clock buffer. The spare flops' tied
  clocks have no arrival, and the mean came out as -inf::

     u_lag.u_macro: clock pins at 289.3 ps behind BUFx4_ASAP7_75t_L, 1 levels up, registers at -inf ps on average

  Every SRAM buffer then stayed one level up. The mean now takes only
  registers that a clock reaches, and the lead is 58 to 98 ps again.
- Clock tree. The spares were first legalized among the logic right after
  global placement. That shifted the channelizer's cells, and the tree
  builder made seven levels where it had made six, with 282 buffers
  against 329. Removing the spares from that placement before the tree
  gave the same seven levels, so the cause was the shifted logic and not
  the spares themselves. The spares now go in after the logic is
  legalized, into free sites with every other cell locked, and the
  channelizer's placement is the same as without them.
- Placement check. ``check_setup`` lists the spare flops' tied clocks as
  unclocked register pins (10 in the detector). The stage passes such a
  pin only on a spare whose clock a tie cell drives, and still fails on
  any other.
- Scan. The trace, the floorplan check and the targets counted every flop
  against the chains, and the trace failed with "the chains miss flops of
  the netlist" (2,229 of 2,239). A flop whose clock a tie cell holds now
  counts apart, and one on a chain fails.

The tree builder did not stop on the do-not-touch flops, as their clocks
are tied, so every spare is marked when it is created. A trial that also
marked one functional flop on the clock net built its tree as well.

Results
-------

From ``make spares``::

   spares channelizer: 240 cells in 24 clusters, 32.5 um2, 1.02% of the level's 23612 logic cells
   spares detector: 100 cells in 10 clusters, 13.6 um2, 0.97% of the level's 10342 logic cells
   spares cca_top: 60 cells in 6 clusters, 8.1 um2, 1.12% of the level's 5379 logic cells

.. list-table::
   :header-rows: 1

   * - level
     - tile (um)
     - reach, worst kind (um)
     - limit (um)
     - farthest point (um)
   * - ``channelizer``
     - 21.8 x 20.5
     - 24.4 (``tielo``)
     - 26
     - 65.3, 103.2, between the lag memory and the east product bank
   * - ``detector``
     - 11.4 x 23.8
     - 20.5 (``flop``)
     - 22
     - 114.1, 23.8, the north-east corner
   * - ``cca_top``
     - 123.7 x 115.6
     - 138.4 (``mux``)
     - 150
     - 0, 0, the south-west corner

``make spares-fault`` removes cluster 4 from the detector's DEF, and then the
muxes of every cluster. The check fails on both::

   FAIL detector: nand2: 23.7 um from (50.5, 23.8) to the nearest, 22 um at most
   FAIL detector: mux: no free spare

Every spare and its two tie nets carry the do-not-touch mark in
``final.odb``, and no other instance or net does (100, 240 and 60
instances; 20, 48 and 12 nets).

.. list-table::
   :header-rows: 1

   * - figure
     - channelizer, without / with
     - detector, without / with
     - top, without / with
   * - logic cells, routed
     - 23,623 / 23,612
     - 10,328 / 10,342
     - 5,412 / 5,379
   * - cell area without spares (um²)
     - 3,669.3 / 3,663.8
     - 1,728.6 / 1,729.4
     - 731.4 / 728.1
   * - placed utilization
     - 53.9% / 54.2%
     - 60.3% / 60.8%
     - 54.1% / 54.2%
   * - routed setup WNS, func SS (ps)
     - +50.7 / +37.3
     - +26.9 / +19.4
     - +179.1 / +166.0
   * - routed hold WNS, func FF (ps)
     - +10.2 / +10.1
     - +6.8 / +8.7
     - +10.1 / +10.8
   * - sign-off setup / hold (ps)
     - not run
     - +34.7 / +31.4, +7.5 / +8.4
     - not run
   * - clock insertion, skew (ps)
     - 246.4, 20.0 / 246.7, 19.1
     - 175.7, 21.0 / 176.3, 21.8
     - 431.1, 30.9 / 432.4, 30.2

The placements agree up to the tree. Setup moved afterwards in repair and
routing: at the tree the channelizer read +47.1 ps with spares and +38.4 ps
without, and at global route +38.7 and +49.3 ps after repair. The
detector's sign-off setup fell by 3.3 ps. The top differs because it reads
the partitions' new views.

Checks
------

- ``make clock-targets``: all 14 pass with the spares. The build without
  them failed one (``pclk`` skew 32.1 ps), and the first placement of the
  spares failed eight (channelizer insertion 264.7 ps and skew 31.5 ps, and
  the top's arrivals at the partitions up to 500.7 ps).
- ``make scan-shift-channelizer``, ``-detector`` and ``-cca_top`` with
  ``SCAN_STAGE=final``: 8, 4 and 39 chains shift, with 24, 10 and 112 spare
  flops on no chain. ``make scan-shift-fault`` fails as it must.
- ``make equivalence-detector`` and ``make equivalence-channelizer`` on the
  placed netlists with the spares: equivalent.
- ``make targets``: every target passes. The SLVT share leaves the spares
  out.
- ``make floorplan-check``: passes. With ``PLACED_LEVELS`` set to all
  three levels the detector fails on its placed utilization, 60.8% against
  58% within 2 points, and it failed at 60.3% without the spares as well.
- Sign-off of the detector, in two runs: structure, equiv, rtl,
  constrained, placement, slack and electrical, then size, grid, lvs,
  parasitics, corners, crossings, routing, exceptions, clocks, sdc,
  gatesim, drc, power and ir. All 21 groups pass, and antenna and macros
  have nothing to judge. Sign-off has no objection to the open outputs,
  the tied clocks or the do-not-touch marks.
- The early sign-off of the channelizer on its placed DEF, as CI runs it:
  5 of 5 groups pass.

Not run: the detector's functional groups (lock, design, bench, coverage,
mutants, faults), which the spares don't reach, and its goals, rebuilt,
levels and record. The placement group measured a die of 2,711.1 um²
against the goal of 2,701 um², with or without the spares, because the
outline follows from the synthesized RTL. Sign-off of the channelizer and
the top, ``make power-split`` (the spares' leakage would count as
registers and other logic), and ``make ci`` as a whole, of which only the
layout lane's steps ran. The ECO's make targets no longer apply at e2b7891,
whose RTL already holds the ECO, and were not run.
