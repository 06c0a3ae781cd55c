Hold buffers by path
====================

Hold repair runs at the clock tree, at global route and in the ECO, each time
to a margin of 15 ps in all six scenes (func, bist and shift, each at SS and
FF), and names its buffers ``hold*``. Release 1.0 carries 2,406 of them in
the channelizer, 1,498 in the detector and 2,209 in the top. We sorted them by
the kind of path that they fix, on the routed databases built from d36a15a,
whose layout scripts are those of release 1.0::

   make hold-buffers THREADS=4

Every layout output was named to make with ``-o`` so that only the three
reports ran. They took 27 s in all (channelizer 13 s, detector 6 s, top 7 s).
Each ``build/LEVEL/hold_buffers.rpt`` keeps its counts and chain lines and adds
one line for each class, for example::

   hold cca_top class 2 crossing: 1251 buffers, 115.3 um2, 82 endpoints, 82 below 15 ps; worst in
     func_slow 0 func_fast 0 bist_slow 0 bist_fast 0 shift_slow 82 shift_fast 0; mean need 197.8 =
     skew 226.2 ocv 38.6 uncertainty 8.0 margin 15.0 left -90.0; worst need 215.6 = skew 228.7
     ocv 38.0 uncertainty 8.0 margin 15.0 left -74.1 at u_config_crossing.core_values[76]$_SDFF_PP0_/D
     in shift_slow

Method
------

- On the routed database, every hold buffer's fanout endpoints and fan-in
  startpoints are recorded. These are registers, ports and macro pins, so they
  remain after the buffers are removed.
- All hold buffers are removed by name with ``remove_buffers``. The script
  stops if any name fails to match, because an empty list strips every buffer.
  The drivers of the clock nets were the same before and after removal (379,
  171 and 165).
- Parasitics are estimated from placement, and the worst hold slack of each
  endpoint is found in each scene. An endpoint is counted in every scene
  within 0.1 ps of its worst slack. Its worst path is decomposed in the first
  of those scenes.
- The worst paths come from ``report_checks -format json``, which is parsed
  line by line. A line of any other form stops the script. For an output
  delay the report omits the reference pin's clock path, so the arrival of
  that path is taken from the path end object instead.
- Every derate is then removed in every mode, including the SRAMs' 0.90/1.10,
  and the same paths are timed again. The OCV share is the slack without
  derates minus the slack with them.
- The need of an endpoint below the margin is 15 ps minus its slack before
  repair. It is split as skew + OCV share + uncertainty + margin + left. Skew
  is the capture minus the launch clock arrival without derates, and
  includes the reconvergence credit. What is left is the hold time minus
  the path's own clock-to-output and data delay. At a partition pin, the
  partition's earliest internal clock latency is added to the pin's clock
  arrival. This is ``min_clock_tree_path`` from its timing view, taken at the
  pin's slew. The table gives the mean over the class and the endpoint with
  the largest need. Uncertainty averaged 8.0 ps in every class and read 7.9
  to 8.1 ps at the worst endpoints, which is 8 ps to within the report's
  four digits.

An endpoint takes the first class that applies:

1. scan: a scan input, judged as the existing scan count judges it
2. crossing: launch on one of ``clk`` and ``pclk`` and capture on the other
3. input: starts at an input port
4. output: ends at an output port
5. sram: ends at an SRAM input or starts at an SRAM output
6. partition: starts or ends at a channelizer or detector pin (top only)
7. gated: a launch or capture clock path through an ICG
8. leaf: launch and capture clock pins on one leaf net
9. across: any other register-to-register path

A buffer whose sinks are all scan inputs is a scan buffer. Any other buffer
takes the class of its worst endpoint whose worst path starts in the
buffer's fan-in. Where no such endpoint exists, it takes the class of its
worst endpoint. This fallback applied to 59 of the channelizer's buffers and
to none elsewhere.

Results
-------

Classes that have no buffers and no endpoints at a level are left out. All
times are in ps. "Below" counts the endpoints below the 15 ps margin before
repair, and only these endpoints are counted in the scenes and the needs.
The detector and the channelizer have one clock, and their func, bist and
shift scenes at a corner gave the same slack for almost every endpoint.

