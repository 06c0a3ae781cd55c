Channelizer, setup margin
=========================

The routed channelizer met setup by only +8.1 ps at SS in ``func`` and
``bist`` (sign-off +16.1 ps, whole-signoff), against the +25 ps that we want
in the flow. We read the 20 worst paths from ``build/channelizer/final.odb``
with its extracted SPEF, in the scenes of ``flow/corners.tcl``. The design
has one path group (``clk``), and ``func`` and ``bist`` give the same 20
paths. Ten end on the correlator's ``cross_re_re`` bits, four on its other
cross products and power, and six on the FFT twiddle's constant products.
Every run below is ``make route-channelizer THREADS=4``.

Diagnosis
---------

The worst path, with its clock paths expanded (``report_checks -format
full_clock_expanded``)::

       10    6.5   40.1  239.5 ^ clkbuf_leaf_1__04145_/Y (BUFx4_ASAP7_75t_L)
                    0.2  239.7 ^ u_correlator.current_re[6]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        4    2.4   59.4  299.1 v u_correlator.current_re[6]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        1    0.8   25.7  324.8 v hold1560/Y (BUFx2_ASAP7_75t_L)
        1    0.8   29.8  354.6 v hold1561/Y (BUFx4_ASAP7_75t_L)
   ...
       19    9.9   39.5 1144.7 ^ clkbuf_leaf_6__04142_/Y (BUFx8_ASAP7_75t_L)
                    0.8 1145.4 ^ u_correlator.cross_re_re[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   10.7 1128.1   clock reconvergence pessimism
                           8.1   slack (MET)

Over the 20 paths we found:

- Clock tree. The launch registers sit behind the correlator's and the
  twiddle's clock gates at 237 to 240 ps of late latency, the product
  registers behind their own gates at 197 to 206 ps of early latency. The
  two branches part after the second buffer, so pessimism removal gives back
  only 10.7 ps, and the skew term is -24.5 to -31.0 ps on 19 paths (-15.1 ps
  on the power path).
- Hold buffers. 13 of the 20 paths carry one or two hold buffers (29 to
  64 ps). On ``current_re[6]`` they stand ahead of the inverter that feeds
  both the multiplier and ``u_lag.u_macro/wd_in[22]``, whose hold slack at FF
  is +44.0 ps, 29 ps over the margin.
- Placement. Launch and capture lie 14 to 40 um apart (the correlator's
  ``current_re`` by the lag memory, its products by the product banks), and
  wires take 27 to 59 ps of the paths, against 6 to 16 ps for the shortest
  wires. That is a smaller term than the two above.
- Logic depth. 20 to 28 cells and about 620 to 750 ps of logic. The fix
  below closes these same paths at over +40 ps, so logic depth is not the
  limit.

The common cause is the repair. ``repair_timing`` aimed at zero slack. After
the tree it stopped at +16.9 ps, and after global routing it found no
failing setup end at +12.4 ps and changed nothing for setup. The detailed
route then took another 4.7 ps. No step kept a reserve for the skew, the
hold buffers or the later wires.

Fix
---

The channelizer's own settings now give the repair a setup margin, read by
``flow/clock_tree.tcl`` and ``flow/global_route.tcl``. The margin after the
tree is 35 ps (the +25 ps goal plus the 9 ps that the later stages took),
and after global routing it is 30 ps (the goal plus the 5 ps of the
detailed route). The detector and the top keep a margin of 0, and the
detector's rebuild gave the same database as before.

The tree's repair now ends at +38.6 ps and the global route's at +45.4 ps,
through sizing, threshold swaps and a few buffers. SLVT rises from 17.5% to
21.3% of the routed cells, and the cell area from 3,910 to 3,915 um2. Hold
buffers fall from 3,485 to 3,470. The outline (65.34 x 164.16 um) and the
floorplan stay as they were.

Results
-------

Flow figures come from ``final_timing.log``. Before is 86499af, rebuilt
with ``THREADS=4``, which gave the recorded figures again, and after is
4d8a289. Sign-off before is the whole-signoff run at 3ff3f00. Sign-off after
is ``signoff run signoff/channelizer.toml --only timing --out
build/signoff/channelizer_timing -j 4``, which ended ``SIGNOFF PARTIAL`` with
all 8 timing checks passed.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS before (ps)
     - setup WNS after (ps)
     - hold WNS before (ps)
     - hold WNS after (ps)
   * - ``func`` SS
     - +8.1
     - +41.8
     - +33.1
     - +34.1
   * - ``func`` FF
     - +173.7
     - +167.8
     - +13.3
     - +13.6
   * - ``bist`` SS
     - +8.1
     - +41.8
     - +33.1
     - +34.1
   * - ``bist`` FF
     - +173.7
     - +167.8
     - +13.3
     - +13.6
   * - ``shift`` SS
     - +2,824.4
     - +2,809.6
     - +33.1
     - +34.1
   * - ``shift`` FF
     - +2,891.7
     - +2,885.8
     - +13.3
     - +13.6
   * - sign-off, ``func`` and ``bist``
     - +16.1 (SS)
     - +52.1 (SS)
     - +13.4 (FF)
     - +13.3 (FF)

TNS is 0 in every scene, global routing did not overflow, and the router
left no marker. The worst SRAM input pin keeps +274.2 ps of setup slack in
both modes (+313.7 ps before).

What limits it now
------------------

The worst path is the twiddle's ``u_fft.twiddle_im[3]`` to
``u_fft.u_twiddle.product_re_im[23]`` at +41.8 ps, with the same clock term
as before (launch 239.4 ps, capture 197.3 ps, 10.7 ps of pessimism removed,
so -31.4 ps). More margin would have to come from the clock tree, with the
gated launch and capture branches sharing more of their path, or from hold
buffers placed on the SRAM branch alone. We tried neither.

Two more ``--only`` runs checked the new layout, each in its own ``--out``
folder. The first passed ``equiv``, ``structure``, ``placement`` and
``routing`` (``antenna`` is N/A on the kit) and measured the die at
10,726 um2, within the goal of 10,727 um2. The second passed ``gatesim``
(22 of 22), ``rtl``, ``crossings``, ``macros``, ``grid``, ``power``, ``ir``
(0.39% drop), ``drc`` (0 violations) and ``lvs``, and ended ``SIGNOFF FAIL``
on ``goals`` alone, because its list left out the check that measures
``die_area_um2``. Power reads 42.27 mW (42.24 mW recorded), cell area
3,914.7 um2 and wire length 114,410 um.

Not run: a whole sign-off run. Its ``record`` check will fail on
``setup_slack_ns`` (0.052 against the recorded 0.016) until a run with
``--record``. The RTL-only checks (``bench``, ``coverage``, ``mutants``),
flat timing and the top on the new abstracts were not run. ``make
abstract-channelizer`` builds on the new layout.
