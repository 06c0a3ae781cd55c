Release 2.2
===========

Release 2.2 changes the input aligner and the top's clock tree. Every
enabled chain becomes a member after four cycles of pause, so chains that
start together are paired from their first samples, whatever their skew up
to two cycles. Release 2.1 paired a chain that started two cycles behind
the others one sample late for as long as traffic went on. ``ID`` reads
0xCCA70004. The top's registers now have a tree of their own, and the
partitions' clock pins a buffered net from the port. The partitions' RTL
and layouts are release 2.0's, and the top is laid out again.

The release run was one ``make signoff`` of a fresh clone of 03deacf with
an empty build folder::

   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7

It ran the three sign-off configurations and then the own checks, and
ended with exit code 0 after 15,628 s, with the top ``SIGNOFF OPEN`` on its
``drc`` tool row. ``make handoff`` in the same clone then took 173 s
and wrote 72 files, and all 27 read-back sessions gave sign-off's setup
and hold slack.

An earlier release run of 7a6c546 was stopped after 5,300 s, when the
gate-level runs of both partitions failed the new ``pause_start`` test on
every seed. The test held ``scan_en`` at 1 for 200 cycles before its second
trial and kept watching the outputs. In a netlist that shifts every flop,
and a word of the shifted state left the detector before the core reset
acted. The RTL, where ``scan_en`` moves no flop, never shows it. From
03deacf the outputs go unwatched from the shift until both resets have
acted, as after power-up from random state. A CI run of d332db0 (15 steps)
beside that release run passed 15 of 15 in 3,722 s, the channelizer's
functional checks taking 3,716 s, far past the 20-minute aim.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 28 checks passed, figures equal to release 2.1's
   * - ``detector``
     - ``SIGNOFF PASS``, 27 checks passed, figures equal to release 2.1's
   * - ``cca_top``
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on its tool row
       alone (5,213 M4.W.3 markers, all on the SRAMs, which ``make
       sram-markers`` checks)
   * - own checks
     - scan shift (39 chains), reset-X (18,944 of 18,944 flop bits known),
       flat timing (0 of 6 sessions failed), targets, clock targets (14 of
       14), SRAM markers, spare cells, the 1.2 GHz latency runs (154 and
       156 cycles), the aligner's unit bench and BIST beside traffic passed