.. list-table::
   :header-rows: 1

   * - level, class
     - buffers
     - area (um2)
     - endpoints
     - below
     - worst scene
     - mean need
     - skew
     - OCV
     - left
     - worst need
   * - channelizer, scan
     - 406
     - 31.6
     - 373
     - 283
     - FF 276, SS 7, each mode
     - 5.5
     - 3.8
     - 6.8
     - -28.1
     - 55.7
   * - channelizer, input
     - 149
     - 12.9
     - 34
     - 32
     - SS 32, each mode
     - 51.0
     - 22.1
     - 24.4
     - -18.5
     - 56.0
   * - channelizer, sram
     - 1,797
     - 154.0
     - 375
     - 347
     - FF 347 func, 345 bist and shift
     - 34.9
     - 28.1
     - 10.7
     - -26.8
     - 64.9
   * - channelizer, gated
     - 49
     - 3.7
     - 308
     - 47
     - FF 46 to 47
     - 4.0
     - 7.9
     - 10.1
     - -37.1
     - 8.9
   * - channelizer, across
     - 5
     - 0.4
     - 9
     - 4
     - FF 3 to 4
     - 4.9
     - 13.0
     - 7.9
     - -39.0
     - 7.9
   * - detector, scan
     - 180
     - 13.3
     - 179
     - 125
     - FF 123, SS 2, each mode
     - 2.6
     - 1.9
     - 4.5
     - -26.8
     - 32.7
   * - detector, input
     - 1,200
     - 105.7
     - 421
     - 421
     - FF 266, SS 157, each mode
     - 28.2
     - 4.5
     - 14.0
     - -13.3
     - 37.1
   * - detector, gated
     - 118
     - 8.8
     - 117
     - 100
     - FF 99 to 100
     - 4.3
     - 7.0
     - 9.4
     - -35.1
     - 11.5
   * - cca_top, scan
     - 99
     - 7.5
     - 88
     - 53
     - FF 53, each mode
     - 3.9
     - 3.1
     - 5.0
     - -27.1
     - 18.9
   * - cca_top, crossing
     - 1,251
     - 115.3
     - 82
     - 82
     - shift SS 82
     - 197.8
     - 226.2
     - 38.6
     - -90.0
     - 215.6
   * - cca_top, input
     - 436
     - 33.2
     - 156
     - 128
     - SS 81, FF 47, each mode
     - 38.1
     - 2.3
     - 34.8
     - -22.0
     - 60.5
   * - cca_top, output
     - 46
     - 3.4
     - 47
     - 47
     - FF 47, each mode
     - 2.8
     - 11.0
     - 20.1
     - -51.2
     - 4.0
   * - cca_top, partition
     - 284
     - 21.9
     - 68
     - 53
     - FF 53, each mode
     - 6.3
     - 17.5
     - 19.6
     - -53.9
     - 9.8
   * - cca_top, gated
     - 82
     - 6.6
     - 79
     - 54
     - FF 54, each mode
     - 6.0
     - 13.3
     - 9.2
     - -39.4
     - 11.8
   * - cca_top, leaf
     - 4
     - 0.3
     - 1
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - cca_top, across
     - 7
     - 0.5
     - 6
     - 3
     - FF 2 to 3
     - 3.2
     - 5.7
     - 11.8
     - -37.3
     - 3.9

The classes add up to each level's hold buffers and area (2,406 and
202.6 um2, 1,498 and 127.8 um2, 2,209 and 188.7 um2). In each row, the mean
need equals skew + OCV + 8.0 + 15.0 + left.

What the table shows
--------------------

- In each level, one class holds most of the buffers, and each of these
  classes arises from a different cause.
- Channelizer: SRAM pins take 1,797 buffers (75%), about five for each SRAM
  input. The need comes at FF in every mode. Most of it is skew (28.1 ps
  mean), because the SRAMs are clocked later than the registers that
  launch into them. These figures rest on the abstract SRAM models and are
  estimates.
- Detector: the input ports take 1,200 buffers (80%), and all 421 of these
  endpoints needed them. The metric and configuration inputs have a minimum
  delay of 0 ps from the mean clock arrival. Each input therefore pays the
  margin, the uncertainty and 14 ps of OCV. At the top, no hold buffer sits
  on the channelizer-to-detector metric crossing. The top's partition class
  is mostly the detector's CCA word into the report register (50 of its 53
  endpoints).
- Top: the crossing class takes 1,251 buffers (57%) for 82 endpoints, which
  is about 15 each. 80 of these endpoints are the held configuration
  (``u_config_crossing.held`` to ``core_values``), and the other 2 are the
  two request synchronizers. They all need buffers in shift at SS alone. In
  shift, one tester clock drives both clocks and the crossing constraints are
  not read. The PCLK tree reaches these flops about 226 ps before the core
  tree does, so these paths become single-cycle hold paths that need about
  200 ps each. Func and bist hold them false for hold.
- The top's input ports need 38.1 ps on average, of which 34.8 ps is OCV.
  That is the 5% derates on the long clock paths, to the reference pin at
  launch and to the capture register.
- After the leaf ordering, the scan class is small at every level (99, 180
  and 406 buffers).
- SS needs buffers too. SS is the worst scene for all 32 of the channelizer's
  input endpoints, 157 of the detector's, 81 of the top's and all 82 of the
  top's crossing endpoints.

We made no change for two open points. Whether scan capture pulses PCLK and
the core clock together decides whether the top's 1,251 crossing buffers are
needed. The detector's 0 ps input hold budget could also be relaxed, given
the clock-to-output of a channelizer that it sees at the top.

Failure check
-------------

We ran the script on a folder with no ``final.odb``. It stopped with
``[ERROR ORD-0007] ... final.odb does not exist`` and exit code 1, and it
wrote no report.

Not checked
-----------

- The timing before repair is the routed netlist with its hold buffers
  removed, on placement parasitics. The repairs also sized and moved other
  cells, and these changes remain. Each stage also saw its own netlist. The
  figures therefore approximate what the repairs saw, and 386, 71 and 107
  endpoints now read at or above the margin.
- A partition's internal latency is taken as its earliest tree path, not
  that of its port registers.
- The JSON report gives four significant digits, so the figures are good to
  about 0.1 ps.
- No layout was changed, and no sign-off was run.

Release 1.1
-----------

The same classification of the release 1.1 layouts, with the level
margins of 5 ps and 10 ps, is in ``runs/hold-recovery.rst``, section "Hold
buffers by class on the release 1.1 layouts".
