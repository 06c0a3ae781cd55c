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

The top of the release run as routed on the views of its routed
partitions: four channelizers in a row along the south edge under their
chain pins, the detector in the north band with the metric buses entering
its south edge, and the PLL keep-out on the east edge, which only the M8
and M9 supply straps cross.

## Status

Work towards release 1.1 has started and is not signed off. The flow now
clocks each SRAM ahead of its registers, balances pclk to clk for the
shift mode, holds partition ports to a 15 ps hold budget and derives each
level's hold margin. On the flow's own figures this cuts the hold buffers
from 2,406, 1,498 and 2,209 to 601, 501 and 1,174
(`runs/hold-recovery.rst`, layouts built from the scripts of a8649e1), but
no sign-off has run on those layouts, so every verdict and figure below is
still release 1.0's. `make handoff-constraints` now writes the constraints
as the timer resolved them and reads them back without the sign-off
command, equal to sign-off's timing on the release 1.0 layouts
(`runs/handoff.rst`, 0086e03). The release 1.1 run and its tag are open.

The layouts and most figures are those of **release 1.0**, from one `make
signoff` of a fresh clone of 1d800e5 (`runs/release-1.0.rst`). After the
release the testbench gained cases for the mutants that had survived it
(`runs/mutants.rst`). The whole sign-off of every level ran again at
a7ed1d4 on the same layouts with the new bench, and repeated the release's
verdicts and figures. The RTL, constraints and flow are those of the release.

The design is **not signed off**. Both partitions end `SIGNOFF PASS`
(channelizer 29 checks, detector 27). The top ends `SIGNOFF OPEN`:
28 checks pass, and `drc` is open on one tool item, listed in
`signoff/pending`. The kit ships its SRAMs without layout. Sign-off takes a
level's own black-box SRAMs as their LEF pins, but not the SRAMs inside a
partition's GDS at the top, so the top's DRC counts 5,213 M4 pads of the
supply vias onto their pins (rule M4.W.3), all inside the 24 SRAM outlines,
which `make sram-markers` checks. Drawing the LEF's pin shapes in the SRAM
cells was tried and breaks M4.S.2 at the pin edges (`runs/sram-pins.rst`).
A second try with sign-off 1.6d read the same 5,213 markers.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.0625 GHz (941 ps), SS, 5% OCV | sign-off setup WNS: channelizer +47.3 ps, detector +39.6 ps, top +155.5 ps; flat `func` and `bist` SS +29.1 ps, `shift` SS +500.8 ps | release-1.0 |
| hold at FF (and SS) | sign-off hold WNS: channelizer +14.3 ps, detector +14.6 ps, top +14.6 ps; flat +8.5 ps at FF in `func` and `bist`, +7.7 ps in `shift` | release-1.0 |
| utilization at RTL freeze: channelizer 53%, detector 58% | 53.2%, 58.6% on the floorplan | release-1.0 |
| die area at the freeze outlines | channelizer 10,726.2 um2 (at most 10,727), detector 2,700.8 um2 (2,701), top 85,765.9 um2 (85,767) | release-1.0 |
| SLVT at most 28% of cells | 19.1% of the 120,298 cells of the routed design | release-1.0 |
| about 128,000 cells | 98,939 synthesized at `TAPS` = 12 (4 x 21,919, 8,925 and 2,338), the nearest legal size; the planned size is corrected to it | first-synthesis; release-1.0 |
| latency at most 160 cycles | 142 worst over the bench runs, 132 in the workload | release-1.0 |
| one sample in three cycles | 3.00 measured | release-1.0 |
| BIST of 24 macros under 50,000 cycles | 2,646 cycles, per-macro status over APB | release-1.0 |
| 50 ps setup slack at every SRAM pin, BIST in place | worst +274.0 ps over 1,536 input pins, +525.5 ps over 1,264 outputs, `func` SS, flat | release-1.0 |
| metric path in one cycle | 340 paths register to register, worst slack +463.5 ps | release-1.0 |
| port registers of a clock within 30 ps | `clk` 22.8 ps, `pclk` 7.3 ps (flat, SS) | release-1.0 |
| scan chains of at most 1,000 flops, within 10% | channelizer 8 x 459-488, detector 4 x 533-573, top 3 x 287-297; all 39 chains shift end to end on the routed netlists | release-1.0 |
| every flop known after reset | 18,363 of 18,363 flop bits known, no control output unknown | release-1.0 |
| static IR drop 0.5% per partition, 2.0% at the top | channelizer 0.39% (VDD) and 0.39% (VSS), detector 0.11% and 0.10%, top 0.92% (VDD) and 1.48% (VSS) with the partitions loaded at their own runs' power | release-1.0 |
| coverage 90% of lines and branches | 98.6% of lines, 96.3% of branches (top bench over all modules) | mutants |
| mutants caught, 85% of 30 over all modules and 70% of 20 in control logic | channelizer 28 of 30 and 16 of 20, detector 29 of 30 and 18 of 20, top 29 of 30 and 16 of 20; the 14 survivors left change no output or register that the specification defines | mutants |
| power | channelizer 42.15 mW, detector 2.35 mW, top 172.7 mW in all with the partitions, on the workload at TT | release-1.0 |

