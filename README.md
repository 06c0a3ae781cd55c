# macquarie-cca

Clear-channel assessment engine for the 6 GHz radio of a Wi-Fi 7 access
point. Four receive chains of 10-bit complex samples at 320 Msps are split by
a 16-branch polyphase filter bank and a 16-point FFT into sixteen 20 MHz
subchannels. Per subchannel, a short-training-field correlator (lag 16,
window 32) and a 4 us energy integrator feed a detector, which reports a
52-bit CCA word (packet-detect and energy-detect busy, the puncturing bitmap
and primary 20/40/80/160 busy) once per FFT frame. Releases 2.0 to 2.2 run at
1.2 GHz (833 ps) in ASAP7, with an APB register file on a 100 MHz clock,
memory BIST on all 24 SRAMs and full scan. Releases 1.0 to 1.4 are the
1.0625 GHz grade of the same block. It has two hardened partitions,
`channelizer` (four instances) and `detector`, under the top `cca_top`.

![cca_top routed](doc/images/cca_top_routed.png)

The top as routed in the release 2.2 run: four channelizers in a row along
the south edge under their chain pins, the detector in the north band with
the metric buses entering its south edge, and the PLL keep-out on the east
edge, which only the M8 and M9 supply straps cross.

## Status

The layouts and figures are those of **release 2.2**, from one `make
signoff` of a fresh clone of 03deacf and `make handoff` of the same clone
(`runs/release-2.2.rst`). Release 2.2 changes the top alone. Every enabled
chain becomes a member of the input aligner after four cycles of pause, so
chains that start together are paired from their first samples whatever
their skew up to two cycles, and `ID` reads 0xCCA70004. The top's
registers have a clock tree of their own and the partitions' clock pins a
buffered net from the port, which meets the top's skew target. The
partitions are release 2.0's, and the top is laid out again.

