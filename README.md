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

The top as routed on the views of its routed partitions: four channelizers
in a row along the south edge under their chain pins, the detector in the
north band with the metric buses entering its south edge, and the PLL
keep-out on the east edge, which only the M8 and M9 supply straps cross.

## Status

The design is **not signed off**. Both partitions end `SIGNOFF PASS` in
their whole runs, and the top's last whole run (dceb4ee) ends
`SIGNOFF OPEN`: 28 checks pass, and `drc` is open on one tool item in
`signoff/pending`. The kit's SRAMs have no layout, so the top's DRC counts
the M4 pads of the supply vias onto their pins, which the partitions' own
runs leave out, and `make sram-markers` checks that every such marker lies
on an SRAM. Every level reaches GDS with 0 router markers, and flat timing
of all three routed levels together is positive in every mode and corner.
RTL freeze is declared below.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.0625 GHz (941 ps), SS, 5% OCV | flat setup WNS `func` SS +8.1 ps, `bist` SS +8.1 ps, `shift` SS +499.0 ps; sign-off: channelizer +16.1 ps, detector +54.4 ps, top +169.2 ps | whole-signoff, 59a16cf, 85a2d8d; 3ff3f00 |
| hold at FF (and SS) | flat hold WNS +13.3 ps at FF in every mode; sign-off: channelizer +13.4 ps, detector +13.4 ps, top +13.0 ps | same runs |
| utilization at RTL freeze: channelizer 53%, detector 58% | 53.2%, 58.6% on the floorplan | whole-signoff, 59a16cf |
| SLVT at most 28% of cells | 15.8% of the 125,906 cells of the routed design | whole-signoff, 59a16cf |
| about 128,000 cells | 98,939 synthesized at `TAPS` = 12 (4 x 21,919, 8,925 and 2,338), the nearest legal size; the planned size is corrected to it | first-synthesis, 08cdfbe; whole-signoff, 3ff3f00 |
| latency at most 160 cycles | 142 worst over the bench runs, 132 in the workload | bench, 8379c36 |
| one sample in three cycles | 3.00 measured | bench, 8379c36 |
| BIST of 24 macros under 50,000 cycles | 2,646 cycles, per-macro status over APB | bench, 8379c36 |
| 50 ps setup slack at every SRAM pin, BIST in place | worst +313.7 ps over 1,536 input pins, `func` SS, flat | whole-signoff, 59a16cf |
| metric path in one cycle | 340 paths register to register, worst slack +491.6 ps | whole-signoff, 59a16cf |
| port registers of a clock within 30 ps | `clk` 21.3 ps, `pclk` 3.3 ps (flat, SS) | whole-signoff, 59a16cf |
| scan chains of at most 1,000 flops, within 10% | channelizer 8 x 477-478, detector 4 x 551-552, top 3 x 291-292; all 39 chains shift end to end on the routed netlists | whole-signoff, 59a16cf |
| every flop known after reset | 18,363 of 18,363 flop bits known, no control output unknown | whole-signoff, 59a16cf |
| keep-out, pin sides, macro orientation | floorplan check passes on every placed level | floorplan-check, 33e60a4 |
| static IR drop 0.5% per partition, 2.0% at the top | channelizer 0.39%, detector 0.11%, top 1.82% (VSS) and 1.01% (VDD) with the partitions loaded at their own runs' power | whole-signoff, 3ff3f00, 59a16cf |
| coverage 90% of lines and branches | 98.2% of lines, 95.7% of branches (top bench over all modules) | whole-signoff, 85a2d8d |

Open and thin points:

- `drc` at the top, the tool item above, which only a layout of the kit's
  SRAMs or a DRC window rule that leaves nested macros out would settle.
- The channelizer's setup margin is +41.8 ps in the flow and +52.1 ps in
  sign-off's timing checks (channelizer-setup), on the FFT twiddle's
  constant products. The flat and top figures above predate it: they read
  8.1 ps of minimum-period slack at the channelizers' clock pins, and the
  top has not been rebuilt on the new abstracts.
- The top's VSS drop is 1.82% against 2.0%. The VSS bump array has 28
  points on the die against 35 for VDD.
- Most of the partitions' hold buffers sit on scan shift paths
  (channelizer-first-route).

Figures come from the runs recorded in `runs/`, at the commits named. The
SRAM figures rest on the kit's abstract, typical-only SRAM views (derated
by 10%), so they are estimates.

RTL freeze is declared at commit 8379c36: `TAPS` = 12, 21,925 cells per
channelizer, 8,925 in the detector and 2,343 of the top's own, 98,968 in
all. The outlines that the utilization targets give are 65.34 x 164.16 um
for the channelizer and 113.67 x 23.76 um for the detector, and the die is
371.09 x 231.12 um (85,767 um2, 1.61 : 1). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pictures |
| `model/` | bit-exact reference model in Python and the coefficient generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/` | top-level testbench, its cases and their generator, own simulations |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages (OpenROAD Tcl) |
| `checks/` | CI steps and the floorplan and scan check |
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
count of passed and failed steps.

Other targets: `make place` (every level through placement), `make
scan-shift` and `make reset-x` (the scan-shift and four-state reset
simulations), `make floorplan-check`, `make signoff` (every level from a
clean checkout to GDS, the whole sign-off runs, flat timing, the targets,
the simulations and the SRAM marker check) and `make handoff` (the top's
GDS, the partitions' LEF and Liberty, netlists, parasitics, constraints and
documents in `build/handoff`, checked and listed in its `manifest.txt`; see
`runs/handoff.rst`).
