Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown with a concrete failing case, and the
specification and the interface specification now carry its fix. R1 to R11
were found on the first plan and S1 to S6 on the plan after those fixes.
Covers marked planned are not built yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's fakeram models OR each write into the old word. A March C-
       write of 1s then 0s leaves 1s, so a fault-free design fails BIST on
       all 12 single-port macros, and the lag memory returns z[m] OR z[m-16].
     - high
     - Own models for all four macro shapes, with the pins of the kit's
       Liberty and LEF. No file list names the kit's models.
     - ``bist``, whose March C- writes 1s then 0s and reads 0s on every
       shape, passes all 24 bits. ``bist_fault`` sets only the faulty
       macro's bit, and ``bist_fault_all`` sets all 24.
   * - R2
     - The memories are never initialized. After power-up the window sums
       carry the ring's old contents for ever (X in simulation), and a core
       reset in the middle of an update leaves a permanent one-term error.
     - high
     - All six memories are zero-filled after every core reset, before
       samples are accepted.
     - ``powerup`` and ``core_reset``, both matched against the model.
   * - R3
     - Clock gates enabled by sample valid alone stay closed during reset and
       BIST, so the synchronous reset never reaches the gated flops and the
       collars' read registers never load.
     - high
     - The gate enable also covers reset, memory initialization and
       ``bist_mode``.
     - Four-state reset simulation (every one of 18,339 flop bits known
       after reset), ``core_reset`` and ``bist``.
   * - R4
     - A plain 16-branch bank centres its bins at multiples of 20 MHz, but
       the subchannels of a DC-centred 320 MHz channel sit at ±10, ±30 ...
       MHz. A packet on one subchannel falls half into each of two bins, and
       the puncturing and primary bits name the wrong subchannels.
     - high
     - Half-bin shift: odd taps negated, branch b rotated by
       ``exp(-jπb/16)``. The bin-to-subchannel map is in the interface
       specification and the model.
     - Model test with a tone at each subchannel centre, and ``fullscale``
       with a packet on one subchannel.
   * - R5
     - With only the last completed 4 us energy on the metric bus, energy
       that starts early in an interval shows about 4,290 cycles later,
       against a bound of 160.
     - high
     - The metric carries the running energy every frame. The detector keeps
       the completed energy and detects on either.
     - Latency of packet-detect and energy-detect bits measured separately
       in ``msps320``, and latency in ``workload``.
   * - R6
     - A core reset alone clears the detector's configuration and nothing
       sends it again. With zero thresholds, silent input sets every busy
       bit and the access point never transmits.
     - medium
     - The end of a core reset requests the whole configuration, and
       ``cca_valid`` stays low until it arrives. Packet detect needs P
       strictly above the power floor.
     - ``core_reset``, with thresholds set before the reset and silent input
       after it.
   * - R7
     - Each chain has its own valid. A skew of one cycle on one chain, or a
       chain switched off, makes the detector drop every metric set, and
       ``cca_valid`` never rises again.
     - medium
     - Input aligner in the top, two deep per chain, with the chain mask in
       the register file and the tolerated skew of two cycles stated.
     - ``skew``, with skew of 1 and 2 cycles, skew beyond the limit and a
       disabled chain.
   * - R8
     - C and P shared one LSB and width, but C is signed. For a clean
       training field C equals P, so C overflows once P passes half scale and
       strong packets go undetected.
     - medium
     - C at twice the LSB of P, E with its own LSB and saturation, every
       field's weight in the interface specification.
     - Model test and ``fullscale``, with a full-scale training field and a
       saturated E.
   * - R9
     - Every kit macro has its pins on its west side. A west column placed R0
       against the partition edge has its pins on the boundary, where they
       can't be reached.
     - medium
     - East column R0, west column MY, set by the floorplan script.
     - Floorplan check in CI on orientation and pin side, and the
       channelizer's route, which ended without overflow or router marker.
   * - R10
     - The detector was sized at 0.17 um² a cell against 0.19 for the
       channelizer. At 0.19 the planned 150 x 35 um outline is 65% full,
       against 58%.
     - medium
     - One figure for every level until the first synthesis, and the
       detector at about 168 x 35 um.
     - Cell area of the first synthesis and placed utilization of each
       level, recorded in the run records.
   * - R11
     - With chains that never mix clocks, the top's ``pclk`` flops fix the
       length of one chain, and the other top chains balance within 10% only
       by chance.
     - medium
     - Chain counts from the first synthesis. A top chain may pass from
       ``pclk`` to ``clk`` flops through a lockup latch, both clocks coming
       from one tester clock in ``shift``.
     - Chain length and balance in the CI scan check, and the scan shift
       simulation through every chain.
   * - S1
     - A chain that is disabled gets no samples, so its channelizer's branch
       and frame counters stop. When the chain is enabled again its metrics
       are out of step with the others, and every set is dropped.
     - high
     - Every released set goes to all four channelizers, with zero samples
       for disabled chains. The mask only selects what the aligner waits for
       and what the detector sums.
     - ``skew``, with a chain disabled and enabled again at two branch
       positions.
   * - S2
     - With every write of one update in a common cycle, a single-port
       memory read k cycles before that cycle meets the next sample's read
       when the samples are k cycles apart, and k of 3 or 4 occurs at
       320 Msps.
     - high
     - Each single-port memory is written in the cycle after its own read.
       Torn updates after a reset are cleared by the zero-fill.
     - ``msps320`` and ``workload``, and the channelizer's access
       assertions.
   * - S3
     - A new mask waited for a frame boundary, but with a dead chain the
       aligner releases no sets and no frame ends, so the chain can never be
       masked out.
     - high
     - The aligner applies the mask as soon as it reaches the core clock.
       Only the detector's copy waits for a frame boundary.
     - ``skew``, dead-chain case.
   * - S4
     - With P summed over ``|z[m]|²`` alone, a drop in level leaves the
       lagged samples stronger than the current ones, so ``|C|`` exceeds P and
       packet detect fires on noise.
     - medium
     - The power term is ``(|z[m]|² + |z[m-16]|²) / 2``, stored in the
       product bank, so ``|C|`` stays within P.
     - Model test and ``fullscale``, level-drop case at a threshold of
       0.95.
   * - S5
     - The top's IR analysis sees only the top's own 10,000 cells as load,
       so the drop from the bumps to the partition pins is far too low.
     - medium
     - The top's analysis loads each partition instance's M6 supply pins
       with that partition's total power from its own sign-off, SRAMs at
       full rate.
     - The top's whole sign-off runs, which load each partition instance
       with its own run's power (42.24 mW a channelizer, 2.37 mW the
       detector). The first read 2.13% on VSS, and with denser M8 and M9
       straps the second read 1.82%. With both bump arrays centred on the
       die, 35 points each, the release run reads 1.48% (42.15 mW and
       2.35 mW loaded).
   * - S6
     - An APB transfer started just before ``presetn`` rises is either lost
       or answered by a register file still in reset, and can hang the bus.
     - medium
     - ``apb_pready`` is low while the register file is in reset. A transfer
       still waiting with ``apb_psel`` and ``apb_penable`` high completes
       after the reset.
     - ``apb_reset``, with an access in the first cycle after the reset.