The clone held no locked copies, so sign-off's ``lock`` check had nothing
to compare (N/A) in the three runs. ``signoff lock`` in
the working tree at the record commit passed. Excerpts are in
``runs/excerpts/*-release-2.2.txt``.

Release 2.1 against 2.2
-----------------------

Sign-off slack in ps at SS / TT / FF, ``bist`` equal to ``func``. The
partitions' figures are release 2.1's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - ``shift`` setup
     - ``shift`` hold
   * - cca_top 2.1
     - +31.3 / +243.0 / +271.2
     - +31.0 / +18.9 / +12.0
     - +467.4 / +619.5 / +705.5
     - +29.6 / +18.9 / +12.0
   * - cca_top 2.2
     - +153.9 / +251.2 / +275.6
     - +32.5 / +19.7 / +11.2
     - +385.5 / +563.4 / +662.8
     - +32.5 / +19.7 / +11.2

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - flat timing on sign-off's parasitics
     - setup SS +30.0 ps (``shift`` +425.0), hold SS +21.8, FF +5.2 ps
     - setup SS +30.0 ps (``shift`` +335.7), hold SS +21.8, FF +5.2 ps
   * - top: synthesized cells, placed cells, cell area
     - 2,457, 5,287, 707.0 um2
     - 2,499, 5,506, 722.2 um2
   * - SLVT share of the top's cells
     - 2.9%
     - 4.2%
   * - top ``clk`` registers: insertion, skew (target 35 ps)
     - 387.4 ps, 40.5 ps (missed)
     - 413.0 ps, 22.4 ps
   * - partition registers through the top
     - 385.8 to 420.9 ps
     - 405.1 to 431.2 ps
   * - ``pclk`` mean against ``clk`` mean, ``pclk`` skew
     - -22.1 ps, 8.3 ps
     - -16.3 ps, 7.3 ps
   * - top hold buffers
     - not counted
     - 807
   * - power at TT on the workload, design
     - 195.22 mW
     - 195.20 mW
   * - static IR drop at the top, worst rail
     - 1.66%
     - 1.66%
   * - top DRC markers M4.W.3 on the SRAMs
     - 5,226
     - 5,213
   * - top mutants, all and control
     - 27 of 30, 14 of 20
     - 28 of 30, 14 of 20 (bars 85% and 70%)
   * - latency at 1.2 GHz pacing, plain and with two cycles of skew
     - 154 and 154 cycles
     - 154 and 156 cycles
   * - run time of ``make signoff``
     - 7,713 s (stopped at the clock targets)
     - 15,628 s

What moved and why
------------------

- The top's clock tree. The tree builder balanced the partitions' clock
  pins, with the insertion delay of their timing views, against the top's
  registers. On release 2.1's RTL it left two configuration-crossing
  registers on one long leaf 28 ps after the rest (skew 40.5 ps). With the
  three new pause-count flops the placement moved, and the builder then
  delayed the whole tree by about 60 ps (top registers 442.6 ps, channelizer
  registers through the top up to 474.0 ps, past the 450 ps target), with
  the pins on deeper levels than the farthest one needs. The pins now leave
  the clock net while the tree is built for the top's registers alone, and
  then get a net of their own from the port, which ``repair_clock_nets``
  buffers (``flow/top_clock_tree.tcl``). The register tree came out at
  292.2 to 314.0 ps and the partitions' port registers at 324.6 to
  417.1 ps, so five BUFx4 ahead of the register tree bring the top's port
  registers to 428.1 ps, and the earlier pins get BUFx2 delay buffers of
  their own, as before. One layout attempt met every target, so the miss
  needed no row in ``signoff/pending``.
- Top setup at SS rose from +31.3 to +153.9 ps. The worst path now runs
  from the configuration crossing's ``core_configured`` to an aligner
  buffer entry, and release 2.1's ``ready`` to ``core_ready`` path no
  longer binds on this placement.
- The flat ``shift`` setup fell from +425.0 to +335.7 ps at the top, and
  sign-off's top ``shift`` setup from +467.4 to +385.5 ps, on the APB
  read path from ``apb_paddr`` to ``apb_prdata``. Not analysed; it stays
  far inside the test clock's budget.
- Latency with two cycles of skew is 156 cycles again, as in release 2.0.
  Release 2.1 paired the late chain one sample behind from the start of
  that run's stream, so its sets never waited for it.
- Sign-off's own ``clock_skew`` figure for the top, over every ``clk`` sink
  that it times, reads 53.9 ps (release 2.1: 48.7 ps). Its ``clocks``
  check passes, and the specification's target, the spread of the top's
  own ``clk`` registers, is the clock targets check above.

Bench and mutants
-----------------

The new test ``pause_start`` joins the top bench's sign-off run
``chain_start_apb_reset``. It fails on release 2.1's aligner at its first
pause (``STATUS`` reads 0x3) and passes here. No existing case changed. The
aligner's unit bench runs six new mutants of the pause rule in ``make
aligner-sim-fault``, each caught by its own check.
Sign-off's top mutants leave the aligner's joining term held at 1 as a
survivor, as in release 2.1, which the aligner's unit bench catches.
Release 2.1's survivor of the aligner's ``bist_mode`` term is not among
this run's survivors.

Skipped, not met, weak
----------------------

- ``drc`` at the top: the tool row, tried again in this run (5,213
  M4.W.3 markers, all on the SRAMs).
- CI was timed only beside a release run (3,722 s at d332db0), far past
  the 20-minute aim. It was not timed alone at release 2.2.
- A chain whose bit is set while traffic runs is taken to be within one
  cycle of its set, so two cycles of skew there join it one set early or
  late (interface specification, section "Input aligner"), shown by the
  model's tests.
- An enabled chain that doesn't send holds every set back after a pause,
  and each is dropped with the alignment error. The model's tests and the
  unit bench's silent chains show it; no top bench test does.
