DRC over more of the die
========================

Sign-off's DRC cuts the die into 10 um windows and runs the deck on 36 of
them or a fifth, whichever is more, drawn by the run's seed. Two further
seeds ran at each level, on the layout of 86499af (the one of the whole
runs), each with its own output folder::

   signoff run signoff/LEVEL.toml --only drc --seed N -j 2 --out build/signoff/LEVEL_drc_seedN

The first column is the last whole run's own draw.

.. list-table::
   :header-rows: 1

   * - level
     - windows a run
     - whole run
     - seed 1
     - seed 2
   * - channelizer
     - 36 of 119
     - pass
     - pass
     - pass
   * - detector
     - 36 of 36, the whole die
     - pass
     - pass
     - pass
   * - cca_top
     - 183 of 912
     - M4.W.3, 5,237
     - M4.W.3, 3,648
     - M4.W.3, 6,599

No run found a rule beyond the stock ones other than M4.W.3 at the top,
and ``checks/sram_markers.py`` placed every M4.W.3 marker of both seeds
inside the outlines of the 24 SRAMs (3,648 and 6,599 inside, 0 outside),
so the seeds show no new class. The stock rules found were the same in
every run: LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1 and the supply via arrays V2.M3.AUX.2, V4.M5.AUX.2 and
V5.M6.AUX.2, and at the top also V6.M7.AUX.2 and V7.M8.AUX.2.

The detector's die holds exactly 36 windows, so every seed checks all of
it and gave the same markers. The tool does not report which windows a
run drew, so how far the three draws of the channelizer and the top
overlap was not measured. At most they cover 108 of the channelizer's 119
windows and 549 of the top's 912.

The layout changed after these runs (chains in leaf order, the ECO stage
and the channelizer's setup margins), and the release run's whole runs
check the new layout with the default draw only.