Not adopted
-----------

Two further findings were checked and not adopted.

* The CCA output budget and the partition output budgets were counted from
  the clock port's edge, so clock insertion of 250 to 450 ps seemed to
  consume them. Sign-off counts every port budget from the mean clock arrival
  at the port's registers, so insertion does not count against it. The
  specification states that convention, and that the port registers of one
  clock arrive within 30 ps of each other.
* The latency margin was recomputed from a frame's first sample at about 140
  of 160 cycles. The specification already counts latency that way, and its
  stage budget of 44 cycles gives 144 at 320 Msps.

Functional ECO after release 1.1
--------------------------------

The packet-detect hangover and the unpunctured primary came after release
1.1 as a functional ECO. The change and its planned implementation were
reviewed in the same way, from the specification and the change alone,
before the RTL patch. E1 to E6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan cleared the new-configuration flag when the last metric of
       a frame entered the packet-detect pipeline. If slot 15 of the first
       frame under a new configuration is dropped, the flag would stay set
       through the next frame, which would then ignore its own hangover.
     - medium
     - The flag clears on the sixteenth strobe of the frame, which counts
       dropped and accepted metrics alike, and the specification says so.
     - ``first_frame_end_dropped`` in the detector simulation, which drops
       slot 15 of a configuration's first frame once by a missing strobe and
       once by another subchannel. Equivalence of the routed netlist with the
       patched RTL.
   * - E2
     - A subchannel dropped in the first frame of a new configuration keeps
       the earlier configuration's hangover, which then reports ``pd`` in
       the second frame. "One word never mixes settings" and "a dropped
       cycle keeps its state" disagree, and the specification decided
       neither.
     - medium
     - The dropped-cycle rule wins, as the plan has it, with no logic. The
       interface specification states the case and that it needs an
       alignment error.
     - The model's rule as written, and ``first_frame_hangover`` in the
       detector simulation, which drops a detecting subchannel in the first
       frame of a configuration with the same values and of one with another
       threshold.
   * - E3
     - Every configuration transfer counts as new, so a write that changes
       nothing (PIFS_FRAMES rewritten, a PRIMARY change) drops a hangover
       that falls in the first frame after it and reopens the one-frame
       idle gap.
     - medium
     - Kept: a transfer is the unit of configuration in the
       specification, and comparing the pending and applied copies would
       cost about 55 cells in a design without spares. The interface
       specification states the rule.
     - ``hangover`` in the ``fullscale`` run: a one-frame dip in the first
       frame of a configuration with unchanged values reads idle, as the
       patched model gives. ``mask_off``: the first frame on zero sums drops
       the hangover.
   * - E4
     - The plan did not tie the flag to the cycle in which the applied copy
       takes a transfer. A transfer that arrives in the last gap cycle could
       give a frame the new settings without the flag.
     - low
     - None needed: the applied copy loads the registered pending copy, so
       a transfer that arrives in the last gap cycle applies, and sets the
       flag, one frame later. The interface specification defines the first
       frame by the applied copy.
     - ``primary_sweep`` in the ``apb_reset`` run: 64 PRIMARY writes that
       reach the core in every cycle around a frame's first metric, each
       after a frame with a detection. An applied copy that loads the
       arriving data failed it, and only it. ``configuration_timing`` in the
       detector simulation, with transfers at the detector's ports in every
       cycle from six before to one after a frame's first metric.
   * - E5
     - The interface specification had no rule for the new bits, so a model
       written from it would differ on every one-frame dip and every
       primary with its idle time below PIFS.
     - low
     - The Detector section gives the hangover, the first frame of a
       configuration, the dropped-cycle case and the primary mask, and says
       that bit 48 is busy alone.
     - The model's own tests and every bench case, regenerated from the
       patched model.
   * - E6
     - The 24 new registers change the chains' lengths and inversion, and
       the new flag's stages need a reset like the rest of the datapath.
     - low
     - Six registers a chain, every new register reset with the core, and
       the chain lengths in the specification.
     - The scan shift simulation through every chain of the routed netlists,
       the four-state reset simulation on the patched RTL, and
       ``hangover_reset`` in the ``fullscale`` run (a core reset in mid-packet,
       then no ``pd`` in word 0).

