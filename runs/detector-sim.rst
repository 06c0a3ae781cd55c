Detector simulation
===================

The top's bench drives the detector only through the four channelizers,
which the aligner keeps in step. It can't drop, delay or misalign a metric
cycle, so the dropped-cycle rules of the functional ECO (design review, E1
and E2) were held by equivalence alone, and the alignment error of the
detector (``rtl/metric_align.sv``, lines 82 and 83) was never set in any
simulation. We added a bench that drives the detector's own ports:
``tb/detector_tb.sv``, with cases from ``tests/gen_detector_cases.py``.

Expected words come from the model. The interface specification (section
"Detector") states what a dropped cycle does, and the model had no such
cycle, so it gained ``detector_cycles()``: metric cycles as the detector's
ports see them, a cycle dropped when the enabled chains differ in strobe or
subchannel, counted towards its frame, and leaving its subchannel's bits,
idle count, completed energy and hangover as they were. Seven model tests
cover it, and on cycles in step it gives the words of ``detector()``. Two
timing rules come from the documents: a transfer is taken by a frame whose
first metric comes at least two cycles after it (design review, E4), and a
word may leave at most 12 cycles after its frame's last metric, the
detector's share in the specification's latency budget (an estimate there). The bench allows
the alignment error four cycles to follow a dropped cycle or a reset.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - reaches
   * - ``aligned``
     - every chain in step, up to four idle cycles after each metric, all
       unused fields random, a new configuration
     - the words of the top's runs, from the detector's ports
   * - ``dropped_cycles``
     - a missing strobe and a wrong subchannel on one enabled chain, after a
       detection, in an idle count and after an energy burst
     - interface rule for dropped cycles; ``metric_align.sv`` 74, 82, 83,
       ``channel_state.sv`` 55
   * - ``first_frame_end_dropped``
     - slot 15 of a configuration's first frame dropped, once by each kind
     - E1; ``detector.sv`` 126, ``detector_config.sv`` 111 and 113
   * - ``first_frame_hangover``
     - a detecting subchannel dropped in the first frame of a configuration
       with the same values and of one with another threshold
     - E2, E3; ``channel_state.sv`` 36 and 76
   * - ``completed_energy``
     - two frames before the first configuration, a transfer in mid-frame,
       84 frames, subchannel 6 dropped in frame 79
     - words start with the first applied frame, the 4 us interval counts
       from the reset; ``energy_detect.sv`` 24, ``metric_align.sv`` 160
   * - ``chain_masks``
     - masks 0101 and 1000 with the other chains out of step or strobing
       alone, no chain enabled with chain 0 pacing, energy threshold 0
     - ``metric_align.sv`` 60, 62, 74, no alignment error
   * - ``late_chain``
     - one chain a cycle late for one metric
     - two dropped cycles, every later frame one metric shorter, a
       configuration at the shifted boundary
   * - ``configuration_timing``
     - transfers in every cycle from six before to one after a frame's first
       metric, with a gap of 3 and of 8, two in one gap, one in a pause
       inside a frame, one with unchanged values after a detection
     - E3, E4; ``detector_config.sv`` 71, 85, 111; ``metric_align.sv`` 93
   * - ``core_reset``
     - a core reset of 4 cycles and one of 1 cycle in mid-traffic, transfers
       just before and during each, the next in the first cycle after the
       reset register releases
     - alignment error cleared by reset, hangover and bits cleared (a
       dropped subchannel in the first frame after), words only after a
       transfer since the reset
   * - ``reset_kept``
     - every subchannel loud before a core reset of one cycle, then a
       subchannel dropped in the first frame after it
     - the reset state kept by a dropped cycle; the state registers' ed bit
       reset (``channel_state.sv`` 65)
   * - ``value_edges``
     - ``|C|² 2**18`` equal to the threshold product and one LSB below, P at
       the floor and above, E at the threshold and below, the largest field
       values, thresholds, floors, PIFS and primaries at both ends
     - ``packet_detect.sv`` 84 and 204, ``energy_detect.sv`` 42, the
       primary groups at 0, 7, 8, 11 and 15

Each generated case asserts what it must show, such as E1's hangover bit in
the frame after the dropped slot, and every trial of ``configuration_timing``
asserts that its words differ had the transfer applied a frame earlier or
later.

Results
-------

``make detector-sim`` passed at fa1d7b2, in 3 s of wall time for the cell
model, the build and 14,500 cycles::

   detector sim case first_frame_end_dropped: 293 lines, 18 words, 289 alignment checks, 902 cycles, 0 failed
   detector sim case first_frame_hangover: 293 lines, 18 words, 289 alignment checks, 902 cycles, 0 failed
   detector sim case core_reset: 251 lines, 10 words, 242 alignment checks, 788 cycles, 0 failed
   DETECTOR SIM PASS: 5107 checks

