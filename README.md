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

The top as routed in the release 1.4 run: four channelizers in a row along
the south edge under their chain pins, the detector in the north band with
the metric buses entering its south edge, and the PLL keep-out on the east
edge, which only the M8 and M9 supply straps cross.

## Status

The layouts and figures are those of **release 1.4**, from one `make
signoff` of a fresh clone of 8d5c55c and `make eco-handoff` of the same
clone brought to 660196a, whose change after 8d5c55c is in the hand-off's
read-back alone (`runs/release-1.4.rst`). Release 1.4 is a metal-only ECO
on release 1.3's routed detector and top, which `make signoff` rebuilds
first from release 1.3's RTL: at the detector's ports, frames before the
first configuration after a core reset now leave every subchannel's state
at its reset values, and `ID` reads 0xCCA70002 (interface specification,
sections "Detector" and "Register file"). One spare cell in the detector
and three at the top carry the change, no cell moved, and 5 and 8 nets were
routed again (`runs/metal-eco.rst`, pictures in `doc/images/*_eco.png`).

The design is **not signed off**. The channelizer ends `SIGNOFF PASS` (29
checks), and the changed detector `SIGNOFF PASS` (29 checks, its
`[frozen]` table against release 1.3's routed DEF and all three faults
caught). The changed top ends `SIGNOFF OPEN`: 30 checks pass, `frozen`
among them, and `drc` is open on its tool row in `signoff/pending`. The kit
ships its SRAMs without layout; sign-off takes a level's own black-box SRAMs
as their LEF pins, but not the SRAMs inside a partition's GDS at the top,
so the top's DRC counts 5,297 M4 pads of the supply vias onto their pins
(rule M4.W.3), all inside the 24 SRAM outlines, which `make sram-markers`
checks. Drawing the LEF's pin shapes in the SRAM cells breaks M4.S.2 at
the pin edges (`runs/sram-pins.rst`).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.0625 GHz (941 ps), SS, 5% OCV | sign-off setup WNS: channelizer +46.8 ps, detector +42.2 ps, top +191.4 ps; flat `func` and `bist` SS +42.1 ps, `shift` SS +267.2 ps | release-1.4 |
| hold at SS and FF | sign-off hold WNS at FF: channelizer +5.0 ps, detector +5.6 ps, top +9.3 ps (at SS +19.7, +6.9, +30.4 ps), every mode; flat +1.8 ps at FF and +19.7 ps at SS in every mode | release-1.4 |
| metal-only change: no cell added, removed, resized or moved | 0 in the detector and at the top; 5 and 8 nets routed again (goals 10 and 16); 1 and 3 spares taken (goals 5 and 7) | release-1.4; metal-eco |
| spare reach after a change, one cluster used: 33 um detector, 242 um top | 23.6 um and 236.0 um; the channelizer's 24.4 um against 26 um | release-1.4; metal-eco |
| insertion delay and skew at SS | channelizer 246.3 ps, skew 20.8 ps; detector 180.4 ps, 21.4 ps; top `clk` registers 419.2 ps, 33.4 ps; partition registers through the top 423.2 to 430.8 ps; SRAM clock pins 57.9 to 98.9 ps ahead of their registers; `pclk` 11.2 ps after `clk`, skew 26.4 ps (all 14 targets met) | release-1.4 |
| utilization at RTL freeze: channelizer 53%, detector 58% | 53.2%, 59.1% on the floorplan, at the freeze outlines | release-1.4 |
| die area at the freeze outlines | channelizer 10,726.2 um2 (at most 10,727), detector 2,700.8 um2 (2,701), top 85,765.9 um2 (85,767) | release-1.4 |
| SLVT at most 28% of cells | 23.8% of the 108,502 function cells of the routed design (channelizer 26.2%) | release-1.4 |
| about 128,000 cells | 98,940 synthesized at `TAPS` = 12 (4 x 21,919, 8,926 and 2,338), the nearest legal size; the planned size is corrected to it | first-synthesis; release-1.3 |
| latency at most 160 cycles | 142 worst over the bench runs, 132 in the workload | release-1.4 |
| one sample in three cycles | 3.00 measured | release-1.4 |
| BIST of 24 macros under 50,000 cycles | 2,646 cycles, per-macro status over APB | release-1.4 |
| 50 ps setup slack at every SRAM pin, BIST in place | worst +378.2 ps over 1,536 input pins, +631.7 ps over 1,264 outputs, `func` SS, flat | release-1.4 |
| metric path in one cycle | 340 paths register to register, worst slack +498.2 ps | release-1.4 |
| port registers of a clock within 30 ps | `clk` 7.2 ps, `pclk` 20.7 ps (flat, SS) | release-1.4 |
| scan chains of at most 1,000 flops, within 10% | channelizer 8 x 459-488, detector 4 x 538-566, top 3 x 289-294, spare flops on no chain; all 39 chains shift end to end on the routed netlists | release-1.4 |
| every flop known after reset | 18,387 of 18,387 flop bits known, no control output unknown | release-1.4 |
| static IR drop 0.5% per partition, 2.0% at the top | channelizer 0.36%, detector 0.16%, top 1.46% with the partitions loaded at their own runs' power | release-1.4 |
| coverage 90% of lines and branches | 98.6% of lines, 96.4% of branches (top bench over all modules); the detector's benches 100.0% and 97.5% | release-1.4 |
| mutants caught, 85% of 30 over all modules and 70% of 20 in control logic | channelizer 28 of 30 and 16 of 20, detector 30 of 30 and 20 of 20 (top bench and detector simulation), top 29 of 30 and 16 of 20 | release-1.4 |
| spare cells, about 1% of each level's cells | channelizer 240 (24 clusters), detector 100 (10), top 60 (6), 1,120 cells and 151.7 um2 counted apart from the function's 108,502; 1,116 free | release-1.4; spare-cells |
| power | channelizer 41.78 mW, detector 2.24 mW, top 171.2 mW in all with the partitions, on the workload at TT; without the SRAMs 44.47 mW over the design | release-1.4 |

