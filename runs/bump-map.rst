Bump map of the top
===================

The top's first bump map put VDD and VSS each on a 50 um pitch, VDD from
(25, 25) um and VSS offset by half a pitch in both directions. On the
231.12 um die this gave VDD five rows and VSS four, 35 points against 28,
and VSS read 1.82% of the top's 2.0% share (run of dceb4ee)::

   drop/VSS: 1.8241 % (at most 2), 12.8 mV at clkbuf_leaf_26_clk (28.944, 5.94)

The worst point lay in the south row of the die, 44 um from the nearest
VSS bump row. ``signoff/bump_sources.py`` now gives each array as many
columns and rows as the die holds for the pair, seven by five, and centres
the pair on the die. The VDD rows start 3.06 um above the south edge, the
VSS rows end 3.06 um below the north edge, and both rails have 35 points.
The layout is unchanged. The sources were written again from the top's
placed DEF, and ``ir`` ran alone on the routed top of 86499af::

   signoff run signoff/cca_top.toml --only ir -j 2 --out build/signoff/cca_top_ir_bumps
   PASS  ir           2 of 2 items passed, 735 s
     note: static, with ideal supplies: VDD at the 35 points of power.sources; VSS at the 35 points of power.sources

.. list-table::
   :header-rows: 1

   * - rail
     - points before, after
     - drop before
     - drop after
   * - VDD
     - 35, 35
     - 1.01% (7.05 mV) at u_channelizer0 (40.7, 65.5)
     - 0.92% (6.44 mV) at u_channelizer1 (116.8, 65.5)
   * - VSS
     - 28, 35
     - 1.82% (12.8 mV) at clkbuf_leaf_26_clk (28.9, 5.9)
     - 1.48% (10.4 mV) at u_channelizer0 (40.8, 66.0)

The worst points of both rails now lie inside the channelizers, where the
top's drop adds to the partition's own (0.39% in its own run).