``make detector-sim-fault`` makes one class of expectation wrong in every
case (one word's bit, one more word, the last definite alignment value, a
latency limit of 4 cycles, a watchdog of 1,000 cycles). Each run failed that
check in every case and no other, in 4 s for all five::

   detector-sim-fault: word: failed in 10 of 10 cases, as it must
   detector-sim-fault: count: failed in 10 of 10 cases, as it must
   detector-sim-fault: align: failed in 10 of 10 cases, as it must
   detector-sim-fault: latency: failed in 10 of 10 cases, as it must
   detector-sim-fault: watchdog: failed in 1 of 1 cases, as it must

In CI lane 2 at 2 threads the two steps took 2 s each. The machine was
loaded (load average 15 to 19), and the lane's other steps took 987 s and
77 s.

We also ran the bench on 20 hand-made changes to a scratch copy of the
detector RTL, one at a time. It failed 19 of them. The one that passed lets
the idle count wrap past 4,095, which takes 4,096 idle frames (about
197,000 cycles), more than a short bench can afford.

.. list-table::
   :header-rows: 1

   * - change
     - cases that failed it
   * - the new-configuration flag cleared only by an accepted sixteenth
       metric (E1)
     - ``first_frame_end_dropped``
   * - a dropped cycle writes its subchannel
     - six cases, among them ``first_frame_hangover`` (E2)
   * - no alignment error, or one without reset
     - six cases, or all ten
   * - a dropped cycle not counted towards its frame
     - six cases
   * - chain 0 not pacing with no chain enabled
     - ``chain_masks``, ``completed_energy``, ``core_reset``
   * - disabled chains checked, or counted as strobes
     - ``chain_masks``
   * - the applied copy loading arriving data (E4)
     - ``configuration_timing``
   * - completed energy taken from a dropped cycle
     - ``completed_energy``
   * - a configuration applied in any gap, not only at a frame boundary
     - four cases
   * - no hangover, or hangover into a new configuration
     - eight cases, or six
   * - the primary punctured
     - all ten
   * - hangover bits without reset
     - ``core_reset``
   * - power floor inclusive, packet or energy comparison strict
     - ``value_edges``
   * - a configuration new only when its values change
     - ``first_frame_hangover``, ``configuration_timing``
   * - the idle count wrapping past 4,095
     - none

A build of the same bench for line coverage (Verilator, with a plain latch
for the clock gate) also passed, with 5,107 checks. It reached every line
of the detector's modules but the clock gate wrapper, which it replaced. The only branches not taken are the two
saturations of the idle count, ``channel_state.sv`` lines 43 and 95.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - E1 and E2 in simulation
     - none (equivalence only)
     - two cases each, by missing strobe and by wrong subchannel
   * - detector alignment error set
     - never
     - in six cases, and cleared by reset in ``core_reset``
   * - no chain enabled, stray chains, late chain
     - not reachable from the top
     - ``chain_masks``, ``late_chain``
   * - transfers at the detector's ports by cycle
     - through the register file's crossing
     - every cycle from six before to one after a frame's first metric

Open points
-----------

No case disagrees with the RTL. Three points are left to the documents:

* The interface specification said that the detector takes the latest
  configuration in any cycle after the last metric of a frame and before
  the first metric of the next. At the detector's ports a transfer in the
  last cycle before a frame's first metric applies a frame later, as the
  design review (E4) says. The bench follows E4, and the interface text now
  says "at least two cycles before the first metric".
* A transfer or metric in the first cycle in which ``rst_n`` is high is
  dropped, because the input registers clear with the registered reset.
  One cycle later it is taken. The specification does not say which, so no
  case drives that cycle.
* Frames before the first configuration leave every subchannel's energy and
  puncturing bits set (the applied copy resets to zero thresholds). If a
  subchannel is dropped in the first configured frame, its word shows them:
  a trial gave ``c907890781040`` where the model, which leaves the bits at
  their reset values, gives ``8907090701040`` (ed and puncturing bits of
  subchannel 3, primary 80). The specification states only that Ed and the
  idle counts keep their reset values, so no case drops a subchannel in the
  first configured frame. Release 1.4 changes the RTL to the model's rule
  (section "Release 1.4").

The detector simulation is not part of ``make signoff``, and it did not run
on a netlist.

Release 1.3
-----------

Sign-off's mutants on the top left one survivor in the block that the
merged change touched: ``rtl/channel_state.sv`` line 65, the state
registers' reset condition stuck at 0 for the ed bit, so that a reset loads
the last result's ed value. No word of the top's bench shows it, since
every subchannel is written before the first word after a reset. The case
``reset_kept`` drops a subchannel in the first frame after a reset of one
cycle that follows loud frames, and that mutant, applied by hand to a
scratch copy, fails it on the first word after the reset::

   DETECTOR SIM FAIL case=reset_kept check=word edge 230: word 3 is effbd32651100, expected effbd32251100