Open and thin points:

- `drc` at the top, the tool item above.
- Hold at FF is the repair margins (5 ps in the partitions, 10 ps at the
  top, derived in the specification), met on the router's extraction. On
  sign-off's, the top reads 9.3 ps in `func` and 9.0 ps in `shift`, and flat
  hold at FF is +1.8 ps, on the top's report outputs.
- The base levels' stages, and the routed timing stage that the changed
  levels share with them, still extract with the router, which reads about
  a tenth more wire capacitance than sign-off (`runs/flow-signoff-gap.rst`),
  so the partitions' Liberty views and the flow's routed reports read it.
  The change itself, the flat timing and the hand-off read sign-off's.
- The top's change takes its spares from the north-east cluster, about
  145 um from the read data, which costs the read path 197 ps of its
  `shift` setup at SS (+317.7 ps left); the nearest cluster lies on the
  core clock's trunk. The top's spares reach 236 um at most now, and 1% of
  its own cells gives only six clusters (design review S8).
- The ECO stage checks neither slew nor capacitance; sign-off's
  `electrical` judged them.
- The detector's placed utilization is 64.1% (sign-off), because the
  functional change of release 1.2 added its logic inside the freeze
  outline.
- The top's clock tree follows its placement by some tens of picoseconds
  from one layout to the next (`runs/top-clock-tree.rst`); release 1.4
  keeps release 1.3's, which meets the insertion targets with 19 to 31 ps to
  spare.
- Sign-off's mutants at the top use the top bench alone, so the top's
  survivor in the state registers' ed bit, which the detector simulation's
  `reset_kept` catches, still counts as a survivor there.
- The SRAM figures rest on the kit's abstract, typical-only SRAM views
  (derated by 10%), so they are estimates.

Figures come from the release 1.4 run unless the run column names another
record in `runs/`. RTL freeze is declared at commit 8379c36, and the
outlines that the utilization targets then gave are 65.34 x 164.16 um for
the channelizer and 113.67 x 23.76 um for the detector; the die is 371.09 x
231.12 um (85,767 um2, 1.61 : 1). The RTL has changed twice since, for the
functional change of release 1.2 and for release 1.4's, each with its
review (specification, section "RTL change after the freeze").

## Releases

