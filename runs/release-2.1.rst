Release 2.1
===========

Release 2.1 mends two defects of the top's own logic at 1.2 GHz. The input
aligner forms its sets at all times and keeps them through either reset
alone, so a core that turns ready, or a chain whose mask bit is set, no
longer takes part of a set in flight. The APB port and the whole ``pclk``
side leave an APB reset at the same edge. ``ID`` reads 0xCCA70003. The
partitions' RTL and layouts are release 2.0's, and the top is laid out again.

The release run was one ``make signoff`` of a fresh clone of f12d3fd with
an empty build folder::

   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7

It ran the three sign-off configurations and then the own checks, and
ended with exit code 2 after 7,713 s, because the clock targets check
failed on the top's ``clk`` skew (below), which stopped the own checks that
come after it. The clone was then brought to 23e9c5b, which adds the
aligner's unit bench and the BIST-beside-traffic test and changes no
layout input, and ran ``make spares latency-1200 aligner-sim bist-traffic``
(all passed) and ``make handoff`` (163 s, 72 files, all 54 read-back
setup and hold figures equal sign-off's within 0.001 ps). A CI run of f12d3fd beside the release
run passed 14 of 14 steps in 1,772 s, past the 20-minute aim, which it had
met alone at release 2.0 (1,139 s); it was not run again alone.

An earlier release run of e076935 was stopped after 12 minutes, when a
stronger ``apb_reset_edges`` came in (f12d3fd).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 28 checks passed, figures equal to release 2.0's
   * - ``detector``
     - ``SIGNOFF PASS``, 27 checks passed, figures equal to release 2.0's
   * - ``cca_top``
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on its tool row
       alone (5,226 M4.W.3 markers, all on the SRAMs, which ``make
       sram-markers`` checks)
   * - own checks
     - scan shift (8, 4 and 39 chains), reset-X, flat timing (0 of 6
       sessions failed), targets, SRAM markers, spare cells, the 1.2 GHz
       latency runs, the aligner's unit bench and BIST beside traffic
       passed; clock targets failed 1 of 14 (top ``clk`` skew 40.5 ps
       against 35 ps)

The clone held no locked copies, so sign-off's ``lock``
check had nothing to compare (N/A) in the three runs. ``signoff lock`` in
the working tree at the record commit passed (44 files, 0 changed).
Excerpts are in ``runs/excerpts/*-release-2.1.txt``.

Release 2.0 against 2.1
-----------------------

Sign-off slack in ps at SS / TT / FF, ``bist`` equal to ``func``. The
partitions' figures are release 2.0's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - ``shift`` setup
     - ``shift`` hold
   * - cca_top 2.0
     - +81.4 / +235.6 / +261.3
     - +24.3 / +18.7 / +12.2
     - +483.6 / +629.3 / +711.4
     - +24.3 / +18.7 / +12.2
   * - cca_top 2.1
     - +31.3 / +243.0 / +271.2
     - +31.0 / +18.9 / +12.0
     - +467.4 / +619.5 / +705.5
     - +29.6 / +18.9 / +12.0

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - flat timing on sign-off's parasitics
     - setup SS +30.0 ps (``shift`` +438.0), hold SS +21.8, FF +5.2 ps
     - setup SS +30.0 ps (``shift`` +425.0), hold SS +21.8, FF +5.2 ps
   * - top: synthesized cells, placed cells, cell area
     - 2,296, not recorded, 691.3 um2
     - 2,457, 5,287, 707.0 um2
   * - SLVT share of the top's cells
     - 2.5%
     - 2.9%
   * - top ``clk`` registers: insertion, skew (target 35 ps)
     - 377.3 ps, 28.0 ps
     - 387.4 ps, 40.5 ps (missed)
   * - partition registers through the top
     - 395.3 to 402.2 ps
     - 385.8 to 420.9 ps
   * - ``pclk`` mean against ``clk`` mean, ``pclk`` skew
     - -6.7 ps, 9.1 ps
     - -22.1 ps, 8.3 ps
   * - power at TT on the workload, design
     - 195.27 mW
     - 195.22 mW
   * - static IR drop at the top, worst rail
     - 1.67%
     - 1.66%
   * - top DRC markers M4.W.3 on the SRAMs
     - 5,380
     - 5,226
   * - top mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 14 of 20 (bars 85% and 70%)
   * - latency at 1.2 GHz pacing, plain and with two cycles of skew
     - 154 and 156 cycles
     - 154 and 154 cycles
   * - run time of ``make signoff``
     - 5,083 s
     - 7,713 s (stopped at the clock targets)

What moved and why
------------------

- Top setup at SS fell by 50 ps. The worst path is still a channelizer's
  ``ready`` to ``core_ready``, which now also drives the aligner's
  forwarding at each channelizer's release registers, and the placer put
  ``core_ready`` farther from the channelizers (a chain of 14 buffers).
- The top's ``clk`` skew rose to 40.5 ps over 35 ps. The latest registers
  are ``u_config_crossing.core_values[78]`` and ``[51]`` at 415.4 ps and
  the first two BIST pipelines at 404 ps, and the earliest arrive at
  374.9 ps. The top's tree was rebuilt on the new placement, with the ten
  new aligner and synchronizer flops. Not mended in this run; it needs the
  top's tree to even those leaves and a new top sign-off.
- Latency with two cycles of skew fell from 156 to 154 cycles, the plain
  run's figure. Not analysed.

Bench and mutants
-----------------

The new top bench run ``chain_start_apb_reset`` (``aligner_ready``,
``aligner_join``, ``apb_reset_edges``) fails on release 2.0's RTL and passes
here. Sign-off's top mutants left two survivors in the top's logic that the
top bench does not catch: the aligner's joining term held at 1 (a set
released one cycle late) and the aligner's ``bist_mode`` term held at 0.
The aligner's unit bench (``make aligner-sim-fault``, 43,378 checks against
the model) and the top bench's ``bist_traffic`` test (``make
bist-traffic-fault``) catch them; both joined CI after this run, and
sign-off's mutation run, which uses the top bench's listed runs alone,
still counts them.

Skipped, not met, weak
----------------------

- Top ``clk`` skew 40.5 ps against the specification's 35 ps: missed.
- ``drc`` at the top: the tool row, as every release.
- ``make hold-buffers``, ``make power-split`` with sign-off's runs and the
  hold-buffer and spare excerpts were not run again for this release.
- A chain that lags its set by two cycles when its mask bit is set joins
  one set late (interface specification, section "Input aligner"), shown
  by the model's tests only.
- Both resets together clearing the aligner are shown by a scratch
  simulation only, not by a bench test.
- CI ran beside the release run in 1,772 s, past the 20-minute aim.
