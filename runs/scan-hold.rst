Scan chains in leaf order
=========================

The record of the channelizer's first route found many of its hold buffers
on scan shift paths, which are bare QN to SI wires between flops on
different leaf buffers. We counted the hold buffers of every routed level by path, put each
chain in the order of its leaf buffers once the clock tree is built, and
rebuilt every level::

   make hold-buffers
   make route-channelizer route-detector THREADS=4
   make abstract-channelizer abstract-detector THREADS=4
   make route-cca_top THREADS=4
   make scan-shift SCAN_STAGE=final

``make hold-buffers`` writes ``build/LEVEL/hold_buffers.rpt`` from the
routed database. A hold buffer counts as a scan buffer when the buffers
behind it end only at scan inputs (SI, a lockup latch or a scan output).

Cause
-----

The chains are stitched by location after the first global placement, when
there is no clock tree yet. Each chain runs south and back north through its
own slab of the core, and the tree builder later clusters the flops into
leaves of its own choosing. On the routed databases of 86499af::

   hold channelizer: 3485 hold buffers, 1460 on scan paths and 2025 on functional paths, 288.6 um2
   hold detector: 2475 hold buffers, 1122 on scan paths and 1353 on functional paths, 201.9 um2
   hold cca_top: 2287 hold buffers, 261 on scan paths and 2026 on functional paths, 200.1 um2

That is 42% of the channelizer's hold buffers, 45% of the detector's and
11% of the top's. Along the chains, 1,883 of the channelizer's 3,812 shift paths and 1,413 of
the detector's 2,201 joined flops on different leaves. Between two leaves the
skew can exceed a flop's clock-to-QN, and hold repair then buffers the SI
wire at the fast corner.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock-tree stage of every level,
after the tree is built and before hold repair. It walks each chain from its
scan input through buffers and inverters, and treats each clock's part of
the chain on its own:

- A leaf whose flops are split between chains goes whole to the chain that
  holds most of them, as long as every chain stays within 4% of the level's
  mean length.
- Each part then takes its flops leaf by leaf, the leaves in the order in
  which the chain first met them and the flops of a leaf in chain order.
- The part still ends on the last flop that is no synchronizer's first
  stage.
- The part's head, the path to what follows it, the lockup latches and the
  scan ports stay as stitched. A lockup latch moves to the new last flop of
  its part and takes that flop's leaf.
- Buffers and inverters that fed only a scan input are removed. Every other
  SI pin inside a part connects straight to its neighbour's QN.

The clock-tree log gives the leaf moves of each chain before and after,
for example::

   scan order: 740 flops moved to the chain that holds most of their leaf
   scan order scan_in[0]: 487 flops in 1 parts, leaf moves 296 before and 48 after

A first trial that kept every flop on its own chain (not committed) left
2,572 hold buffers in the channelizer and 1,455 in the detector. Moving
split leaves between chains took the channelizer to 2,394. The detector
ended 32 buffers higher, at 1,487: its scan buffers fell from 181 to 169,
and its functional ones rose from 1,274 to 1,318.

The top
-------

The top was rebuilt on the partitions' new views, so its placement and tree
changed too: its clock port registers moved from a mean of 467.6 ps to
481.0 ps after the tree, and its PCLK port registers from 283.2 ps to
227.2 ps. To separate the two effects, the top was also routed on the same
new views with the reordering left out of its clock-tree stage (not
committed)::

   hold cca_top: 2719 hold buffers, 235 on scan paths and 2484 on functional paths, 227.9 um2
   hold cca_top: 2499 hold buffers, 77 on scan paths and 2422 on functional paths, 208.7 um2

On equal inputs the leaf order saves 220 buffers at the top. The rise in
functional hold buffers over 86499af (2,026 to 2,484 without the reordering
and 2,422 with it) follows the new views and remains open.

Results
-------

Flow figures, routed with extracted parasitics (``final_timing.log``,
``final.log`` and ``hold_buffers.rpt``). Before is 86499af, after is
0b7f1e8, and the top's middle column is the run without reordering on the
new partition views.