| release | commit (tag) | built from | record |
|---|---|---|---|
| 1.4 | the commit that adds `runs/release-1.4.rst` (`v1.4`) | 8d5c55c | `runs/release-1.4.rst` |
| 1.3 | 77da6d8 (`v1.3`) | a39d270 | `runs/release-1.3.rst` |
| 1.2 | a8e9510 (`v1.2`) | 4adf087 | `runs/release-1.2.rst` |
| 1.1 | abd3125 (`v1.1`) | 8b6c318 | `runs/release-1.1.rst` |
| 1.0 | 72e00eb (`v1.0`) | 1d800e5 | `runs/release-1.0.rst` |

A fresh clone has no tags, so each release is named by its commit; the tags
mark the same commits where they exist. Each release rebuilds from a clone
checked out at its commit, with an empty build folder:

    git clone ... cca && cd cca && git checkout COMMIT
    make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
    make handoff THREADS=8        # releases 1.0 to 1.3
    make eco-handoff THREADS=8    # release 1.4

Releases 1.0 to 1.3 rebuild with their own sources: at release 1.2, `make
signoff` rebuilds release 1.1's databases, applies the ECO's patches in
`eco/` to a copy of them and lays out the ECO, which main no longer holds.
At release 1.4 the base levels build from release 1.3's RTL, which is the
tree's with the two fault patches `tests/faults/state_before_configuration.patch`
and `tests/faults/id_revision.patch` applied in `build/base`, and their
netlists and DEFs equal those of release 1.3's release run. The layout
stages keep their thread count in their hashes, so a rebuild at 8 threads
repeats a release's layouts.

Release 1.4 against 1.3 (`runs/release-1.4.rst`): the change in `rtl/`,
with a design review (rows V1 to V11) and eight new detector cases, six of
which fail on release 1.3's RTL; the change made on the metal layers alone
in `eco/eco.mk` and `flow/metal_eco*.tcl`; the flow's 17.1 ps setup gap to
sign-off in the detector traced to the router's timer and extraction and
closed where the base allows (`runs/flow-signoff-gap.rst`); the top's
`shift` setup at SS from +514.7 to +317.7 ps, every other slack within
0.1 ps.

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
the functional sign-off checks (lock, design, bench, mutants) at every
level, the channelizer's flow through placement with its checks, the
floorplan and scan check, the equivalence proof of the placed channelizer
and the early sign-off of every level, and ends with a count of passed and
failed steps. At the release 1.4 build commit (8d5c55c) it passed 12 of
12 steps in 1,012 s in a fresh clone with an empty `HOME`, through
`.ci/run`, beside the release run; the channelizer's functional checks
with their mutants took the longest at 1,011 s, and the detector's, which
now run the detector simulation as a second bench, 908 s. At the release
1.3 commit (77da6d8) it had taken 1,065 s (`runs/ci-lanes.rst`).

Other targets: `make place` (every level through placement), `make
scan-shift` and `make reset-x` (the scan-shift and four-state reset
simulations), `make detector-sim` and `make detector-sim-fault` (the
detector alone at its ports, and the same run with each class of
expectation made wrong, which must fail), `make floorplan-check`, `make signoff` (every level from a
clean checkout to GDS, the metal-only ECO, the whole sign-off runs, flat
timing, the targets, the clock targets, the spare cells, the simulations,
the SRAM marker check and the power split, the last six on the changed
design in `build/eco/view`), `make eco-layout` and `make eco-images` (the
change alone, and pictures of its areas), `make eco-handoff` (the hand-off
of the changed design, into `build/eco/view/build/handoff`), `make handoff` (the top's GDS, the partitions' LEF and Liberty,
netlists, parasitics, constraints, the resolved constraints and documents
in `build/handoff`, checked and listed in its `manifest.txt`; see
`runs/handoff.rst`), `make clock-report` and `make clock-targets` (each
routed level's clock tree, insertion delay and skew), `make power-split`
(each level's sign-off power by kind of cell, after `make signoff`),
`make hold-buffers` (the hold buffers by the class of path that they fix)
and `make spares` (each routed level's spare cells by kind and their reach,
`SPARE_LEVELS` to choose the levels; `make spares-fault` shows it failing;
`make eco-spares` judges the changed levels against the ECO's targets, and
`make spares-one-cluster` measures the reach with one cluster taken out).