The unchanged RTL passes all eleven cases (5,215 checks), and each fault
run fails in 11 of 11 cases. Sign-off's mutants run the top bench alone, so
the survivor still counts there.

The detector's own sign-off mutants leave three survivors, all in the
configuration's ``arrived`` flag and its applied copy's clock gate
(``rtl/detector_config.sv`` lines 58, 71 and 75), as in releases 1.1 and
1.2. Applied by hand, one at a time, to a scratch copy (``arrived`` taken as
1 in ``apply``, ``apply`` on the inverted flag, and the gate enable without
its reset term), each fails the detector simulation, in 94, 574 and 6 of
its checks. They still count as survivors in sign-off, whose mutants run
the top bench alone.

Release 1.4
-----------

The RTL now leaves every subchannel's state at its reset values in frames
before the first configuration, as the model does, and the interface
specification states the rule per frame, with the reset edges and the first
word. Eight cases were added, three for the change and five that the design
review's rows V2 to V6 name:

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
   * - ``first_configured_drop``
     - three loud unconfigured frames, a transfer in the middle of the
       third, two subchannels dropped in the first configured frame
       (strobe missing, subchannel wrong), no hangover into the next, idle
       counts from reset against a PIFS of 3
   * - ``first_configured_end_dropped``
     - the first configured frame's sixteenth metric dropped, which still
       ends the frame and issues the word
   * - ``core_reset_unconfigured``
     - a two-cycle core reset inside a frame after a configuration, three
       unconfigured frames, the same values again
   * - ``preconfig_tail`` (V2)
     - five trials, each after its own reset, with the transfer 1 to 4
       cycles ahead of the next frame's first metric, so that the last
       unconfigured frame's state writes land after the configuration;
       slot 14 or 15 dropped in the first configured frame
   * - ``first_word`` (V3)
     - the first word is word 2, 2, 0 and 1 for transfers after frame 1,
       in the middle of frame 1, two cycles and one cycle before frame 0
   * - ``first_frame_kept_bits`` (V5)
     - a subchannel dropped in the first frame of a new configuration
       keeps the earlier configuration's bits, the primary mask applied as
       the word is assembled, and the old primary dropped
   * - ``cfg_at_reset_edge`` (V6)
     - transfers and metrics with ``rst_n`` low and in the first cycle with
       it high are ignored, from the second cycle on they are taken
   * - ``preconfig_state`` (V4)
     - before the first configuration, chains 1 to 3 miss strobes, carry
       wrong subchannels or strobe alone, and ``align_error`` stays low;
       then 79 configured frames

The model has no rule for unaligned chains before the first configuration,
so the generator takes those frames' expected values from the interface
specification's rule: chain 0 alone counts the frames.

The 19 cases hold 8,076 checks and run in 2 s. Each class of fault run
fails in 19 of 19 cases. On a scratch copy with release 1.3's
``rtl/channel_state.sv``, six cases fail, every one on the dropped
subchannels' ed and puncturing bits, which release 1.3 left set::

   DETECTOR SIM FAIL case=first_configured_drop check=word edge 205: word 0 is effef04200000, expected 0fbcf00000000
   DETECTOR SIM FAIL case=first_configured_end_dropped check=word edge 157: word 0 is effbf00840800, expected 0ff3b00000800
   DETECTOR SIM FAIL case=core_reset_unconfigured check=word edge 469: word 5 is efeff02080000, expected 0fcf700000000
   DETECTOR SIM FAIL case=preconfig_tail check=word edge 108: word 0 is ffffecc8b0210, expected ff77ec40b0210
   DETECTOR SIM FAIL case=first_word check=word edge 156: word 0 is ffffe96f7200a, expected feffe86f7200a
   DETECTOR SIM FAIL case=preconfig_state check=word edge 214: word 0 is 8fffd00200000, expected 0ffdd00000000
   DETECTOR SIM FAIL: 12 of 8076 checks failed over 19 cases

``first_frame_kept_bits`` and ``cfg_at_reset_edge`` pass on release 1.3,
whose rules there did not change. Two more scratch copies of the changed
RTL show the cases reaching the review's hazards: with the state write
gated by the live configured flag instead of the one that each metric
carries (V2), ``preconfig_tail`` fails in all five trials; with the
configuration's input register left without its reset (V6),
``cfg_at_reset_edge`` alone fails.

The hangover and idle-count checks of the new cases give the same words on
release 1.3, whose zero configuration writes pd 0, a hangover of 0 and an
idle count of 0, the reset values. They hold the model's rule but can't
show that release's fault.

The detector's sign-off configuration now runs this bench beside the top
bench for coverage and mutants (``[[extra_bench]]``). A small module bound
into the bench (``tb/detector_verdict.sv``) gives sign-off its pass line
once every listed case has run clean. Sign-off's fault that undoes the
change runs ``make detector-sim``, since the top bench can't see it.
