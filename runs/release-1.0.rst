Release 1.0
===========

The release run rebuilt every level from a fresh clone of 1d800e5 with an
empty build folder, and ran the whole sign-off of each level one at a time,
then the project's own simulations and checks::

   git clone ... && cd macquarie-cca
   make signoff THREADS=8 SIGNOFF_JOBS=8
   make handoff THREADS=8
   make hold-buffers THREADS=8

``make signoff`` took 4,197 s (70 minutes) and ended with exit code 0.

.. list-table::
   :header-rows: 1

   * - level
     - layout, synthesis to GDS (min)
     - whole run (min)
     - verdict
   * - channelizer
     - 3.2
     - 17.3
     - ``SIGNOFF PASS``, 29 checks passed
   * - detector
     - 0.9
     - 9.7
     - ``SIGNOFF PASS``, 27 checks passed
   * - cca_top
     - 2.0 (with the partitions' views)
     - 34.9
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on the tool row
   * - own checks
     - 
     - 2.1
     - all passed

The top's run ended::

   OPEN  drc          3 of 4 items passed, 2092 s
           fail rule/M4.W.3: 5213 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN cca_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

``make sram-markers`` then placed all 5,213 markers inside the outlines of
the 24 SRAMs, 0 outside. ``record`` wrote each level's figures to
``runs/signoff.csv`` (``--record``), which is committed from this run.

An earlier attempt at 85d666a, also from a fresh clone, ended with the
top's run failing 17 checks on ``there is no file
build/abstracts/channelizer_tt.lib``: ``make signoff`` built the top's
layout, which reads only the slow and fast views, and not the typical views
that sign-off reads for power and IR. The top's whole run now depends on
all the partitions' views (1d800e5), and the release run above followed.

Timing
------

Sign-off's slack (ps), worst over the modes; ``bist`` reads as ``func``.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS func, shift
     - setup TT func
     - setup FF func
     - hold SS
     - hold TT
     - hold FF
   * - channelizer
     - +47.3, +2845.5
     - +164.2
     - +183.7
     - +36.1
     - +22.9
     - +14.3
   * - detector
     - +39.6, +2786.0
     - +128.0
     - +157.3
     - +37.3
     - +22.5
     - +14.6
   * - cca_top
     - +155.5, +539.7
     - +339.0
     - +366.1
     - +37.1
     - +22.8
     - +14.6

The flow's routed timing after the ECO stage (ps, setup / hold):

.. list-table::
   :header-rows: 1

   * - level
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - channelizer
     - +39.6 / +37.2
     - +170.6 / +15.1
     - +2819.9 / +37.2
     - +2888.6 / +15.1
   * - detector
     - +29.1 / +37.4
     - +157.9 / +15.0
     - +2787.5 / +37.4
     - +2875.9 / +15.0
   * - cca_top
     - +153.3 / +37.5
     - +343.0 / +15.1
     - +500.8 / +37.5
     - +718.4 / +15.1

Flat timing of all three routed levels: ``func`` and ``bist`` SS +29.1
setup and +37.2 hold, FF +352.0 and +8.5; ``shift`` SS +500.8 and +35.0,
FF +718.4 and +7.7. Every partition instance reads flat the hold slack of
its own run, and the same or more setup slack. The top's worst flat hold at FF is on its ``cca_word`` outputs,
whose output delay refers to the clock pin of a channelizer register: flat,
that pin's latency is the channelizer's own tree (274.3 ps), where the top
alone sees the partition's view, and the top alone reads +15.1 ps there.

ECO stage
---------

Every level had hold below the flow's 15 ps margin at FF after detailed
routing, and no setup to repair.

.. list-table::
   :header-rows: 1

   * - level
     - buffers added
     - cells sized
     - nets routed again
     - hold FF before, after (ps)
   * - channelizer
     - 16
     - 0
     - 32
     - +14.4, +15.1
   * - detector
     - 11
     - 0
     - 22
     - +12.7, +15.0
   * - cca_top
     - 12
     - 3
     - 30
     - +12.6, +15.1

The router left 0 markers at every level.

Power and IR
------------

.. list-table::
   :header-rows: 1

   * - level
     - power, workload, TT (mW)
     - drop VDD
     - drop VSS
     - limit
   * - channelizer
     - 42.15
     - 0.39% (2.74 mV)
     - 0.39% (2.75 mV)
     - 0.5%
   * - detector
     - 2.35
     - 0.11% (0.75 mV)
     - 0.10% (0.73 mV)
     - 0.5%
   * - cca_top
     - 172.7 in all
     - 0.92% (6.42 mV)
     - 1.48% (10.3 mV)
     - 2.0%

Hold buffers and cells
----------------------

``make hold-buffers`` on the routed levels. The earlier figures are those
of 86499af, before the chains were put in leaf order (``scan-hold``).

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers before
     - hold buffers, scan / functional
     - cell area (um2)
   * - channelizer
     - 3,485
     - 2,406, 406 / 2,000
     - 3,822.2
   * - detector
     - 2,475
     - 1,498, 180 / 1,318
     - 1,801.4
   * - cca_top
     - 2,287
     - 2,209, 99 / 2,110
     - 804.7

Own checks
----------

- Scan shift on the final netlists: 8, 4 and 39 chains passed (channelizer
  8 x 459 to 488 flops, detector 4 x 533 to 573, top 3 x 287 to 297).
- Reset: 0 unknown control outputs, 18,363 of 18,363 flop bits known.
- Targets: SRAM input pins +274.0 ps (1,536), outputs +525.5 ps (1,264);
  metric path 340 paths, +463.5 ps; port-register spread ``clk`` 22.8 ps,
  ``pclk`` 7.3 ps; SLVT 19.1% of 120,298 cells; utilization 53.2% and 58.6%
  on the floorplans.
- ``make sram-markers``: every M4.W.3 marker on an SRAM.
- ``make handoff``: 38 files, the top's GDS holding both partitions' layouts
  (``runs/handoff.rst``).

CI
--

``.ci/run`` in a fresh clone of 1d800e5 with an empty ``HOME``, after the
release run: 10 of 10 steps passed in 529 s (``runs/ci-lanes.rst``).

Differences from the README
---------------------------

The README's figures were written from this run. Before it, the README gave
those of the earlier whole runs (channelizer setup +16.1 ps, top VSS drop
1.82%), which the changes since then replaced.