.. list-table::
   :header-rows: 1

   * - figure
     - channelizer before
     - channelizer after
     - detector before
     - detector after
     - top before
     - top, new views, no reorder
     - top after
   * - hold buffers
     - 3,485
     - 2,394
     - 2,475
     - 1,487
     - 2,287
     - 2,719
     - 2,499
   * - on scan paths
     - 1,460
     - 367
     - 1,122
     - 169
     - 261
     - 235
     - 77
   * - on functional paths
     - 2,025
     - 2,027
     - 1,353
     - 1,318
     - 2,026
     - 2,484
     - 2,422
   * - hold buffer area (um2)
     - 288.6
     - 200.5
     - 201.9
     - 127.0
     - 200.1
     - 227.9
     - 208.7
   * - cell area (um2)
     - 3,902.0
     - 3,803.4
     - 1,872.0
     - 1,800.6
     - 827.9
     - 848.9
     - 830.4
   * - shift paths between leaves
     - 1,883
     - 352
     - 1,413
     - 124
     - 312
     - 316
     - 89
   * - hold WNS, FF, every mode (ps)
     - +13.3
     - +13.7
     - +13.3
     - +12.7
     - +13.5
     - +13.3
     - +14.6
   * - hold WNS, SS (ps)
     - +33.1
     - +34.8
     - +35.9
     - +33.8
     - +29.7
     - +35.6
     - +39.4
   * - setup WNS, func and bist SS (ps)
     - +8.1
     - +10.3
     - +47.0
     - +29.1
     - +166.3
     - +125.3
     - +117.0
   * - setup WNS, shift SS (ps)
     - +2,824.4
     - +2,822.9
     - +2,789.5
     - +2,787.5
     - +499.0
     - +473.1
     - +456.7
   * - setup WNS, func FF (ps)
     - +173.7
     - +173.6
     - +159.6
     - +157.9
     - +340.7
     - +350.7
     - +347.1

TNS is 0 in every mode at both corners in every column. The partitions'
shift paths between leaves before the change were counted in the
clock-tree stage of the new run, on the same placement and tree, just
before the reordering. The detector's
worst setup path is now ``u_align.set_subchannel[2]`` to
``u_packet.sideband[17]``, which moved with the placement of about 1,000
fewer buffers.

Chain lengths after the change, from the scan-shift trace:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - spread
   * - channelizer
     - 8
     - 459 to 488
     - 5.9%
   * - detector
     - 4
     - 533 to 573
     - 7.0%
   * - cca_top own
     - 3
     - 289 to 296
     - 2.4%

Checks
------

``make scan-shift SCAN_STAGE=final`` passed every chain on the final
netlists::

   scan chains: 39 chains hold 18363 flops of the 18363 in the netlist
   scan shift: 8 passed, 0 failed
   scan shift: 4 passed, 0 failed
   scan shift: 39 passed, 0 failed

Sign-off ``--only crossings,structure`` passed at every level (build folders
``ch_scan``, ``det_scan`` and ``top_scan``)::

   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed

and 7 of 7 and 12 of 12 at the top. ``--only slack,electrical`` passed too
(``ch_timing``, ``det_timing`` and ``top_timing``), 54, 45 and 54 slack items
and 19 electrical items a level. Its figures against the last whole runs in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS before (ps)
     - setup WNS after (ps)
     - hold WNS before (ps)
     - hold WNS after (ps)
   * - channelizer
     - +16.1
     - +17.0
     - +13.4
     - +12.8
   * - detector
     - +54.4
     - +39.6
     - +13.4
     - +14.4
   * - cca_top
     - +169.2
     - +122.7
     - +13.0
     - +13.8

The top is timed there on the partitions' views, not flat.

Not checked
-----------

- No whole sign-off run was made on these layouts. Their figures differ
  from ``runs/signoff.csv`` by more than the ``record`` check's 2%, so that
  file and the README follow the next whole run.
- Flat timing across the levels, equivalence of the new final netlists and
  gate-level simulation of the bench on them were not run.
- ``make floorplan-check`` judges chains on the placed layout, before the
  reordering. It can't read a routed DEF, so the routed chains were judged
  from the scan-shift trace alone.
