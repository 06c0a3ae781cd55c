Runs
====

One row per run that decided something. Slack is at SS with 5% OCV (10% on
the SRAMs) and the SDC's uncertainty; before the clock tree it uses ideal
clocks and placement parasitics. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS func SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
   * - first-synthesis
     - channelizer (TAPS 8)
     - synthesis
     - -13 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,724
     - 545957b
   * - trial-placement
     - channelizer
     - detailed placement
     - +26.7 (bist +13.9)
     - 0
     - not run
     - not run
     - not run
     - 3,181 (synthesis)
     - 33e60a4
   * - trial-placement
     - detector
     - detailed placement
     - +44.5 (bist +44.5)
     - 0
     - not run
     - not run
     - not run
     - 1,354 (synthesis)
     - 33e60a4
   * - trial-placement
     - cca_top
     - detailed placement
     - -100.6, then +19.5
     - -118.7, then 0
     - not run
     - not run
     - not run
     - 379 (synthesis, own logic)
     - 55f2eb0, 33e60a4
   * - detector-first-route
     - detector
     - detailed route, 129 router markers at the pins
     - +24.4
     - 0
     - +14.0
     - 0
     - 129
     - 1,824
     - 6c48613
   * - detector-first-route
     - detector
     - GDS and whole sign-off (fail: mutants, gatesim, record)
     - +48.3 (sign-off; flow +39.9)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 1,876
     - 6c48613
   * - cca_top-first-route
     - cca_top
     - detailed route, 3,920 router markers at the partitions' pins
     - +188.7 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 3,920
     - not measured
     - b4dafd4
   * - cca_top-first-route
     - cca_top
     - GDS, flat timing and targets; sign-off not yet run
     - +134.4 (flat +7.8)
     - 0
     - +14.2 (flat +13.3)
     - 0
     - 0
     - 824.1 (own logic)
     - 7a9eb2f
   * - channelizer-first-route
     - channelizer
     - detailed route, 31 router markers at the pins
     - +17.0 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 31
     - n/a
     - 6c48613
   * - channelizer-first-route
     - channelizer
     - GDS and whole sign-off (fail: clocks, ir, gatesim)
     - +19.8 (sign-off; flow +10.1)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - 3,912
     - 6c48613
   * - channelizer-first-route
     - channelizer
     - GDS and whole sign-off, own SRAM clock buffers (fail: ir)
     - +16.1 (sign-off; flow +7.8)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 3,910
     - 1cea7d0
   * - whole-signoff
     - channelizer
     - GDS and whole sign-off, clean rebuild: PASS
     - +16.1 (sign-off; flow +8.1)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 3,910
     - 3ff3f00
   * - whole-signoff
     - detector
     - GDS and whole sign-off, clean rebuild: PASS
     - +54.4 (sign-off; flow +47.0)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 1,872
     - 3ff3f00
   * - whole-signoff
     - cca_top
     - GDS and first whole sign-off (fail: ir, drc)
     - +142.1 (sign-off; flat +8.1)
     - 0
     - +12.8 (sign-off; flat +13.2)
     - 0
     - 0
     - 826.9 (own logic)
     - 846002f
   * - whole-signoff
     - cca_top
     - GDS and second whole sign-off (fail: drc, a tool item on the SRAMs)
     - +169.2 (sign-off; flat +8.1)
     - 0
     - +13.0 (sign-off; flat +13.3)
     - 0
     - 0
     - 828.0 (own logic)
     - 85a2d8d
   * - whole-signoff
     - cca_top
     - third whole sign-off, tool row listed: OPEN on drc
     - +169.2 (sign-off; flat +8.1)
     - 0
     - +13.0 (sign-off; flat +13.3)
     - 0
     - 0
     - 828.0 (own logic)
     - dceb4ee
   * - eco-stage
     - channelizer
     - ECO and routed timing: 21 hold buffers
     - +8.1 (sign-off +16.1)
     - 0
     - +15.1 (sign-off +14.6; before the ECO +13.3)
     - none reported
     - 0
     - 3,903.5
     - 66695eb
   * - eco-stage
     - detector
     - ECO and routed timing: 16 hold buffers, 1 cell sized
     - +47.0 (sign-off +54.4)
     - 0
     - +15.1 (sign-off +13.9; before the ECO +13.3)
     - none reported
     - 0
     - 1,873.2
     - 66695eb
   * - eco-stage
     - cca_top
     - rebuilt on the new abstracts, ECO and routed timing: 12 hold buffers
     - +124.8 (sign-off +123.2; flat +8.1)
     - 0
     - +15.1 (sign-off +14.5; before the ECO +13.7; flat +10.6)
     - none reported
     - 0
     - 811.3 (own logic)
     - 66695eb
   * - scan-hold
     - channelizer
     - GDS, chains in leaf order; sign-off slack, electrical, crossings, structure pass
     - +17.0 (sign-off; flow +10.3)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 3,803
     - 0b7f1e8
   * - scan-hold
     - detector
     - GDS, chains in leaf order; sign-off slack, electrical, crossings, structure pass
     - +39.6 (sign-off; flow +29.1)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0
     - 1,801
     - 0b7f1e8
   * - scan-hold
     - cca_top
     - GDS, chains in leaf order; sign-off slack, electrical, crossings, structure pass
     - +122.7 (sign-off; flow +117.0)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 830.4 (own logic)
     - 0b7f1e8
   * - channelizer-setup
     - channelizer
     - GDS and sign-off's timing checks, setup margins in the repairs
     - +52.1 (sign-off; flow +41.8)
     - 0
     - +13.3 (sign-off; flow +13.6)
     - 0
     - 0
     - 3,915
     - 4d8a289
   * - handoff
     - all levels
     - hand-off views copied from the routed levels and checked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1bbb958
   * - ci-lanes
     - all levels
     - CI lanes timed one at a time, 1,182 s for the longest
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 86499af
   * - release-1.0
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - +39.6 (sign-off +47.3)
     - 0
     - +15.1 (sign-off +14.3)
     - none reported
     - 0
     - 3,830.2
     - 1d800e5
   * - release-1.0
     - detector
     - whole sign-off, SIGNOFF PASS
     - +29.1 (sign-off +39.6)
     - 0
     - +15.0 (sign-off +14.6)
     - none reported
     - 0
     - 1,801.8
     - 1d800e5
   * - release-1.0
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc
     - +153.3 (sign-off +155.5; flat +29.1)
     - 0
     - +15.1 (sign-off +14.6; flat +8.5)
     - none reported
     - M4.W.3 5,213 on the SRAMs
     - 804.9 (own logic)
     - 1d800e5
   * - bump-map
     - cca_top
     - ir alone on the centred bump map, VSS 1.48%
     - not run
     - not run
     - not run
     - n/a
     - not run
     - n/a
     - 5bc20a5
   * - drc-seeds
     - every level
     - drc alone with seeds 1 and 2
     - not run
     - not run
     - not run
     - n/a
     - M4.W.3 at the top only, on the SRAMs
     - n/a
     - 86499af
   * - sram-pins (second try)
     - cca_top
     - drc alone with sign-off 1.6d, release layout
     - not run
     - not run
     - not run
     - n/a
     - M4.W.3 5,213 on the SRAMs
     - n/a
     - 72e00eb
   * - mutants
     - channelizer
     - bench, coverage and mutants, then whole sign-off, SIGNOFF PASS
     - sign-off +47.3
     - 0
     - sign-off +14.3
     - none reported
     - 0
     - 3,830.2
     - a7ed1d4
   * - mutants
     - detector
     - bench, coverage and mutants, then whole sign-off, SIGNOFF PASS
     - sign-off +39.6
     - 0
     - sign-off +14.6
     - none reported
     - 0
     - 1,801.8
     - a7ed1d4
   * - mutants
     - cca_top
     - bench, coverage and mutants, then whole sign-off, SIGNOFF OPEN on the tool row of drc
     - sign-off +155.5
     - 0
     - sign-off +14.6
     - none reported
     - M4.W.3 5,213 on the SRAMs
     - 804.9 (own logic)
     - a7ed1d4
   * - hold-recovery
     - every level
     - routed, flow's timing (scratch build, no sign-off)
     - +50.7, +54.4, +174.3
     - 0
     - +10.2, +7.4, +10.2
     - none reported
     - not run
     - 3,669.3, 1,716.6, 714.2 (flow's count)
     - a8649e1
   * - release-1.1
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - +50.7 (sign-off +59.4)
     - 0
     - +10.2 (sign-off +9.8)
     - none reported
     - 0
     - 3,677.4
     - 8b6c318
   * - release-1.1
     - detector
     - whole sign-off, SIGNOFF PASS
     - +54.4 (sign-off +58.2)
     - 0
     - +7.4 (sign-off +7.6)
     - none reported
     - 0
     - 1,717.0
     - 8b6c318
   * - release-1.1
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc
     - +174.3 (sign-off +196.3; flat +50.7)
     - 0
     - +10.2 (sign-off +9.9; flat +6.8)
     - none reported
     - M4.W.3 5,199 on the SRAMs
     - 714.4 (own logic)
     - 8b6c318
   * - functional-eco
     - detector
     - ECO routed, sign-off of the layout checks
     - +54.5 (sign-off +58.6)
     - 0
     - +5.8 (sign-off +5.7)
     - none reported
     - 0
     - 1,732.3
     - ba12b47
   * - release-1.2
     - detector_eco
     - whole sign-off, SIGNOFF PASS
     - +54.5 (sign-off +58.6)
     - 0
     - +5.8 (sign-off +5.7; flat +6.6)
     - none reported
     - 0
     - 1,732.3
     - 4adf087
   * - release-1.2
     - cca_top_eco
     - whole sign-off, SIGNOFF OPEN on the tool rows of drc and frozen
     - +174.3 (sign-off +196.3; flat +50.7)
     - 0
     - +10.2 (sign-off +9.9; flat +6.6)
     - none reported
     - M4.W.3 5,199 on the SRAMs
     - 714.4 (own logic)
     - 4adf087
   * - release-1.2
     - channelizer, detector, cca_top
     - release 1.1 rebuilt, PASS, PASS, OPEN as in release 1.1
     - as release-1.1
     - 0
     - as release-1.1
     - none reported
     - as release-1.1
     - as release-1.1
     - 4adf087
   * - spare-cells
     - channelizer, detector, cca_top
     - routed, flow's timing; detector sign-off of seven groups
     - +37.3, +19.4 (sign-off +31.4), +166.0
     - 0
     - +10.1, +8.7 (sign-off +8.4), +10.8
     - none reported
     - 0 router markers
     - 3,663.8, 1,729.4, 728.1 without the spares' 32.5, 13.6, 8.1
     - 2d040ce
   * - detector-sim
     - detector
     - simulation at its own ports, 11 cases, and the fault runs
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 87ba954
   * - hold-repair-stages
     - every level
     - routed, flow's timing (scratch builds, no spares)
     - +29.9, +30.0, +197.3
     - 0
     - +5.2, +5.1, +10.1
     - none reported
     - 0 router markers
     - not recorded
     - 562d4e5
   * - top-clock-tree
     - cca_top
     - routed, clock report (scratch builds)
     - +148.1 to +197.3 over the builds, +180.9 at a39d270
     - 0
     - +10.1 to +10.6
     - none reported
     - 0 router markers
     - not recorded
     - a39d270
   * - release-1.3
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - +40.4 (sign-off +46.8)
     - 0
     - +5.2 (sign-off +5.0)
     - none reported
     - 0
     - 3,676.2 (with 240 spare cells)
     - a39d270
   * - release-1.3
     - detector
     - whole sign-off, SIGNOFF PASS
     - +25.1 (sign-off +42.2)
     - 0
     - +5.2 (sign-off +5.6)
     - none reported
     - 0
     - 1,720.2 (with 100 spare cells)
     - a39d270
   * - release-1.3
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc
     - +180.9 (sign-off +191.4; flat +25.1)
     - 0
     - +10.1 (sign-off +9.3; flat +3.3)
     - none reported
     - M4.W.3 5,297 on the SRAMs
     - 677.1 (own logic, with 60 spare cells)
     - a39d270
   * - flow-signoff-gap
     - all levels
     - release 1.2 and 1.3 builds, four timings of every endpoint
     - detector 1.3: +25.1 flow, +33.7 with each input alone, +42.2 on
       sign-off's parasitics
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - a39d270, 4adf087
   * - metal-eco
     - detector, cca_top
     - metal-only ECO on release 1.3's routed levels
     - detector +42.2 to +42.1, top +191.3 to +191.3 (OpenROAD's extraction)
     - 0
     - detector +5.5, top +9.3, unchanged
     - none reported
     - 0 router markers
     - unchanged, 1 and 3 spares used
     - 8d5c55c
   * - release-1.4
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - +40.4 (sign-off +46.8)
     - 0
     - +5.2 (sign-off +5.0)
     - none reported
     - 0
     - 3,676.2 (with 240 spare cells)
     - 8d5c55c
   * - release-1.4
     - detector (metal-only ECO)
     - whole sign-off, SIGNOFF PASS
     - +33.7 (sign-off +42.2)
     - 0
     - +5.2 (sign-off +5.6)
     - none reported
     - 0
     - 1,720.2 (1 of 100 spare cells used)
     - 8d5c55c
   * - release-1.4
     - cca_top (metal-only ECO)
     - whole sign-off, SIGNOFF OPEN on the tool row of drc
     - +185.7 (sign-off +191.4; flat +42.1)
     - 0
     - +10.1 (sign-off +9.3; flat +1.8)
     - none reported
     - M4.W.3 5,297 on the SRAMs
     - 677.1 (own logic, 3 of 60 spare cells used)
     - 8d5c55c
   * - speed-grade-trial
     - channelizer (release 1.4's RTL at 833 ps)
     - routed, sign-off timing group
     - +48.1 (sign-off +61.6)
     - 0
     - +5.3 (sign-off +5.0)
     - not read
     - not run
     - 5,400.9 (synthesis); SLVT 32.7%
     - 4229eaa
   * - speed-grade-trial
     - detector (release 1.4's RTL at 833 ps)
     - routed, sign-off timing group
     - +17.1 (sign-off +24.8)
     - 0
     - +5.2 (sign-off +2.2)
     - not read
     - not run
     - 1,445.1 (synthesis)
     - 4229eaa
   * - speed-grade-trial
     - cca_top (release 1.4's RTL at 833 ps)
     - routed
     - +182.3
     - 0
     - +10.0
     - not read
     - not run
     - 377.2 (synthesis)
     - 4229eaa
   * - release-2.0
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - +48.1 (sign-off +48.2)
     - 0
     - +5.2 (sign-off +5.3)
     - not read
     - 0
     - 3,841.7 (with 240 spare cells)
     - 5520b39
   * - release-2.0
     - detector
     - whole sign-off, SIGNOFF PASS
     - +30.0 (sign-off +29.9)
     - 0
     - +5.5 (sign-off +5.5)
     - 39 after the repair's incremental route, routed again
     - 0
     - 1,771.4 (with 100 spare cells)
     - 5520b39
   * - release-2.0
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc
     - +81.4 (sign-off +81.4; flat +30.0)
     - 0
     - +12.3 (sign-off +12.2; flat +5.2)
     - not read
     - M4.W.3 5,380 on the SRAMs
     - 691.3 (own logic, with 60 spare cells)
     - 5520b39
   * - release-2.1
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - sign-off +48.2
     - 0
     - sign-off +5.3
     - not read
     - 0
     - 3,841.7 (with 240 spare cells)
     - f12d3fd
   * - release-2.1
     - detector
     - whole sign-off, SIGNOFF PASS
     - sign-off +29.9
     - 0
     - sign-off +5.5
     - not read
     - 0
     - 1,771.4 (with 100 spare cells)
     - f12d3fd
   * - release-2.1
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc; clock targets miss the top's clk skew (40.5 ps, 35 at most)
     - +31.3 (sign-off +31.3; flat +30.0)
     - 0
     - +11.5 (sign-off +12.0; flat +5.2)
     - not read
     - M4.W.3 5,226 on the SRAMs
     - 707.0 (own logic, with 60 spare cells)
     - f12d3fd
   * - release-2.2
     - channelizer
     - whole sign-off, SIGNOFF PASS
     - sign-off +48.2
     - 0
     - sign-off +5.3
     - not read
     - 0
     - 3,841.7 (with 240 spare cells)
     - 03deacf
   * - release-2.2
     - detector
     - whole sign-off, SIGNOFF PASS
     - sign-off +29.9
     - 0
     - sign-off +5.5
     - not read
     - 0
     - 1,771.4 (with 100 spare cells)
     - 03deacf
   * - release-2.2
     - cca_top
     - whole sign-off, SIGNOFF OPEN on the tool row of drc; every own check passes, clock targets included
     - +153.9 (sign-off +153.9; flat +30.0)
     - 0
     - +10.8 (sign-off +11.2; flat +5.2)
     - not read
     - M4.W.3 5,213 on the SRAMs
     - 722.2 (own logic, with 60 spare cells)
     - 03deacf