Open and thin points:

- `drc` at the top, the tool item above.
- Flat hold at FF is +8.5 ps (`func`, `bist`) and +7.7 ps (`shift`), on the
  top's `cca_word` outputs, whose budget refers to a channelizer's clock
  leaf. The top's own sign-off reads +14.6 ps at its worst.
- The detector's setup margin fell from +54.4 ps to +39.6 ps with the scan
  chains in leaf order, on a different functional path.
- The SRAM figures rest on the kit's abstract, typical-only SRAM views
  (derated by 10%), so they are estimates.
- The hand-off constraints take the port budgets from sign-off's helper
  for the tree's mean arrival, so they need the `signoff` command to load
  (`runs/handoff.rst`).

Figures come from the release run unless the run column names another
record in `runs/`; the whole runs at a7ed1d4 gave the same figures. RTL freeze is declared at commit 8379c36: `TAPS` = 12,
21,925 cells per channelizer, 8,925 in the detector and 2,343 of the top's
own, 98,968 in all. The outlines that the utilization targets give are
65.34 x 164.16 um for the channelizer and 113.67 x 23.76 um for the
detector, and the die is 371.09 x 231.12 um (85,767 um2, 1.61 : 1). After
the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Release 1.0

The release holds the RTL and testbench, the constraints of every level and
mode, the flow from synthesis through scan, floorplan, power grid,
placement, clock tree, routing and the ECO stage to GDS, the sign-off
configurations, and the documents: the specification, the interface, the
integration notes and the BIST map. `make handoff` builds the views that
chip integration takes (`runs/handoff.rst`). Open at the release are the
items above.

To rebuild this commit, or the release at the tag `v1.0`, clone it with an
empty build folder and run

    make signoff THREADS=8
    make handoff THREADS=8

The layout stages keep their thread count in their hashes, so a rebuild at
8 threads repeats the release's layouts.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, BIST map, pictures |
| `model/` | bit-exact reference model in Python and the coefficient generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/` | top-level testbench, its cases and their generator, own simulations |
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

It runs the model tests, the functional sign-off checks (lock, design,
bench, mutants) at every level, the channelizer's flow through placement
with its checks, the floorplan and scan check, the equivalence proof of the
placed channelizer and the early sign-off of every level, and ends with a
count of passed and failed steps. With the bench of the mutants run it
passed 10 of 10 steps in 1,053 s in a fresh clone of a25f2ed, against 529 s
at the release (`runs/mutants.rst`, `runs/ci-lanes.rst`).

Other targets: `make place` (every level through placement), `make
scan-shift` and `make reset-x` (the scan-shift and four-state reset
simulations), `make floorplan-check`, `make signoff` (every level from a
clean checkout to GDS, the whole sign-off runs, flat timing, the targets,
the simulations and the SRAM marker check) and `make handoff` (the top's
GDS, the partitions' LEF and Liberty, netlists, parasitics, constraints and
documents in `build/handoff`, checked and listed in its `manifest.txt`; see
`runs/handoff.rst`).
