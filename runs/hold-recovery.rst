Hold recovery after release 1.0
===============================

The table in ``runs/hold-buffers.rst`` showed one main class of hold
buffer at each level: SRAM inputs in the channelizer, input ports in the
detector (the metric inputs against a minimum input delay of 0 ps), and the
shift-mode crossing from pclk to clk at the top. We fixed each at its cause
and judged the changes at the clock tree and global route. Every figure
below is the flow's own, from layouts rebuilt with ``make route-cca_top
abstracts hold-buffers THREADS=8`` in a scratch build folder. No sign-off
ran on these layouts yet.

Changes
-------

- SRAM clock lead (dd5d254). The SRAM clock pins (25 fF each, two on the
  register files) hung on a sibling of a leaf buffer and arrived 30 to 80 ps
  after the registers that drive them, against a hold time of 50 ps. Each
  SRAM's own buffer now moves up the tree to the level, place and size
  whose pins arrive nearest 50 ps ahead of the mean register arrival at SS.
  Before the change, at SS, 395 SRAM inputs were below the 15 ps margin
  (worst -49.9 ps). After it 145 were (worst -6.6 ps), 109 of them on the
  two running-sum register files in the north, whose nearest level was
  either 35 ps late or 100 ps early. The registers' mean arrival rose from
  246.7 to 259.6 ps at SS, since the taps load upper levels of the tree.
- Test clock balance (4a764e3). In shift one tester clock drives clk and
  pclk in phase, and the pclk registers arrived 228 ps before the core's.
  Buffers ahead of the pclk tree now bring them within one buffer step of
  the core registers (7 buffers, pclk 433.7 ps and clk 446.9 ps at SS). The
  shift mode's hold before repair went from -201.2 to -48.3 ps at SS, equal
  to func.
- Partition hold budgets (7dab74b). Every functional partition output is
  held 15 ps past its mean clock arrival and every input takes that as its
  earliest change. The channelizer's earliest metric output at FF changed
  31.9 ps after its mean clock arrival in release 1.0, which leaves 18.9 ps
  after the 8 ps uncertainty and the 5 ps margin, rounded down to 15 ps.
  The sign-off configurations allow a minimum input delay of 1.6% of the
  period on those ports.
- Hold margin (a8649e1). Sign-off read routed hold 0.4 to 0.8 ps below the
  flow's in release 1.0, and flat timing read the top's report outputs
  6.1 ps below the top alone. The margin is now 5 ps in the partitions
  (1 ps plus 4 ps for rounding and rebuilds) and 10 ps at the top.

Hold buffers inserted by stage
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (tree, global route, ECO)
     - SRAM lead, 15 ps
     - with the pclk balance, 15 ps
     - budgets alone, 15 ps
     - all changes
   * - channelizer
     - 2,022 + 368 + 16 = 2,406
     - 864 + 51 + 20 = 935
     - 935
     - not run
     - 411 + 190 = 601
   * - detector
     - 1,368 + 119 + 11 = 1,498
     - unchanged
     - unchanged
     - 942 + 65 (tree and global route)
     - 406 + 95 = 501
   * - cca_top
     - 1,569 + 628 + 12 = 2,209
     - not run alone
     - 1,095 + 430 + 20 = 1,545
     - not run
     - 732 + 441 + 1 = 1,174

The targets of at most 1,443, 898 and 1,325 are met in the flow by 601
(-75%), 501 (-67%) and 1,174 (-47%).

Timing and area with all changes
--------------------------------

Flow's routed timing (ps), func and bist equal:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - cells
     - cell area (um2)
   * - channelizer
     - +50.7 (release +39.6)
     - +29.4
     - +10.2
     - 23,623 (25,489)
     - 3,669.3 (3,822.2)
   * - detector
     - +54.4 (+29.1)
     - +9.3
     - +7.4
     - 10,272 (11,261)
     - 1,716.6 (1,801.4)
   * - cca_top
     - +174.3 (+153.3)
     - +31.2
     - +10.2
     - 5,206 (6,332)
     - 714.2 (804.7)

Flat timing (``make flat-timing TOP_STAGE=final``) passed all six
sessions: setup +50.7 ps at SS, hold +26.0 ps at SS and +6.8 ps at FF in
every mode.

Not done
--------

- No sign-off ran on these layouts, so no verdict, sign-off slack or power
  is recorded for them. The power split before and after, the insertion
  delay and skew table and the release 1.1 run, its hand-off and its tag
  are not done.
- The trees were not shortened. The channelizer's registers now arrive
  about 13 ps later at SS than in release 1.0, and the top's clk registers
  about 19 ps earlier (446.9 against 465.8 ps).
- The classification of the new layouts (``make hold-buffers`` with the
  new margins) was not run.