The design is **not signed off**. The channelizer and the detector end
`SIGNOFF PASS` (28 and 27 checks; `lock` had nothing to compare in the
clone, and `signoff lock` passes in the tree). The top ends `SIGNOFF
OPEN`: 28 checks pass, and `drc` is open on its tool row in
`signoff/pending`. The kit ships its SRAMs without layout; sign-off takes
a level's own black-box SRAMs as their LEF pins, but not the SRAMs inside
a partition's GDS at the top, so the top's DRC counts 5,213 M4 pads of the
supply vias onto their pins (rule M4.W.3), all inside the 24 SRAM
outlines, which `make sram-markers` checks. Drawing the LEF's pin shapes
in the SRAM cells breaks M4.S.2 at the pin edges (`runs/sram-pins.rst`).
Every own check passes, the clock targets included.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz (833 ps), SS, 5% OCV | sign-off setup WNS: channelizer +48.2 ps, detector +29.9 ps, top +153.9 ps; flat `func` and `bist` SS +30.0 ps, `shift` SS +335.7 ps | release-2.2 |
| hold at SS and FF | sign-off hold WNS at FF: channelizer +5.3 ps, detector +5.5 ps, top +11.2 ps (at SS +19.1, +17.5, +32.5 ps), every mode; flat +5.2 ps at FF and +21.8 ps at SS in every mode | release-2.2 |
| flow's hold repair margins at FF on sign-off's parasitics: 5 ps in the partitions, 10 ps at the top | +5.3, +5.5 and +11.2 ps | release-2.2 |
| insertion delay and skew at SS | channelizer 249.4 ps, skew 15.9 ps; detector 187.8 ps, 18.3 ps; top `clk` registers 413.0 ps, skew 22.4 ps; partition registers through the top 405.1 to 431.2 ps; SRAM clock pins 50.5 to 56.3 ps ahead of their registers; `pclk` 16.3 ps ahead of `clk`, skew 7.3 ps (14 of 14 targets met) | release-2.2 |
| utilization at RTL freeze: channelizer 53%, detector 58% | 54.4%, 59.1% on the floorplan, in the fixed outlines | release-2.0 |
| die area at the freeze outlines | channelizer 10,726.2 um2 (at most 10,727), detector 2,700.8 um2 (2,701), top 85,765.9 um2 (85,767) | release-2.0 |
| SLVT at most 28% of cells | 21.1% of the 111,815 cells of the routed design (channelizer 23.2%, detector 10.3%, top 4.2%) | release-2.2 |
| about 128,000 cells | 101,097 synthesized at `TAPS` = 12 (4 x 22,481, 8,877 and 2,296), the nearest legal size; the planned size is corrected to it | first-synthesis; release-2.0 |
| latency at most 160 cycles | 154 cycles with the 320 Msps case paced at 1.2 GHz, 156 with two cycles of chain skew; 142 worst over the bench runs, 132 in the workload | release-2.2 |
| one sample in three cycles | 3.00 measured | release-2.0 |
| BIST of 24 macros under 50,000 cycles | 2,665 cycles, per-macro status over APB | release-2.0 |
| 50 ps setup slack at every SRAM pin, BIST in place | worst +270.5 ps over 1,536 input pins, +510.0 ps over 1,264 outputs, `func` SS, flat | release-2.0 |
| metric path in one cycle | 340 paths register to register, worst slack +368.1 ps | release-2.0 |
| port registers of a clock within 30 ps | `clk` 11.2 ps, `pclk` 6.5 ps (flat, SS) | release-2.0 |
| scan chains of at most 1,000 flops, within 10% | channelizer 8 x 475-512, detector 4 x 542-567, top 3 x 286-306, spare flops on no chain; all 39 chains shift end to end on the routed netlists | release-2.2 |
| every flop known after reset | 18,944 of 18,944 flop bits known, no control output unknown | release-2.2 |
| static IR drop 0.5% per partition, 2.0% at the top | channelizer 0.41%, detector 0.18%, top 1.66% with the partitions loaded at their own runs' power (worst rail) | release-2.2 |
| coverage 90% of lines and branches | 98.6% of lines, 96.5% of branches (top bench over all modules); the detector's benches 100.0% and 97.5% | release-2.2; release-2.0 |
| mutants caught, 85% of 30 over all modules and 70% of 20 in control logic | channelizer 27 of 30 and 16 of 20, detector 30 of 30 and 20 of 20 (top bench and detector simulation), top 28 of 30 and 14 of 20; the top's survivor in the aligner's joining term is caught by `make aligner-sim-fault` | release-2.2 |
| spare cells, about 1% of each level's cells | channelizer 240 (24 clusters), detector 100 (10), top 60 (6), all free; every point within 26, 22 and 150 um of a spare of each kind, the targets (2.0's reach: 24.4, 19.7 and 138.4 um) | release-2.2; release-2.0 |
| power | channelizer 47.67 mW, detector 2.56 mW, top 195.2 mW in all with the partitions, on the workload at TT | release-2.2 |

Open and thin points:

- `drc` at the top, the tool item above.
- A chain whose mask bit is set while traffic runs is taken to be within
  one cycle of its set: two cycles behind it joins one set late, and two
  cycles ahead at a spacing of three it joins one set early, which the
  interface specification states. An enabled chain that doesn't send
  holds every set back after a pause and sets the alignment error.
- CI passed 15 of 15 steps at d332db0 in 3,722 s beside the first release
  run, far past the 20-minute aim; the channelizer's functional checks took
  3,716 s there. It was not timed alone at release 2.2.