Release 1.3
-----------

Release 1.3 takes the functional ECO into the RTL and lays out every level
again, with spare cells, hold repair on routed estimates only, and the
flow's copy of the clock gates' Liberty. Those parts of the specification
were reviewed in the same way, from the requirements and the specification
alone. S1 to S8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The reach limits were set with every spare free. A metal-only change
       that uses one cluster's spare of a kind puts the nearest one a tile
       further (detector 32.9 um against 22, channelizer up to 37.2 against
       26, top about 216 against 150), so ``make spares`` would fail on the
       first use.
     - high
     - The limits hold for the released database, every spare free. The
       specification gives the one-cluster-used figures, which a change's
       own configuration takes as its targets. Measured in release 1.4
       with each cluster taken out in turn, they are 30.9, 44.5 and
       241.4 um, and the targets became 33, 45 and 242 um.
     - ``make spares`` on the release run's DEFs, ``make spares-fault``
       (one cluster removed from the detector fails at 23.7 um) and ``make
       spares-one-cluster``.
   * - S2
     - The requirements keep a frozen design's RTL and scripts as they are
       where a change is asked for as an ECO, and release 1.3 merges the ECO
       into the RTL and lays out every level again. The detector's outline
       also followed the merged netlist.
     - high
     - Not adopted for the RTL: release 1.3 is a new implementation from RTL
       that holds the change, as requested, and release 1.2's ECO still
       rebuilds from its own commit. Adopted for the outline: the detector
       keeps its freeze outline (113.67 x 23.76 um), which the die-area
       limit holds.
     - The release table in the README; ``make targets`` (utilization at
       the floorplan) and sign-off's ``goals`` (die area) in the release
       run.
   * - S3
     - A spare clock gate hung on a leaf net adds its CLK to GCLK delay,
       29 to 46 ps at SS, to the registers behind it, past the 30 ps skew
       limit, and takes 13 to 22 ps of hold at FF from every path into
       them.
     - medium
     - The gate takes its clock from the input of the nearest leaf buffer,
       and the change's sign-off shows skew and hold. A recirculating mux
       ahead of D is given as the alternative.
     - No change uses a spare in release 1.3; the next change's own
       sign-off.
   * - S4
     - The procedure cleared only the tie net's mark, and the database also
       refuses to rewire a pin of a marked instance, so every spare use
       failed as written.
     - medium
     - A change clears the mark on each spare it uses and each tie net it
       touches, and a used spare keeps no mark.
     - Text only. The refusal on a marked tie net (ODB-0372) was seen
       when the spares were taken out of a scratch copy of the top.
   * - S5
     - The plan did not say which corners the Liberty copy covers nor that
       it is not committed. With only an SS copy, fast-corner repair in
       ``shift`` would still miss the gated registers, and a committed copy
       would be a committed kit file.
     - medium
     - The copies are written into the build folder from the installed kit
       for LVT and SLVT at SS, TT and FF, only the ``when`` line removed,
       never committed.
     - The routed timing report's count of unconstrained endpoints in each
       mode, 0 at every level in the release run.
   * - S6
     - "Unties only the inputs that it uses" is false for the AND-OR cells
       tied low: an AOI21 from the AOI22 with B2 low reduces to a NAND2,
       and a NOR2 from the OAI22 is stuck at 1.
     - low
     - The specification lists which input moves to the tie-high for each.
     - Text only.
   * - S7
     - A grid point is tested against the macros grown by 2.16 um, but a
       cluster is about 4 um wide, so three clusters in each channelizer
       reach within 0.53 um of the delay line's and the lag memory's pin
       edges, inside the zone kept for pin hold buffers.
     - low
     - Not adopted: the routed channelizer needed 4 hold buffers at SRAM
       pins, and its SRAM inputs keep their setup slack, so the zone is
       not short of room.
     - ``make hold-buffers`` (class ``sram``) and the SRAM pin slack target
       in the release run.
   * - S8
     - The top's spare figures can't be rebuilt from the specification's own
       floorplan numbers: its construction gives a die 355.4 um wide where
       the die is 371.09 um, and other channel widths.
     - low
     - Not changed in release 1.3. The integration notes give the placed
       origins, from which ``make spares`` measures.
     - Open.

