# macquarie-cca

Clear-channel assessment engine for the 6 GHz radio of a Wi-Fi 7 access
point. Four receive chains of 10-bit complex samples at 320 Msps are split by
a 16-branch polyphase filter bank and a 16-point FFT into sixteen 20 MHz
subchannels. Per subchannel, a short-training-field correlator (lag 16,
window 32) and a 4 us energy integrator feed a detector, which reports a
52-bit CCA word (packet-detect and energy-detect busy, the puncturing bitmap
and primary 20/40/80/160 busy) once per FFT frame. The block runs at
1.0625 GHz in ASAP7, with an APB register file on a 100 MHz clock, memory
BIST on all 24 SRAMs and full scan. It has two hardened partitions,
`channelizer` (four instances) and `detector`, under the top `cca_top`.

![cca_top routed](doc/images/cca_top_routed.png)

The top as routed for release 1.1, which release 1.2 keeps: four
channelizers in a row along the south edge under their chain pins, the
detector in the north band with the metric buses entering its south edge,
and the PLL keep-out on the east edge, which only the M8 and M9 supply
straps cross.

## Status

The layouts and figures are those of **release 1.2**, from one `make
signoff` and `make handoff` of a fresh clone of 4adf087
(`runs/release-1.2.rst`). Release 1.2 is release 1.1 with a functional ECO
of the detector: packet detect now holds over one frame, and the primary
subchannel is never punctured (interface specification, section
"Detector"). Release 1.1's RTL, testbench, cases and scripts are unchanged,
its databases rebuild as before, and its three configurations still sign
off as before; see "Release 1.2" below.

Spare cells for metal-only changes (specification, section "Spare cells")
came into the flow after release 1.2, whose layouts have none;
`runs/spare-cells.rst` records their first build.

The design is **not signed off**. The channelizer and the ECO'd detector
end `SIGNOFF PASS` (29 checks each, the detector's with `frozen`, `equiv`
and both ECO faults). The ECO'd top ends `SIGNOFF OPEN`: 28 checks pass,
and two items are open on tool rows in `signoff/pending`:

- `drc`, as in releases 1.0 and 1.1. The kit ships its SRAMs without
  layout. Sign-off takes a level's own black-box SRAMs as their LEF pins,
  but not the SRAMs inside a partition's GDS at the top, so the top's DRC
  counts 5,199 M4 pads of the supply vias onto their pins (rule M4.W.3), all
  inside the 24 SRAM outlines, which `make sram-markers` and `make
  eco-sram-markers` check. Drawing the LEF's pin shapes in the SRAM cells
  breaks M4.S.2 at the pin edges (`runs/sram-pins.rst`).
- `frozen`, new at the ECO top. The ECO leaves the top's own database as
  release 1.1 routed it, and sign-off refuses a frozen start equal to the
  final layout. `make eco-top-frozen` finds the top's DEF and netlist equal
  to release 1.1's byte for byte instead.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.0625 GHz (941 ps), SS, 5% OCV | sign-off setup WNS: channelizer +59.4 ps, detector +58.6 ps, top +196.3 ps; flat `func` and `bist` SS +50.7 ps, `shift` SS +434.5 ps | release-1.2 |
