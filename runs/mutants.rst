Surviving mutants
=================

Release 1.0 passed the mutant bars at every level, but 21 drawn mutants
survived its bench, and the top's ``all`` group stood at 86.7% against its
bar of 85%. We took each survivor in turn, found what it changes at the
ports and registers that the specification defines, and added the case that
shows it where one exists. The RTL and the draw are unchanged (no seed, no
kept module, no exclusion), so the same 30 + 20 mutants are drawn at every
level.

The runs were, at each level, from a7ed1d4::

   signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j N --out build/signoff-mutants/LEVEL

with 4 threads for the partitions and 6 for the top, all three side by side.
Their verdict lines, and those of the whole runs below, are in
``runs/excerpts/mutants-a7ed1d4.txt``.

Rates
-----

.. list-table::
   :header-rows: 1

   * - level
     - ``all`` before
     - ``all`` after
     - ``control`` before
     - ``control`` after
     - lines, branches after
   * - channelizer
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 16 of 20 (80%)
     - 98.2%, 94.3% (its modules)
   * - detector
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 99.1%, 95.8% (its modules)
   * - cca_top
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 98.6%, 96.3% (was 98.2%, 95.7%)

The bars are 85% for ``all`` and 70% for ``control``. The partitions'
benches are the top's bench at their instance, and a partition's coverage
counts its own modules only. Coverage was unchanged at the partitions.

New cases
---------

No run was added, so the bench still has 11 runs. The new phases are:

* ``bist``: two core resets of a single cycle in mid-traffic, at adjacent
  cycles of a sample slot, each followed by the power-up case matched
  against the model from zero memories. The interface specification now
  says that a core reset acts in full however short it is.
* ``bist_fault`` and ``bist_fault_all``: a second March run cut by a
  one-cycle core reset near word 16 of its third element. ``BIST_STATUS``
  and ``BIST_FAIL`` must then read 0, and a third run must report exactly
  the injected fail bits.
* ``powerup``: samples sent while the core waits for its first
  configuration, which must leave no word, and the first ``STATUS`` read
  after the APB reset, which must read not ready with the defaults in flight
  (``0x4``).
* ``skew``: all chains switched off in mid-stream and on again in a pause
  (case ``mask_off``), and each chain in turn sending one sample two cycles
  ahead of a set, after which the alignment error must read set.
* ``precision``: subchannel 8's completed energy one LSB under the
  energy-detect threshold, and a mask that drops chain 3 reaching the
  detector in each of 64 cycles around the first metric of a frame (case
  ``mask_sweep``). Each word must equal the model's word under one mask
  alone.

Where the specification left the behaviour open, it now says: a core reset
of one cycle acts in full; the memory models hold a read's word until the
next read; the core is ready only once its memories are zero-filled and a
configuration has arrived since the reset; an APB reset that outlasts the
core's keeps the core not ready until the defaults arrive, with ``STATUS``
bit 2 set meanwhile; how the aligner judges a second sample held behind the
first; and the latency of core status across the crossing (at most 10 core
cycles plus 4 ``pclk`` cycles).

The cases ``mask_off`` and ``mask_sweep``, and the regenerated ``precision``,
come from ``tests/gen_cases.py`` and the model. Where the cycle at which a
mask takes effect is not defined, the words of every possible cycle are
candidates, and a candidate drops out at its first mismatch.

Simulated time of the bench went from 89 us to 138 us over the 11 runs, and
the runs' own wall time from about 2.7 s to about 3.6 s (the top's bench in
a whole run at 72e00eb and in the run above). ``precision`` is now the
longest run, at half of its watchdog.

Survivors caught
----------------

.. list-table::
   :header-rows: 1

   * - level, number
     - what it changes
     - caught by
   * - channelizer 106
     - the twiddle stage's valid pipe keeps its content over a reset of
       under three cycles, so the FFT's output count advances and the first
       frame after the reset moves by one bin
     - ``bist``, one-cycle core resets (word 10: subchannel 7's energy bit
       comes late)
   * - detector 17
     - subchannel 8's completed energy always reads bit 7 set
     - ``precision``, energy one LSB under the threshold (word 130)
   * - detector 105, cca_top 16
     - with no chain enabled the detector counts no frames (105), or takes
       mask 8 for no chain (16)
     - ``skew``, all chains off in mid-stream
   * - detector 111
     - a configuration can be applied in the cycle of a frame's first
       metric, so that one word mixes two masks
     - ``precision``, mask sweep
   * - cca_top 25
     - ``STATUS`` bit 0 (core ready) always reads set
     - ``powerup``, the first ``STATUS`` read after the APB reset
   * - cca_top 14
     - chain 2's buffer under-counts the wait of a sample that moves up to
       its head
     - ``skew``, a sample two cycles ahead of a set

Survivors that no test can see
------------------------------

The core reset reaches the channelizers through the two-flop synchronizer,
a distribution register and the partition's input register, so it acts 4
cycles late but for exactly as many cycles as ``rst_n`` was low. Every core
reset is followed by the zero-fill of all six memories (256 cycles), during
which no sample is taken.