Release 1.4
-----------

Release 1.4 leaves the detector's subchannel state at its reset values in
frames before the first configuration after a core reset, and reads the
revision 0x0002 in ``ID``. The change was reviewed in the same way, from the
specification and the change alone, before the RTL patch. V1 to V11 below
are its findings. The detector's part can't be seen at the top's ports,
where frame 0 is always configured, so V1 to V6 are covered by cases of the
detector simulation at its own ports.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A subchannel dropped in the first configured frame after a core reset
       keeps its reset bits, so it reads neither busy nor punctured while
       every measured subchannel waits out PIFS, and a dropped primary reads
       idle in bit 48. The word formula with an idle count of 0 gives a
       puncturing bit of 1.
     - medium
     - The proposed reset value of 1 for the puncturing bit is not adopted.
       The model stands and the RTL follows it, with pd, ed and puncturing
       bits reset to 0. The word of that frame comes with ``align_error``
       set, and the dropped-cycle rule is the same as in any later frame.
       Specification statement: the interface specification lists the kept
       state and its reset values once and states this case.
     - ``first_configured_drop``
   * - V2
     - "Until the first configuration is applied" is a rule in time. The
       state writes of an unconfigured frame's last slots land at the end of
       the packet-detect pipeline, after the applied copy can have loaded,
       and a gate on the live flag would let their zero-threshold results
       through.
     - medium
     - Each subchannel's state write is gated with the configured flag that
       every metric already carries through the packet-detect pipeline for
       the word strobe, so the rule holds per frame and adds no register.
       The interface specification states it per frame.
     - ``preconfig_tail``
   * - V3
     - The first word was tied to the cycle in which a configuration
       arrives, so the word of an unconfigured frame that ends after the
       arrival, and an arrival in the middle of a frame, had no defined
       outcome.
     - low
     - Specification statement: the first word after a core reset is that
       of the first configured frame, whose first metric comes at least two
       cycles after a configuration was taken. Earlier frames give no word,
       and words keep their numbers from frame 0.
     - ``first_word``
   * - V4
     - The reset value of the applied configuration was not given, and it
       decides whether misaligned strobes before the first configuration set
       ``align_error`` and which chain counts the frames. The kept state was
       listed differently in two places.
     - medium
     - Specification statement of what the RTL does: every field of the
       applied copy resets to 0, so chain 0 counts the frames, no chain is
       checked and ``align_error`` can't be set before the first configured
       frame. The frame counter runs through unconfigured frames. The kept
       state is listed once, ``Ed`` included.
     - ``preconfig_state``
   * - V5
     - A subchannel dropped in the first frame of a configuration shows the
       earlier configuration's bits, not only its hangover, and the text
       called the hangover "the one case". Whether the primary mask applies
       to the stored bits or to the word was not said.
     - low
     - Specification statement: kept bits come from the last frame that
       wrote them, from an earlier configuration or from reset, and "the one
       case" is gone. Bit 32 + p is forced to 0 as the word is assembled,
       with the frame's primary, and the stored bits are never masked, as in
       the RTL and the model.
     - ``first_frame_kept_bits``
   * - V6
     - No rule said what the detector does with ``cfg_valid`` at the edges of
       its reset. Taken or ignored, the strobe decides whether frame 0 is
       configured and whether any word follows.
     - low
     - Specification statement of the RTL. The input registers clear with
       the registered reset, so a strobe with ``rst_n`` low or in the first
       cycle with it high is ignored, and one from the second cycle on is
       taken. The proposal to take the first cycle is not adopted. The top's
       first transfer reaches the detector in the second cycle at the
       earliest.
     - ``cfg_at_reset_edge``
   * - V7
     - During a core reset, "reads its reset value" gives ``STATUS`` bit 2
       clear and "set until acknowledged" gives it set, so a write inside
       the reset could read as done. "Initializing" was not defined.
     - low
     - Specification statement of the RTL: ``STATUS`` reads 0, bit 2
       included, while the core is in reset or initializing, which is the
       zero-fill. Software waits for bit 0 with bit 2. The proposal to keep
       bit 2 live is not adopted.
     - ``core_reset`` in the top bench, which reads ``STATUS``,
       ``BIST_STATUS`` and ``BIST_FAIL`` as 0 inside the core reset. No run
       writes a register inside a core reset.
   * - V8
     - After a scan shift a core reset alone keeps the register file's
       shifted contents and sends them to the detector as its first
       configuration, and leaves the handshake's ``pclk`` side shifted.
     - low
     - Specification statement: both ``presetn`` and ``rst_n`` must follow a
       scan shift before functional traffic.
     - None, specification text.
   * - V9
     - The interface specification said that a core reset acts in full
       however short it is, and the integration notes ask for two rising
       edges. A level at one edge that misses the synchronizer's setup or
       hold can be lost.
     - low
     - Specification statement: a reset low at two or more edges is always
       taken, and the chip must give two. One low at exactly one edge with
       setup and hold met acts in full.
     - ``bist`` and ``bist_fault`` in the top bench, whose one-cycle core
       resets are driven at the falling edge of ``clk``.
   * - V10
     - Releases 1.0 to 1.3 all read 0x0001 in ``ID``, though release 1.2
       changed the word, so the field did not count revisions.
     - low
     - The field reads 0x0001 in releases 1.0 to 1.3 and is incremented
       with every RTL change from 0x0002 on. ``ID`` reads 0xCCA70002.
     - ``powerup``, ``apb_reset`` and ``skew`` in the top bench, which read
       ``ID`` after a write to it, after an APB reset and after an
       alignment error.
   * - V11
     - The specification's history said that the RTL had changed once, and
       the change named no release route. A fault that undoes the new gate
       survives every top-level run.
     - low
     - The specification's history gives this change, its reason, these
       rows and its route, a metal-only ECO on release 1.3's routed
       databases with spare cells. The detector's sign-off keeps a fault
       that undoes the gate.
     - The specification's section "RTL change after the freeze", and the
       ECO's sign-off fault, which the detector simulation must fail.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade. The half-bin rotator and the FFT's