| hold at SS and FF | sign-off hold WNS at FF: channelizer +9.8 ps, detector +5.7 ps, top +9.9 ps (at SS +28.6, +11.2, +29.6 ps), every mode; flat +6.6 ps at FF and +26.1 ps at SS in every mode | release-1.2 |
| insertion delay and skew at SS | channelizer 246.4 ps, skew 20.0 ps; detector 186.9 ps, 20.7 ps; top `clk` registers 406.7 ps, 33.4 ps; partition registers through the top 414.3 to 438.2 ps (release 1.1's top report); SRAM clock pins 58.0 to 99.0 ps ahead of their registers; `pclk` 15.5 ps after `clk` (all 14 targets met) | release-1.2 |
| utilization at RTL freeze: channelizer 53%, detector 58% | 53.2%, 58.6% on the floorplan, which the ECO keeps | release-1.2 |
| die area at the freeze outlines | channelizer 10,726.2 um2 (at most 10,727), detector 2,700.8 um2 (2,701), top 85,765.9 um2 (85,767) | release-1.2 |
| SLVT at most 28% of cells | 22.5% of the 110,814 cells of the routed design (channelizer 25.4%) | release-1.2 |
| about 128,000 cells | 98,940 synthesized at `TAPS` = 12 (4 x 21,919, 8,926 and 2,338), the nearest legal size; the planned size is corrected to it | first-synthesis; release-1.2 |
| latency at most 160 cycles | 142 worst over the bench runs, 132 in the workload | release-1.2 |
| one sample in three cycles | 3.00 measured | release-1.2 |
| BIST of 24 macros under 50,000 cycles | 2,646 cycles, per-macro status over APB | release-1.2 |
| 50 ps setup slack at every SRAM pin, BIST in place | worst +367.7 ps over 1,536 input pins, +627.2 ps over 1,264 outputs, `func` SS, flat | release-1.2 |
| metric path in one cycle | 340 paths register to register, worst slack +507.9 ps | release-1.2 |
| port registers of a clock within 30 ps | `clk` 16.1 ps, `pclk` 4.8 ps (flat, SS) | release-1.2 |
| scan chains of at most 1,000 flops, within 10% | channelizer 8 x 459-488, detector 4 x 539-579, top 3 x 286-300; all 39 chains shift end to end on the routed netlists | release-1.2 |
| spare cells, about 1% of each level's cells, every core point within reach of each kind | channelizer 240 (1.02%), detector 100 (0.97%), top 60 (1.12%), counted apart from the design's cells; reach 24.4, 20.5 and 138.4 um against 26, 22 and 150 um | spare-cells |
| every flop known after reset | 18,387 of 18,387 flop bits known, no control output unknown | release-1.2 |
| static IR drop 0.5% per partition, 2.0% at the top | channelizer 0.36%, detector 0.11%, top 1.47% with the partitions loaded at their own runs' power | release-1.2 |
| coverage 90% of lines and branches | 98.6% of lines, 96.4% of branches (top bench over all modules, patched RTL) | release-1.2 |
| mutants caught, 85% of 30 over all modules and 70% of 20 in control logic | channelizer 28 of 30 and 16 of 20, detector 29 of 30 and 18 of 20, top 29 of 30 and 16 of 20; no survivor in the ECO's logic | release-1.2; mutants |
| power | channelizer 41.86 mW, detector 2.28 mW, top 171.6 mW in all with the partitions, on the workload at TT; without the SRAMs 44.83 mW over the design | release-1.2 |
| ECO: cells added, nets routed again, standing cells moved | detector 95 (at most 120), 181 (at most 340), 0; top 0, 0, 0 | release-1.2; functional-eco |

Open and thin points:

- `drc` at both tops and `frozen` at the ECO top, the tool items above.
- Hold at FF is the repair margins (5 ps in the partitions, 10 ps at the
  top, derived in the specification). The ECO detector's +5.7 ps is on a
  new scan link between two new registers, and flat hold at FF is +6.6 ps.
- The top's ports can't drop a detector cycle, so the rules for one
  (design review items E1 and E2) are simulated on the detector alone
  (`make detector-sim`), which came after the release 1.2 run
  (`runs/detector-sim.rst`). Two things at the detector's ports are not
  specified and not checked: a transfer or metric in the first cycle after
  its reset, and the subchannel bits that frames before the first
  configuration leave.
- The flow's release stages read the kit's clock-gate Liberty as it is, so
  in `shift` their timing leaves registers behind clock gates untimed. The
  ECO's repair, sign-off and the hand-off read-back time them.
- The top's clock report is release 1.1's; the detector's registers arrive
  1.4 ps later inside the partition after the ECO.
- The clock trees were not shortened, and about 294 hold buffers fix paths
  that the routed design no longer needs them for (`runs/hold-recovery.rst`).
- The SRAM figures rest on the kit's abstract, typical-only SRAM views
  (derated by 10%), so they are estimates.

Figures come from the release 1.2 run unless the run column names another
record in `runs/`. RTL freeze is declared at commit 8379c36: `TAPS` = 12,
21,925 cells per channelizer, 8,925 in the detector and 2,343 of the top's
own, 98,968 in all. The outlines that the utilization targets give are
65.34 x 164.16 um for the channelizer and 113.67 x 23.76 um for the
detector, and the die is 371.09 x 231.12 um (85,767 um2, 1.61 : 1). After
the freeze an RTL change needs a reason from a report, a review or a
failing test; the ECO's came from the two changes to the CCA word.

## Release 1.2

![detector ECO](doc/images/detector_eco.png)

The ECO'd detector, its 90 new cells in red and its 5 hold buffers in blue.

- Two changes to the CCA word: a subchannel reports `pd` busy when its
  packet-detect condition holds in the frame or held in the one before,
  except in the first frame of a new configuration, and bit 32 + p reads 0
  for the primary p. The change was reviewed from the specification alone
  (`doc/design_review.rst`, E1 to E6).
- The RTL, model and test changes are patches in `eco/`, which make applies
  to a copy under `build/eco`; the cases are generated again from the
  patched model, and two faults that undo each change fail the bench.
- The layout ECO (`flow/functional_eco.tcl`, run by `eco/eco.mk`) adds 24
  registers and 66 gates to release 1.1's routed detector by query, with
  the patched netlist's register names, places them among locked standing
  cells, adds six registers to each scan chain, and routes only the nets
  that changed. Repair then times every mode at SS and FF, the registers
  behind clock gates in `shift` too, and added 5 hold buffers.
- The top's own database is unchanged; its GDS is merged again, and its
  Liberty for the hand-off is written on the detector's new views.
- The hand-off carries sign-off's parasitics per corner, which it timed.

Setup hardly moved (+58.2 to +58.6 ps at SS), hold at FF in the detector
went from +7.6 to +5.7 ps, its cells from 10,281 to 10,376 and its power from
2.265 to 2.283 mW. `runs/release-1.2.rst` compares every figure with
release 1.1, and `runs/functional-eco.rst` records the ECO.

A fresh clone has no tags, so each release is named by its commit; the tags
`v1.0`, `v1.1` and `v1.2` mark the same commits where they exist. Each
release rebuilds from a clone of its commit with an empty build folder:

| release | commit (tag) | built from | record |
|---|---|---|---|
| 1.2 | the commit that adds `runs/release-1.2.rst` (`v1.2`) | 4adf087 | `runs/release-1.2.rst` |
| 1.1 | abd3125 (`v1.1`) | 8b6c318 | `runs/release-1.1.rst` |
| 1.0 | 72e00eb (`v1.0`) | 1d800e5 | `runs/release-1.0.rst` |

    make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
    make handoff THREADS=8

At release 1.2 `make signoff` rebuilds release 1.1's databases, the ECO,
and runs all five sign-off configurations and the own checks on both
designs. The layout stages keep their thread count in their hashes, so a
rebuild at 8 threads repeats the releases' layouts.

## Release 1.1

Release 1.1 recovered the area and power that hold repair spent in
release 1.0, at their causes in the clock trees and the constraints
(`runs/hold-buffers.rst`, `runs/hold-recovery.rst`):

- Each SRAM's clock buffer moves up the tree so that its clock pins arrive
  ahead of its registers (the channelizer's SRAM inputs took 1,797 hold
  buffers in release 1.0).
- Delay buffers ahead of the `pclk` tree balance it to `clk` for the
  `shift` mode, where one tester clock drives both in phase.
- Partition ports hold a 15 ps hold budget, so that a crossing between
  levels is repaired once, at the top.
- Hold repair uses a margin of 5 ps in the partitions and 10 ps at the top,
  where release 1.0 used 15 ps everywhere.
- The specification states insertion, skew, SRAM-lead and test-clock
  targets (`make clock-targets`) and derives the budget and the margins.
- `make handoff` writes each level's constraints as the timer resolved them
  and reads each back without the sign-off command (`runs/handoff.rst`).
- `make clock-report`, `make power-split` and `make hold-buffers` report
  the clock trees, the power by kind of cell and the hold buffers by class.

| level | hold buffers, 1.0 -> 1.1 (target) | cell area (um2) | power without SRAMs at TT (mW) |
|---|---|---|---|
| channelizer | 2,406 -> 601, -75% (1,443) | 3,830.2 -> 3,677.4 | 10.458 -> 10.166 |
| detector | 1,498 -> 501, -67% (898) | 1,801.8 -> 1,717.0 | 2.349 -> 2.265 |
| cca_top | 2,209 -> 1,174, -47% (1,325) | 804.9 -> 714.4 | 1.762 -> 1.883 (own cells) |

The design's cells fell from 120,298 to 110,719. The top's own power rose:
its tree builder chose larger leaf buffers, and its remaining hold buffers
sit on the chain inputs, which change with every sample.
`runs/release-1.1.rst` compares every figure of the two releases and lists
what release 1.1 left open, the router's hand-off SPEF among it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, BIST map, pictures |
| `model/` | bit-exact reference model in Python and the coefficient generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/` | top-level and detector testbenches, their cases and generators, own simulations |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages (OpenROAD Tcl) |
| `checks/` | CI steps, the floorplan and scan check, the hand-off check |
| `signoff/` | sign-off configurations; the limits files are the specification's |
| `eco/` | the functional ECO's patches, faults and make include |
| `runs/` | run table and records |
| `tools/` | tool commands, the synthesis script and tool versions; see `tools/README.rst` |
## Building and testing

The flow needs the tools listed in `tools/README.rst`, OpenROAD, KLayout,
the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the model tests, the detector's own simulation and its fault runs,
the functional sign-off checks (lock, design, bench, mutants) at every level, the ECO's patches with the patched model's
tests and the ECO detector's lock, design and bench, the channelizer's flow through placement
with its checks, the floorplan and scan check, the equivalence proof of the
placed channelizer and the early sign-off of every level, and ends with a
count of passed and failed steps. At the release 1.2 commit (a8e9510) it
passed 11 of 11 steps in 614 s in a fresh clone with an empty `HOME`,
through `.ci/run`, the ECO's step in 389 s beside the others; at release
1.1 (abd3125) 10 steps had taken 681 s; with the bench of the mutants run it had taken 1,053 s
at a25f2ed on an earlier machine (`runs/mutants.rst`, `runs/ci-lanes.rst`).

Other targets: `make place` (every level through placement), `make
scan-shift` and `make reset-x` (the scan-shift and four-state reset
simulations), `make detector-sim` and `make detector-sim-fault` (the
detector alone at its ports, and the same run with each class of
expectation made wrong, which must fail), `make floorplan-check`, `make signoff` (every level from a
clean checkout to GDS, the whole sign-off runs, flat timing, the targets,
the clock targets, the spare cells, the simulations, the SRAM marker check
and the power split), `make handoff` (the top's GDS, the partitions' LEF and Liberty,
netlists, parasitics, constraints, the resolved constraints and documents
in `build/handoff`, checked and listed in its `manifest.txt`; see
`runs/handoff.rst`), `make clock-report` and `make clock-targets` (each
routed level's clock tree, insertion delay and skew), `make power-split`
(each level's sign-off power by kind of cell, after `make signoff`),
`make hold-buffers` (the hold buffers by the class of path that they fix)
and `make spares` (each routed level's spare cells by kind and their reach,
`SPARE_LEVELS` to choose the levels; `make spares-fault` shows it failing).
The ECO has `make eco-copy` (the patched sources and cases in `build/eco`),
`make eco-layout` (the ECO'd detector, its views and GDS, and the top's GDS),
`make eco-own-checks`, `make eco-top-frozen` and `make eco-signoff`, which
`make signoff` includes.