- `make hold-buffers` on release 2.2's levels: the top has 807 hold
  buffers (release 2.0: 700), and every class of them holds endpoints that
  fall below the 10 ps margin without them on placement parasitics (279 on
  the crossings, which bind in `shift`, 377 on inputs, 127 at the
  partitions' ports, 24 on scan and gated paths). The partitions' 133 and
  764 are release 2.0's.
- Flat timing takes the top's port budgets from sign-off's resolved
  constraints. With the top's SDC resolved on the flat design, the report
  outputs fail hold at FF by 15.7 ps (21.6 ps in `shift`), because the
  reference register then lies in a channelizer. A chip that times the
  block flat must load the resolved constraints (`doc/integration.rst`).
- The report pins lie 56.6 um further east than in release 1.4, still over
  the detector on the north edge, where the pin placer put them.
- Sign-off's mutants keep three survivors in the changed RTL: two that
  change no rounded bit (`make products-equivalent` proves it) and the
  rotator's result gate held open, which the products bench catches
  (`make products-sim-fault`) but sign-off's mutants, which run the top
  bench alone, do not. The detector's ed-bit survivor is release 1.4's.
- The detector's placed utilization is 66.0% (sign-off), with its 764 hold
  buffers in the freeze outline.
- The SRAM figures rest on the kit's abstract, typical-only SRAM views
  (derated by 10%), so they are estimates.

Figures come from the release 2.2 run where the run column says so, and
otherwise from the release 2.0 run, whose partitions release 2.2 keeps
unchanged; the top's SLVT share and scan chains were not counted again. RTL freeze is declared at commit 8379c36, and the
outlines that the utilization targets then gave, 65.34 x 164.16 um for the
channelizer and 113.67 x 23.76 um for the detector, are fixed from release
2.0 on; the die is 371.09 x 231.12 um (85,767 um2, 1.61 : 1). The RTL has
changed five times since, for the functional change of release 1.2,
release 1.4's, release 2.0's, release 2.1's and release 2.2's, each with
its review (specification,
section "RTL change after the freeze").

## Releases

| release | clock | commit (tag) | built from | record |
|---|---|---|---|---|
| 2.2 | 1.2 GHz | the commit that adds `runs/release-2.2.rst` | 03deacf | `runs/release-2.2.rst` |
| 2.1 | 1.2 GHz | the commit that adds `runs/release-2.1.rst` | f12d3fd | `runs/release-2.1.rst` |
| 2.0 | 1.2 GHz | the commit that adds `runs/release-2.0.rst` (`v2.0`) | 5520b39 | `runs/release-2.0.rst` |
| 1.4 | 1.0625 GHz | e037dce (`v1.4`) | 8d5c55c | `runs/release-1.4.rst` |
| 1.3 | 1.0625 GHz | 77da6d8 (`v1.3`) | a39d270 | `runs/release-1.3.rst` |
| 1.2 | 1.0625 GHz | a8e9510 (`v1.2`) | 4adf087 | `runs/release-1.2.rst` |
| 1.1 | 1.0625 GHz | abd3125 (`v1.1`) | 8b6c318 | `runs/release-1.1.rst` |
| 1.0 | 1.0625 GHz | 72e00eb (`v1.0`) | 1d800e5 | `runs/release-1.0.rst` |

A fresh clone has no tags, so each release is named by its commit; the tags
mark the same commits where they exist. Each release rebuilds from a clone
checked out at its commit, with an empty build folder:

    git clone ... cca && cd cca && git checkout COMMIT
    make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
    make handoff THREADS=8        # releases 1.0 to 1.3 and 2.0 to 2.2
    make eco-handoff THREADS=8    # release 1.4

Releases 1.0 to 1.4 rebuild with their own sources: at release 1.2, `make
signoff` rebuilds release 1.1's databases and lays out the ECO from the
patches in `eco/`, and at release 1.4 it builds release 1.3's levels from
release 1.3's RTL and makes the metal-only change on them. Main's build
and CI use neither flow. Their scripts and patches stay in
`eco/release-1.2/` and `eco/release-1.4/`, under the paths that they had
in the tree, and run only at the commits that built those releases: 4adf087
for release 1.2's functional ECO and 8d5c55c for release 1.4's metal-only
change. The layout stages keep their thread count in their
hashes, so a rebuild at 8 threads repeats a release's layouts.

Release 2.0 against 1.4 (`runs/release-2.0.rst`): setup at SS within
1.4 ps in the channelizer and 12.3 ps lower in the detector at a period
108 ps shorter; the top's setup 110 ps lower and its `shift` setup 166 ps
higher; the top's hold at FF from +9.3 to +12.2 ps; SLVT from 23.8% to
21.0%; power 14% higher with the clock; a design review of the RTL change
(rows G1 to G6).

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
| `runs/` | run table and records |
| `tools/` | tool commands, the synthesis script and tool versions; see `tools/README.rst` |
## Building and testing

The flow needs the tools listed in `tools/README.rst`, OpenROAD, KLayout,
the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the model tests, the detector's own simulation and its fault runs,
the 1.2 GHz latency runs, the rotator and twiddle products bench with its
mutants and the rounding proof, the aligner's unit bench and the
BIST-beside-traffic test with their mutants, the functional sign-off checks (lock,
design, bench, mutants) at every level, the channelizer's flow through
placement with its checks, the floorplan and scan check, the equivalence
proof of the placed channelizer and the early sign-off of every level, and
ends with a count of passed and failed steps. At d332db0, whose
functional steps equal release 2.2's but for the shift stretch of the
`pause_start` test, it passed 15 of 15 steps in 3,722 s beside the first
release run of 2.2, far past the aim, the channelizer's functional checks
taking 3,716 s; it was not timed alone. At the release 2.1 build
commit (f12d3fd), before the aligner step joined, it passed 14 of 14 steps
in 1,772 s beside the release run, past the aim, the top's and the
channelizer's functional checks taking 1,758 and 1,770 s. At the release 2.0 build commit
(5520b39) it passed 14 of 14 steps in 1,103 s in a fresh clone with an
empty `HOME`, through `.ci/run`, beside the release run, within the
20-minute aim; the channelizer's functional checks with their mutants took
the longest at 1,100 s. At the release 2.0 record commit (3f5b6d7), whose
products step proves the rounding with the equivalence checker, it passed
14 of 14 in 1,139 s, 61 s inside the aim, and the channelizer's functional
checks took 1,137 s. At the release 1.4 build commit (8d5c55c) it had taken
1,012 s (`runs/ci-lanes.rst`).

Other targets: `make place` (every level through placement), `make
scan-shift` and `make reset-x` (the scan-shift and four-state reset
simulations), `make detector-sim` and `make detector-sim-fault` (the
detector alone at its ports, and the same run with each class of
expectation made wrong, which must fail), `make latency-1200` and `make
latency-1200-fault` (the top bench's 320 Msps case paced at 1.2 GHz
against the 160-cycle bound, and against 150, which must fail), `make
products-sim`, `make products-sim-fault` and `make products-equivalent`
(the rotator and twiddle alone, the mutants that it must catch, and the
proof that sign-off's two survivors in the split sums change no rounded
bit), `make floorplan-check`, `make signoff` (every level from a clean
checkout to GDS, the whole sign-off runs, then the scan-shift and reset
simulations, flat timing, the targets, the clock targets, the spare cells,
the latency runs, the SRAM marker check and the power split), `make
handoff` (the top's GDS, every level's LEF and Liberty, netlists,
parasitics, constraints, the resolved constraints and documents in
`build/handoff`, checked and listed in its `manifest.txt`; see
`runs/handoff.rst`), `make images` and `make doc/images/LEVEL_routed.png`
(the pictures), `make clock-report` and `make clock-targets` (each routed
level's clock tree, insertion delay and skew), `make power-split` (each
level's sign-off power by kind of cell, after `make signoff`), `make
hold-buffers` (the hold buffers by the class of path that they fix) and
`make spares` (each routed level's spare cells by kind and their reach,
`SPARE_LEVELS` to choose the levels; `make spares-fault` shows it failing,
and `make spares-one-cluster` measures the reach with one cluster taken
out).