twiddle multiplier split each 16-bit coefficient into two bytes, register
the two partial products, and add them in their existing result stages, so
that no cycle count changes. The change was reviewed from the specification
and the change alone, before the RTL commit, with the cases worked through
it that the grade asks for: four chains with one dead, a core reset in
mid-traffic with a transfer in its first cycle after, an APB reset alone, a
configuration in the frame where a pipeline grew, BIST at speed and scan
shift. None of those cases failed. G1 to G6 below are its findings.

An earlier form of the change gave each multiplier a stage of its own,
two cycles more in each channelizer. Its review found that the latency
bound then fails by one cycle when two chains are skewed by two cycles at
320 Msps (113 + 2 + 46 = 161 cycles), and that form was dropped for this
one, which also costs fewer registers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Software reads ``ID`` on a release 1.4 part and on a release 2.0 part
       and gets 0xCCA70002 from both, while the interface specification
       said the revision counts every RTL change.
     - medium
     - Not adopted as a new value: the function, the registers and every
       cycle count at the ports are release 1.4's, and the top bench, which
       the grade keeps, reads 0xCCA70002. The interface specification now
       says that the revision counts RTL changes that can be seen at the
       ports or in the registers, and that release 2.0 reads 0x0002.
     - ``powerup``, ``apb_reset`` and ``skew`` in the top bench, which read
       ``ID``, and the top's sign-off fault that restores 0x0001.
   * - G2
     - The lower partial products were declared one bit wider than a
       sample times an unsigned byte can reach (25 and 27 bits), so eight
       flops per channelizer copied a sign bit.
     - low
     - Adopted. The lower partial products are 24 and 26 bits, like the
       upper ones, and the change adds 136 registers to each channelizer.
     - The top bench against the unchanged model, the synthesized register
       count (3,957 against release 1.4's 3,821) and the scan shift check.
   * - G3
     - The worst latency at 1.2 GHz was given as 113 + 44 = 157 cycles and
       left out the two cycles by which the aligner waits for a lagging
       chain. With them it is 159 cycles, one under the bound, and no run
       combined the 1.2 GHz sample pattern with skew.
     - medium
     - Specification statement: the worst case is 159 cycles with two
       cycles of chain skew. The top bench, which the grade keeps, paces
       its 320 Msps case at 1.0625 GHz, so the latency at 1.2 GHz is
       measured by a probe on a copy of the bench with the 1.2 GHz pattern,
       once without skew and once with the last chain two cycles late.
     - The latency probe in the release 2.0 run record.
   * - G4
     - The inside budgets of the top ports were still those of 941 ps (533
       and 443 ps), and the spread of 30 ps allowed to port registers
       seemed to conflict with the new skew limit of 26 ps.
     - low
     - The budgets are 425 and 335 ps at 833 ps. The 30 ps spread stays,
       because the top's port budgets are fixed in picoseconds and its
       registers' spread costs that many picoseconds of the inside budget,
       not a share of the period. The partitions' port registers keep
       sign-off's rule, the larger of 5% of the period and 30 ps.
     - Sign-off's ``sdc`` and ``clocks`` checks, and the project's targets
       check of the port registers.
   * - G5
     - The utilization cost of the change was not stated, the 1.9 points
       given for the dropped form did not follow from its flops alone, and
       the specification said the floorplan computes the outline from the
       netlist while the grade keeps the outline.
     - low
     - The outlines are fixed from release 2.0 on (specification, section
       "Sizes"). The figures are measured at the floorplan in the fixed
       outline: 54.2% for release 1.4's RTL at 833 ps, 56.1% with a stage
       of its own (its adders and sizing came on top of the flops) and
       54.8% with this change.
     - The project's utilization check in CI and in ``make targets``.
   * - G6
     - The specification called the FFT's twiddles shift-and-add constants,
       while the RTL multiplies by 16-bit table values.
     - low
     - The specification describes the twiddles as table constants that a
       two-stage multiplier applies.
     - None (text).

Sign-off's mutants on the changed RTL left three survivors in the release
run, none of them a fault of the change. Bit 7 of the rotator's and bit 9
of the twiddle's last difference only reach bits that the 8192 added
before the shift by 14 never carries from, which ``make
products-equivalent`` proves. The rotator's result gate held open changes
nothing at the channelizer's ports, because the data is ignored while its
valid is low. The products bench, which drives the rotator and the twiddle
alone and checks that their outputs hold between samples, catches it
(``make products-sim-fault``). Sign-off's own mutation run still counts it,
since that run uses the top bench.

Release 2.1
-----------

Release 2.1 mends two defects of the top's own logic that were found
against the interface specification and the requirements after release
2.0. The rows give each case as it failed on release 2.0's RTL, the mend
and the test that fails on release 2.0's RTL and passes on this one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A core reset released in traffic with two cycles of chain skew
       (chains 0 and 1 send sample k in cycle t, chains 2 and 3 in t + 2,
       at 320 Msps). When the core turned ready between t and t + 2, chains
       2 and 3's sample k paired with chains 0 and 1's sample k + 1, every
       later set paired the same way, and the next pause dropped the odd
       sample and set the alignment error until the next core reset.
     - high
     - Adopted. The aligner forms its sets at all times and keeps them
       through either reset alone, and the core takes only the sets
       released while it is ready, so its first set is whole (interface
       specification, section "Input aligner").
     - ``aligner_ready`` in the top bench, and the model's aligner tests.
   * - H2
     - ``CHAIN_MASK`` written back to 0xF in traffic, with the chain in
       step with the others or one cycle ahead of them. When the new mask
       reached the aligner inside a set, the set waited for the new chain,
       aged out and set the alignment error, or took the chain's next
       sample one sample off.
     - high
     - Adopted. A chain whose mask bit is set joins at a set boundary and
       is taken to lead the set or lag it by at most one cycle. A chain
       that lags by two cycles at a spacing of three or four can't be told
       from one that leads, joins one set late, and the next pause sets
       the error. The interface specification says so.
     - ``aligner_join`` in the top bench (chains in step and one cycle
       ahead, at one sample in three cycles and at 320 Msps), and the
       model's aligner tests, which also show the late join of a chain
       two cycles behind.
   * - H3
     - An APB write with its access phase at the first edge after a reset
       of two edges was acknowledged, and the register file's reset, three
       edges behind ``presetn``, then cleared it. Row S6 had recorded the
       wait through an APB reset as fixed, and it held only while the
       synchronized reset lasted.
     - high
     - Adopted. ``apb_pready`` and the whole ``pclk`` side are in reset
       from the edge after the synchronizer shows ``presetn`` low until the
       register file's own reset register has ended. A transfer that
       completes at one of the first two edges with ``presetn`` low is
       taken before the reset acts, because ``presetn`` is asynchronous and
       reaches only its synchronizer, and the reset then clears it. The
       interface specification says so.
     - ``apb_reset_edges`` in the top bench: resets of two to five edges,
       with a write whose access phase falls on each edge from before the
       reset to after it, and a read-back.
   * - H4
     - After a scan shift, a core reset alone or an APB reset alone would
       leave the aligner's shifted sets in place.
     - low
     - Specification statement: both resets together follow a scan shift
       (interface specification, section "Top-level ports").
     - Sign-off's gate-level runs, which start from random and all-one
       states and apply both resets together.
   * - H5
     - The power-up order of the two resets was not stated, and the
       ``pclk`` side holds its power-up state until its synchronized reset
       has acted.
     - medium
     - Specification statement: at power-up ``rst_n`` rises only after
       ``presetn`` has been low at three rising ``pclk`` edges.
     - None in the benches. A simulation of the top with the request flop
       forced to 1 at power-up issued words with ``presetn`` low at two
       edges before ``rst_n`` rose, and none with three.

Release 2.2
-----------

Release 2.2 changes the aligner alone. J1 failed on release 2.1's RTL, and
its test fails there and passes on this one. J2 corrects a statement of the
interface specification and changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Chains 0 to 2 send sample k in cycle t_k and chain 3 in t_k + 2, at
       one sample in three cycles or at 320 Msps, and they start together
       after a pause: at power-up, where the default ``CHAIN_MASK`` arrives
       while no chain sends, after both resets, after ``CHAIN_MASK`` is
       written to 0 and back to 0xF in a pause, or after chain 3's bit is
       set in a pause. Chain 3 became a member only with its own first
       sample, which found the set of the others already released, so it
       started the next set and was paired one sample late for as long as
       traffic went on. At the next pause its last sample had no partner
       and was dropped, and ``STATUS`` read 0x3.
     - high
     - Adopted. In every cycle that follows four cycles of pause, in which
       no enabled chain sends and no member holds a sample, every enabled
       chain becomes a member from the next cycle on. Both resets together
       leave the aligner as after such a pause (interface specification,
       section "Input aligner"). ``ID`` reads 0xCCA70004.
     - ``pause_start`` in the top bench, in the sign-off run
       ``chain_start_apb_reset``: its case at one sample in three cycles
       from power-up and at 320 Msps from both resets after a stretch with
       ``scan_en`` at 1, with ``STATUS`` read in each of the four pauses.
       On release 2.1's aligner it fails at the first pause with
       ``STATUS`` 0x3. Also the aligner's unit bench with six mutants of
       the pause rule, and the model's tests of the rule.
   * - J2
     - The summary of the joining rule said that a joining chain is taken
       to lead its set or to lag it by at most one cycle. A chain two
       cycles ahead whose bit is set in traffic joins the set of the
       sample before its own where the members' samples come three cycles
       apart, so it joins one set early.
     - low
     - Specification statement: a joining chain is taken to be within one
       cycle of its set. In traffic a chain two cycles behind joins one set
       late, and one two cycles ahead joins one set early at a spacing of
       three. After J1 both need a mask bit set while traffic runs.
     - The model's aligner tests of a chain two cycles ahead (one set early
       at three cycles, in step at four) and two cycles behind (one set
       late at three and four cycles and at 320 Msps).

The latency run at 1.2 GHz with chain 3 two cycles late reads 156 cycles
again, as in release 2.0, where release 2.1 read 154 (limit 160). Release
2.1 paired that chain one sample late from the start of the stream, so its
sets did not wait for it. The run without skew still reads 154.
