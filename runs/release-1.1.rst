Release 1.1
===========

The release run rebuilt every level from a fresh clone of 8b6c318 with an
empty build folder, ran the whole sign-off of each level (the partitions
side by side, then the top), the project's own simulations and checks and
the power split, and then the hand-off::

   git clone ... && cd macquarie-cca
   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
   make handoff THREADS=8
   make hold-buffers THREADS=8

Both ``make`` commands ended with exit code 0, in 2,762 s (46 minutes)
together. The layout stages, synthesis to GDS with the views, took 109 s
for the channelizer, 53 s for the detector, 21 s for the views and 96 s
for the top. ``-j3`` only runs the partitions' sign-off side by side; the
layout stages keep their thread count (8) in their hashes, and the layouts
equal those of a build with one job. The clone's tree was ``8b6c318-dirty``
only because the run rewrote ``runs/signoff.csv``, which is committed from
this run.

.. list-table::
   :header-rows: 1

   * - level
     - longest check (s)
     - verdict
   * - channelizer
     - 1,023 (mutants)
     - ``SIGNOFF PASS``, 29 checks passed
   * - detector
     - 834
     - ``SIGNOFF PASS``, 27 checks passed
   * - cca_top
     - 1,498 (drc)
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on the tool row
   * - own checks
     - 
     - all passed: scan shift, reset, flat timing (0 of 6 sessions failed),
       targets (0 of 3 failed), clock targets (0 of 14 failed), SRAM
       markers, power split

Excerpts of the three runs are in ``runs/excerpts/*-release-1.1.txt``,
written by ``checks/signoff_excerpt.py`` from each run's ``report.json``.
The top's run ended::

   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 5199 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN cca_top

The tool row was tried again with sign-off 1.6d: 5,199 markers (5,213 in
release 1.0), and ``make sram-markers`` placed all of them inside the 24
SRAM outlines, 0 outside.

Release 1.0 against 1.1
-----------------------

Release 1.0's figures are those of ``runs/release-1.0.rst``. The clock and
power figures of release 1.0 come from the layouts rebuilt at its tag (the
same hold buffer counts and routed timing), as ``runs/hold-recovery.rst``
says.

.. list-table::
   :header-rows: 1

   * - figure
     - channelizer 1.0 -> 1.1
     - detector 1.0 -> 1.1
     - cca_top 1.0 -> 1.1
   * - verdict
     - PASS -> PASS
     - PASS -> PASS
     - OPEN (drc tool row) -> OPEN (drc tool row)
   * - hold buffers (target)
     - 2,406 -> 601, -75% (1,443)
     - 1,498 -> 501, -67% (898)
     - 2,209 -> 1,174, -47% (1,325)
   * - cells in the flow's count
     - 25,489 -> 23,623
     - 11,261 -> 10,272
     - 6,332 -> 5,206
   * - placed cells, sign-off
     - 
     - 
     - design 120,298 -> 110,719
   * - cell area, sign-off (um2)
     - 3,830.2 -> 3,677.4
     - 1,801.8 -> 1,717.0
     - 804.9 -> 714.4
   * - clock tree cells
     - 379 -> 379
     - 171 -> 171
     - 165 -> 171
   * - insertion at SS, mean register arrival (ps)
     - 232.7 -> 246.4
     - 184.9 -> 185.5
     - clk 431.3 -> 406.7, pclk 235.8 -> 422.2
   * - skew at SS (ps)
     - 22.7 -> 20.0
     - 20.4 -> 20.0
     - clk 45.3 -> 33.4, pclk 13.8 -> 5.5
   * - setup WNS SS, func and bist (ps)
     - +47.3 -> +59.4
     - +39.6 -> +58.2
     - +155.5 -> +196.3
   * - setup WNS SS, shift (ps)
     - +2845.5 -> +2840.1
     - +2786.0 -> +2820.2
     - +539.7 -> +499.1
   * - hold SS, every mode (ps)
     - +36.1 -> +28.6
     - +37.3 -> +9.5
     - +37.1 -> +29.6
   * - hold TT (ps)
     - +22.9 -> +16.0
     - +22.5 -> +8.6
     - +22.8 -> +17.5
   * - hold FF (ps)
     - +14.3 -> +9.8
     - +14.6 -> +7.6
     - +14.6 -> +9.9
   * - power at TT (mW)
     - 42.150 -> 41.857
     - 2.349 -> 2.265
     - 172.71 -> 171.58 with the partitions
   * - power without SRAMs (mW)
     - 10.458 -> 10.166
     - 2.349 -> 2.265
     - own cells 1.762 -> 1.883
   * - static IR drop
     - 0.39% -> 0.36%
     - 0.11% -> 0.11%
     - 1.48% -> 1.47%
   * - SLVT share
     - 
     - 
     - 19.1% -> 22.5% of the design's cells

Setup at TT and FF in ``func``: channelizer +160.1 and +180.4 ps (release
1.0 +164.2 and +183.7), detector +150.7 and +176.0 (+128.0 and +157.3),
top +353.8 and +378.4 (+339.0 and +366.1). ``bist`` reads as ``func`` at
every level and corner; ``shift`` reads the hold of ``func``.

Flat timing of all three routed levels (``make flat-timing``): ``func`` and
``bist`` SS +50.7 ps setup and +26.0 ps hold, FF +364.6 and +6.8; ``shift``
SS +434.5 and +26.0, FF +687.9 and +6.8. Release 1.0 read +29.1 / +8.5
(``func`` SS setup / FF hold) and +7.7 ps at FF in ``shift``.

Over the whole design the power without the SRAMs fell by 1.131 mW, from
45.943 to 44.812 mW (-2.5%). The split and what moved the other way are in
``runs/hold-recovery.rst``.

Hold at FF is now the repair margins (5 ps in the partitions, 10 ps at the
top) on top of the uncertainty and derates, where release 1.0 repaired
every level to 15 ps. The lowest figure is flat: +6.8 ps at FF in every
mode, at the top.

The hold-buffer classes of these layouts are in ``runs/hold-recovery.rst``
(``make hold-buffers`` above; its reports equal those of the scratch build
in that record).

Hand-off
--------

``make handoff`` wrote 66 files into ``build/handoff``, among them the 27
resolved constraint files and their read-back table, and the manifest check
passed. Every one of the 54 setup and hold figures read back equals
sign-off's in this run (``runs/handoff.rst``). That hand-off copied the
documents of 8b6c318, whose integration notes still gave release 1.0's
figures; the release commit brings them to this run, and ``make handoff``
at the tag copies those.

What stays open
---------------

- ``drc`` at the top, the tool row above.
- The SRAM figures rest on the kit's typical-only SRAM views, derated by
  10%, so they are estimates.
- The hand-off SPEF is the router's extraction, not sign-off's.
- The flow's stages read the kit's clock-gate Liberty as it is, so its
  ``shift`` timing leaves registers behind clock gates untimed; sign-off
  times them.
- The trees were not shortened, and the top's chain inputs (543 buffers)
  are now the largest hold-buffer class.
