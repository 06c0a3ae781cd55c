Hold repair on routed estimates
===============================

Release 1.1 left about 294 hold buffers that the routed design did not
need (``runs/hold-recovery.rst``): with every hold buffer taken out and the
routed design timed again, no endpoint of the top's partition class, the
channelizer's gated and across classes or the detector's outputs was below
the margin. We looked for where those buffers came from before changing
anything.

Cause
-----

Two things added them.

- The tree stage repaired hold on placement estimates, and global route
  repaired it again on its own parasitics. The router's hold repair also
  keeps slack in hand at ends that meet the margin narrowly, unless told
  to keep to the ends that miss (``tools/README.rst``). In the first
  scratch build below, which had already moved hold out of the tree stage,
  that padding alone gave 48, 28 and 161 buffers in classes with no
  endpoint below the margin.
- At the top, global-route parasitics read hold much worse than the routed
  wires do. We timed the endpoints behind the hold buffers of each routed
  level three ways, at SS in ``func``: on extracted parasitics, on
  placement estimates and on a fresh global route of the same database.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - placement less extracted, mean (10th pct.)
     - global route less extracted, mean (10th pct.)
   * - channelizer
     - 256
     - -0.03 (-2.65) ps
     - -0.60 (-3.03) ps
   * - detector
     - 424
     - -0.19 (-1.84) ps
     - -1.89 (-4.29) ps
   * - cca_top
     - 369
     - -2.97 (-20.73) ps
     - -6.50 (-23.56) ps

Inside the partitions global route is within a few picoseconds of
extraction. At the top it is not: its register clock arrivals at SS read
41.8 ps later on average on placement estimates and 45.6 ps later on global
route than extracted, and its long nets to the partition pins spread the
error over tens of picoseconds.

Fix
---

- The tree stages repair setup alone (``flow/clock_tree.tcl``,
  ``flow/top_clock_tree.tcl``).
- Global route repairs hold in the partitions, keeping to the ends that
  miss (``ROUTE_REPAIR_OPTIONS``), and the routed ECO stage repairs what
  extraction still finds, as before.
- The top leaves hold to its routed ECO stage, on extracted wires
  (``route_hold_repair`` in ``flow/cca_top.tcl``).

Results
-------

Scratch builds of commit 562d4e5's flow on the merged RTL, without spare
cells, each with ``make route-cca_top abstracts hold-buffers THREADS=8``.
Hold buffers by level, and in brackets those in classes with no endpoint
below the margin once every hold buffer is taken out:

.. list-table::
   :header-rows: 1

   * - build
     - channelizer
     - detector
     - cca_top
     - design (4 channelizers)
   * - release 1.1
     - 601 (53)
     - 501 (49)
     - 1,174 (192)
     - 4,079 (453)
   * - no hold repair at the tree
     - 390 (48)
     - 633 (28)
     - 1,214 (161)
     - 3,407 (381)
   * - and only ends that miss at global route
     - 174 (0)
     - 414 (2)
     - 906 (52)
     - 2,016 (54)
   * - and the top's hold on extracted wires
     - 174 (0)
     - 414 (2)
     - 655 (3)
     - 1,765 (5)

Release 1.1's bracketed figures are its unneeded classes from
``runs/hold-recovery.rst``; counted over the design with four channelizers,
the 294 there become 453. The remaining classes are those that the routed
design needs: the detector's metric inputs (393 buffers), the top's chain
inputs (452) and its ``pclk`` to ``clk`` crossing in ``shift`` (162), and
scan links.

The flow's routed timing in the last build, at SS and FF in ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - cells
   * - channelizer
     - +29.9 (release 1.1 +50.7)
     - +22.2
     - +5.2
     - 23,237
   * - detector
     - +30.0 (+54.4)
     - +8.7
     - +5.1
     - 10,223
   * - cca_top
     - +197.3 (+174.3)
     - +26.8
     - +10.1
     - 4,723

Setup came out about 20 ps lower in the partitions. The tree stage's
combined repair of setup and hold had kept setup slack in hand past its
margin; setup repair alone stops once every end meets the margin, and the
partitions' margins (35 ps at the tree and 30 ps at global route in the
channelizer, none in the detector) were left as they were. Sign-off's
setup on this detector read +37.3 ps at SS, and its hold +3.9 ps at FF on a
scan link, 1.2 ps under the flow's.

What was not checked
--------------------

- The probe times the design without its hold buffers on placement
  estimates, as in ``runs/hold-recovery.rst``. At the top those read hold
  3 ps worse than extraction on average, so the probe counts a class as
  needed somewhat more readily there than extraction would.
- The partitions' setup margins were not raised to win back the 20 ps.