.. list-table::
   :header-rows: 1

   * - level, number
     - what it changes
     - why no port or register shows it
   * - channelizer 21
     - the rotator's result register reloads every cycle
     - its inputs change only on a valid or while the datapath clocks run,
       and the FFT takes the result only on its valid, one cycle after the
       gate would open anyway
   * - channelizer 25 and 102, cca_top 99
     - a collar's read register loads the memory's output in every cycle
     - the models hold a read's word until the next read, so the register
       differs only between a reset and the first read after it, and every
       use of a read register comes two cycles after its own read
   * - channelizer 110, cca_top 100
     - a collar's read register is not cleared by the reset (cca_top 100
       also loads in every cycle outside it)
     - the stale word is replaced by the first read before any use, as
       above
   * - channelizer 96
     - the running-sums collar's compare pipeline is not reset
     - with the new one-cycle reset in mid-BIST, a simulation with the
       mutant on showed the channelizer's fail bit 4 rise 7 cycles after the
       reset; it was cleared by the next run's clear, about 790 cycles
       later. ``BIST_FAIL`` takes the fail bits only at the end of a run,
       and every run begins with that clear
   * - cca_top 96
     - channelizer 2's running-sums collar issues a test read that was in
       flight at the reset
     - the same phase showed one extra read of word 17, five cycles after
       ``rst_n`` fell. The word still held ones, so the compare passed, and
       the zero-fill then rewrites every word. A fail bit would be cleared
       as for 96
   * - channelizer 99, cca_top 101
     - an FFT feedback register (``held_im`` of the first stage, ``held_re``
       of channelizer 3's last stage) is not reset
     - the butterflies are clocked in every cycle of the zero-fill and are
       rewritten within their depth (8 cycles at most), and the FFT drops
       its first 15 outputs, the only ones that could read old contents
   * - detector 3 and 109
     - the detector applies its pending configuration at frame gaps before
       a configuration has arrived (3), or ``arrived`` toggles (109)
     - both change only what happens to metrics that reach the detector
       before its first configuration since the reset. The core takes no
       sample until it is configured, and the first metric comes 16 samples
       later. Tried: samples sent while the core waits (``powerup``), which
       leave no word
   * - detector 94
     - the applied configuration is not cleared by a core reset
     - the core asks for the whole configuration again at the end of the
       reset, and the detector applies it at the first frame gap, before
       any metric (same case)
   * - cca_top 4
     - subchannel 7's held energy bit is reset to 0 only
     - subchannel 7 is the last slot of every frame, so the word takes its
       bit from that slot's own result. The held bit shows only when that
       metric is dropped as misaligned, and at the top every channelizer
       gets the same sets, so the detector never drops one (its drop branch
       stays uncovered)

Weaknesses
----------

* The detector's rule for a dropped metric (the cycle counts towards its
  frame, and the subchannel keeps its bits) can't be reached from the top's
  ports, so it is untested, and ``metric_align.sv`` line 82 stays uncovered.
* The aligner's full-buffer rule is reached only by breaking the
  three-cycle spacing, and the pop with a second push stays uncovered.
* The mid-BIST reset lands near word 17 because of the APB delay from the
  start to the running flag. If the earlier steps of that run change, it can
  leave the 32-word window of the smallest memories, and the test then
  still passes but shows less.
* The mask sweep catches a mixed word only where the crossing's latency
  puts the change inside its window of 64 cycles. It does not check that a
  mask, once applied, stays applied.
* The catch of channelizer 106 rests on subchannel 7 changing state in the
  power-up case.

Whole sign-off with the new bench
---------------------------------

The bench also runs on the netlists (gatesim), so every level's whole
sign-off ran again at a7ed1d4, on the release layouts rebuilt at 8 threads,
as ``make signoff`` runs it::

   signoff run signoff/LEVEL.toml -j N --record --out build/signoff/LEVEL

the partitions side by side at 6 threads, then the top at 12.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - gatesim
     - setup, hold (ps)
     - time
   * - channelizer
     - SIGNOFF PASS, 29 passed
     - 22 of 22
     - +47.3, +14.3
     - 35.5 min
   * - detector
     - SIGNOFF PASS, 27 passed
     - 22 of 22
     - +39.6, +14.6
     - 27.7 min
   * - cca_top
     - SIGNOFF OPEN, 28 passed, drc open on its tool row alone
     - 22 of 22
     - +155.5, +14.6
     - 34.7 min

The project's own checks (``make own-checks`` and the SRAM marker check)
passed on the same layouts as in the release. Every figure that
``runs/signoff.csv`` holds came out as in the release, so
``--record`` rewrote it unchanged. The mutant and coverage rates are not
among its figures.

CI
--

``.ci/run`` in a fresh clone of a25f2ed, with an empty ``HOME`` and the
machine otherwise idle, passed 10 of 10 steps in 1,053 s, against 529 s at
the release and the aim of 20 minutes. Mutants still run at every level.

.. list-table::
   :header-rows: 1

   * - lane (threads)
     - steps, s
   * - 1 (2)
     - ``model`` 2, ``function-channelizer`` 1,050
   * - 2 (2)
     - ``function-detector`` 855, ``early-cca_top`` 145
   * - 3 (5)
     - ``function-cca_top`` 976
   * - 4 (3)
     - ``place-channelizer`` 25, ``floorplan-check`` 3,
       ``equivalence-channelizer`` 18, ``early-channelizer`` 303,
       ``early-detector`` 130

The functional steps take most of the time, since every mutant that
survives or is caught late repeats the longer bench. Lane 4 ends after
about 480 s, so its threads could go to lanes 1 and 2; that was not tried.
