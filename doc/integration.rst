Integration notes
=================

The CCA engine is delivered as one hardened block, ``cca_top``, with its two
partitions (``channelizer`` four times and ``detector``) placed and routed
inside it. These notes give what chip integration needs beyond the ports and
registers, which the interface specification gives in its sections
"Top-level ports" and "Register file". The hand-off views themselves are
listed in ``runs/handoff.rst``.

Every figure names the run and commit that made it, as in ``runs/``. Unless
another is named, the figures come from the release run of 2.0, one ``make
signoff`` and ``make handoff`` from a fresh clone of 5520b39
(``runs/release-2.0.rst``). Release 2.2 keeps the partitions and lays out
the top again. Its run (``runs/release-2.2.rst``, a fresh clone of
03deacf) gives the top's figures that moved: setup at SS +153.9 ps, hold at
FF +11.2 ps, ``clk`` registers at 413.0 ps with 22.4 ps of skew, partition
registers through the top at 405.1 to 431.2 ps, and ``pclk`` 16.3 ps ahead
of ``clk``. The top's pin positions and clock figures below are release
2.0's and must be read from the release 2.2 hand-off. The block is not signed off: the top's whole
run ends ``SIGNOFF OPEN`` on one tool item of its DRC over the kit's SRAMs,
which have no layout. The hand-off's parasitics are sign-off's, one file a
level and corner.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of release 1.4: ``clk`` runs at 833 ps in
``func`` and ``bist``, and the ports, registers, outlines, pin sides and
partition places are release 1.4's. ``ID`` still reads 0xCCA70002, since
nothing changes at the ports. Every level is laid out again, so every cell,
pin position and clock tree is new, and the figures below replace release
1.4's. The partition budgets are shares of the period and follow it
(section "Partition budgets"), and the partitions' hold budget is 13 ps
against 15 ps. The latency is 154 cycles with the bench's 320 Msps case
paced at 1.2 GHz and 156 cycles with two cycles of chain skew, against the
limit of 160 (interface specification, section "Latency").

Spare cells stand as in release 1.4, all 1,120 free (section "Spare
cells").

Outline and pins
----------------

The die is 371.088 x 231.12 um (1.61 : 1), with its origin at the south-west
corner. The top routes signals on M2 to M7 and the partitions on M1 to M6.
M8 and M9 carry only the supply straps, over the whole die.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - size (um)
     - orientation
   * - ``u_channelizer0`` to ``u_channelizer3``
     - x = 10.800, 86.832, 163.296, 239.328, y = 10.8
     - 65.34 x 164.16
     - R0
   * - ``u_detector``
     - 100.656, 185.76
     - 113.67 x 23.76
     - R0

Every signal pin is a 0.024 x 0.084 um M5 shape on the north or south edge.
The east and west edges have no pins. Within each group below, the bit order
along the edge is the one the pin placer chose, so the positions of single
bits must be taken from the pin shapes and labels of the GDS. The ranges are
those of the routed top of the release 2.0 run.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - x range (um)
     - placement
   * - ``rx0_*``
     - south
     - 30.25 to 59.72
     - under ``u_channelizer0``
   * - ``rx1_*``
     - south
     - 105.61 to 135.76
     - under ``u_channelizer1``
   * - ``rx2_*``
     - south
     - 179.82 to 181.74
     - under ``u_channelizer2``
   * - ``rx3_*``
     - south
     - 255.76 to 258.20
     - under ``u_channelizer3``
   * - ``cca_word``, ``cca_valid``
     - north
     - 183.08 to 192.16
     - over the detector (126.44 to 136.62 in release 1.4)
   * - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``,
       ``bist_mode``, ``scan_in``, ``scan_out``
     - north
     - 219.08 to 366.30
     - east of the detector, mixed. ``clk`` is at 219.08, the group's west
       end, nearest the die's centre, and ``pclk`` at 227.44.
   * - ``VDD``, ``VSS``
     - whole die
     - M9 straps, see Power
     - pins on every M9 strap of the net

The chains enter in chain order from west to east, so the front end must
deliver chain c at the south edge under channelizer c. The chain-input
budget of 380 ps assumes that the front end lies adjacent on the south, and
the report budget of 470 ps leaves the route to the MAC in the north. A
route that needs more must be retimed on the chip, and its cycles add to the
block's latency of at most 160 cycles.

PLL keep-out
------------

The keep-out for the ADC clock PLL is 50 x 40 um at the middle of the east
edge, at x = 321.088 to 371.088 um and y = 95.56 to 135.56 um. The block has
routing obstructions there on M1 to M7, and a placement blockage that adds a
halo of 5.4 um on its north, west and south sides (x from 315.688 um, y =
90.16 to 140.96 um). No cell, tap or rail of the block lies in it.

Only the block's own supply straps cross it: 9 M9 straps of each net
(vertical) and 8 VSS and 7 VDD M8 straps (horizontal), each 1.8 um wide.
The PLL and its wiring must therefore stay below M8 inside the keep-out and
tolerate those straps above it. Its connections to the chip leave eastward,
because the block surrounds the keep-out on the other three sides.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. The top's
M8 (horizontal) and M9 (vertical) straps are 1.8 um wide every 5.6 um for
each net and cross the whole die. Their centres are at 2.0 + 5.6k um for
VSS and 4.8 + 5.6k um for VDD, which gives 66 M9 and 41 M8 straps of each
net. M7 straps of 0.544 um join them to the top's M6 (every 10.8 um) and to
each partition's M6 supply pins (every 5.4 um). The supply pins of the block
are its M9 straps.

Chip bumps
~~~~~~~~~~

The top's IR analysis assumes that the chip's bump array feeds the block
from above, with one source point a bump on the nearest M9 strap of its
net. Each rail is on a 50 um pitch, VSS offset by half a pitch in both
directions, and the pair is centred on the die with as many columns and
rows as it holds, so both rails get the same number of points. The pattern
below is that of ``signoff/cca_top_bumps.toml``, which
``signoff/bump_sources.py`` writes from the placed DEF. If the chip's bump
map differs, the script is changed to it and run again, the top's IR check
is repeated, and the table and the measured drops below are replaced.

.. list-table::
   :header-rows: 1

   * - rail
     - first bump (um)
     - pitch (um)
     - columns x rows
     - points
   * - VDD
     - 23.05, 3.06
     - 50
     - 7 x 5 (x = 23.05 to 323.05, y = 3.06 to 203.06)
     - 35
   * - VSS
     - 48.05, 28.06
     - 50
     - 7 x 5 (x = 48.05 to 348.05, y = 28.06 to 228.06)
     - 35

IR drop
~~~~~~~

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add: 2.0% for the top grid from the bumps to the partition pins
(14 mV at the typical corner's 0.7 V) and 0.5% inside each partition
(3.5 mV). The top's analysis loads each partition instance with the power
of that partition's own sign-off run on the workload, so the top's drop
includes the partitions' current.

.. list-table::
   :header-rows: 1

   * - level
     - power, workload, TT (mW)
     - drop VDD
     - drop VSS
     - limit
     - run, commit
   * - ``channelizer``
     - 47.67 each
     - 0.29% (2.00 mV)
     - 0.41% (2.87 mV)
     - 0.5%
     - release-2.0
   * - ``detector``
     - 2.56
     - 0.18% (1.23 mV)
     - 0.14% (1.00 mV)
     - 0.5%
     - release-2.0
   * - ``cca_top``
     - 195.3 in all, partitions included
     - 1.04% (7.27 mV)
     - 1.67% (11.70 mV)
     - 2.0%
     - release-2.0

The worst sum is 2.08% on VSS (top and channelizer), against 2.5%. The
drops rose with the power, 14% above release 1.4's at the faster clock.
In release 1.3 the worst points of both rails lay inside the west
channelizers, between the rows of bumps; this run did not locate them
again. A bump pattern that is coarser, or a feed from the side, needs the
top's IR analysis to be run again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``, ``bist``
     - ``shift``
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns, from the tester clock
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, the same tester clock as ``clk``, in phase

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in every
mode. ``pclk`` reaches only the top's APB logic in the north band. ``pclk``
may stop between APB transfers. The core keeps its configuration and runs
on, and ``STATUS`` follows once ``pclk`` runs again.

Every port budget counts from the mean clock arrival at the block's port
registers. The block's insertion delay is therefore not part of the budget,
and the chip must balance its clock to the block's port registers, not to
the ``clk`` pin. Sign-off reads these arrivals after the pin, with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - mean of the top's registers at SS, TT, FF (ps)
     - spread of the port registers at SS, flat (ps)
   * - ``clk``
     - 137
     - 354.2, 264.7, 212.9
     - 11.2
   * - ``pclk``
     - 114
     - 348.7, 255.6, 200.9
     - 6.5

In ``shift`` one tester clock drives ``clk`` and ``pclk`` in phase. Delay
buffers ahead of the block's ``pclk`` tree bring its registers to the
``clk`` registers' mean arrival, within one 20 ps step (``pclk`` 6.7 ps
ahead at SS by the clock report), so the chip must drive both pins from the same
tester clock with
the same insertion in ``shift``. In ``func`` and ``bist`` the clocks are
asynchronous and each budget counts from its own clock's registers.
Release 1.0 had ``pclk`` 185.7 ps ahead of ``clk`` at SS.

Each partition builds its own tree from its ``clk`` pin, and its timing
view gives that tree as the pin's clock tree path. The top's tree is
balanced so that the partitions' port registers arrive with the top's own.
Placement takes each partition's clock pin early by the latency of its port
registers behind the pin, as read from flat timing at the slow corner
(``flow/cca_top.tcl``). After the tree, a delay buffer is added ahead of a
pin that the tree left early by more than half of one.

.. list-table::
   :header-rows: 1

   * - partition
     - clock tree path in the SS view at the smallest input slew, min and
       max (ps)
     - port registers behind the pin, planned (ps)
     - pin arrival after the top's tree, estimated / extracted (ps)
     - partition registers through the top, extracted (ps)
   * - ``channelizer``
     - 172.0, 238.3
     - 247
     - 159.9 to 164.8 / 145.9 to 152.7
     - 395.3 to 402.1
   * - ``detector``
     - 138.0, 166.4
     - 182
     - 240.2 / 214.4
     - 402.2

The estimates are the tree stage's on placement parasitics, and the
extracted figures come from ``make clock-report`` on the routed top, both
from the release 2.0 run. The top's registers arrive at 377.3 ps on
average by the clock report, so the partitions' registers arrive 18 to
25 ps after them. Flat timing with extracted parasitics of all three
levels then decides: it reads the top's port registers of each clock
within 11.2 ps (``clk``) and 6.5 ps (``pclk``) at SS, against 30 ps. Inside
the partitions, sign-off reads the registers at 230.6 ps mean and the port
registers at most 6.5 ps from it (channelizer), and at 173.6 ps and 9.4 ps
(detector), at SS. The specification's section "Insertion delay and skew"
gives the targets for the trees, and ``make clock-targets`` checks them.

Partition budgets
-----------------

Every partition port except clock and scan has a register directly inside
it, so each budget below is one register-to-register path through a top
wire. The budget is the delay given to the outside of the partition, from
the mean clock arrival at the partition's port registers (the sign-off
command's ``at_mean_arrival``), rounded up to whole picoseconds. The
partition keeps the rest, less 28 ps of uncertainty. The specification
derives the shares in its section "Timing budgets".

.. list-table::
   :header-rows: 1

   * - path
     - constraint in the partition
     - share
     - ``func``, ``bist`` (ps)
     - ``shift`` (ps)
   * - chain samples, top input register to channelizer
     - input delay at ``sample_*``
     - 0.60 T
     - 500
     - 6,000
   * - metrics, channelizer to detector
     - output delay at ``metric_*``, input delay at ``metric<c>_*``
     - 0.70 T at each end
     - 584
     - 7,000
   * - BIST command and fail flags
     - ``bist_*``
     - 0.60 T
     - 500
     - 6,000
   * - configuration, reset and ready
     - ``cfg_*``, ``rst_n``, ``ready``
     - 0.60 T
     - 500
     - 6,000
   * - CCA word and alignment error
     - output delay at ``cca_*``, ``align_error``
     - 0.60 T
     - 500
     - 6,000
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.60 T
     - 500
     - 6,000

For hold, every functional partition output is held 13 ps past its mean
clock arrival (``set_output_delay -min -13``) and every functional input
takes 13 ps after it as the earliest change of its data
(``set_input_delay -min 13``); scan ports keep 0 ps. The top times each
crossing whole and repairs it once. The specification derives the budget
in its section "Hold budgets".

The metric path crosses up to 300 um of the top and must close in one
cycle, because the detector aligns the four chains on it, so it has the
largest share at both ends. The other paths have top wires under 150 um.
The top's own ports take the specification's budgets: 380 ps input delay on
the chains, 470 ps output delay on the report, 4.5 ns on APB, and 0.60 T on
the test pins and on each scan port in the clock of the register it meets.
Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output
with a 3 fF load. The partitions' Liberty views are written from the same
constraints without the driver, which would otherwise be counted into every
arc. Flat timing of the metric path reads +368.1 ps over 340 paths at SS.

Without the sign-off command, load
``constraints_resolved/LEVEL_MODE_CORNER.sdc`` from the hand-off instead,
in which each budget refers to the register clock pin that sign-off chose
at that corner. Time them with the kit's sequential Liberty with the
condition ``(ENA) + (!ENA * SE)`` removed from the clock gates' falling
CLK to GCLK arc, as sign-off does, or ``shift`` sees gated registers on the
falling edge only.

A chip that times the block flat, with the partitions' netlists in place of
their views, must take the top's budgets from the resolved files too. The
top's SDC as written refers each budget to the register nearest the mean
arrival of every register of its clock, and flat those are mostly the
partitions', which arrive 50 to 60 ps after the top's report registers at
FF. The report outputs then fail hold by 15.7 ps at FF (21.6 ps in
``shift``). With the resolved files, flat hold at FF is +5.2 ps in every
mode (``make flat-timing``).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - synchronizer
     - reaches
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset``, two flops, six outputs
     - each channelizer and the detector (one register stage at each
       partition's ``rst_n``), the aligner's release registers and error
       flag, the BIST controller and pipelines, the report register and the
       core side of the crossings
   * - ``presetn``
     - ``pclk``
     - ``u_apb_reset``, two flops
     - the register file and the APB side of the crossings, from the
       synchronizer's output until the register stage behind it has ended
   * - ``rst_n`` and ``presetn`` together
     - ``clk``
     - ``u_apb_reset_sync``, two more flops for the synchronized
       ``presetn``
     - the aligner's members, buffers, mask and set timing

Both resets are active low. Each must span at least two rising edges of its
own clock. At power-up, ``rst_n`` rises only after ``presetn`` has been low at
three rising edges of ``pclk``, because the ``pclk`` side has no defined state
until its synchronized reset has acted. After that the resets may be asserted
and released at any time and independently of each other, and a reset of
one domain alone does the following, as the interface specification gives
in its section "Reset behaviour":

- ``rst_n`` alone clears the datapath, the detector, the BIST controller and
  collars, the report registers and the status flags, and zero-fills the
  memories. The register file keeps its contents, and the core requests the
  whole configuration again when the reset ends. The aligner keeps its sets,
  and the sets released before ``STATUS`` bit 0 is set, at most 300 ``clk``
  plus 10 ``pclk`` cycles after ``rst_n`` rises, are dropped whole.
  ``cca_valid`` stays low until then.
- ``presetn`` alone returns the register file to its defaults. ``apb_pready``
  is low from the third rising ``pclk`` edge with ``presetn`` low through the
  third edge after the last one, while the register file is in reset, and the
  master waits. A transfer still waiting then completes on the register file
  out of reset. A write that completes at one of the first two edges with
  ``presetn`` low is taken before the reset acts, and the reset then returns
  the register to its default. When the reset ends, the defaults are
  transferred to the core, which keeps running, and the detector applies them
  at its next frame boundary. The aligner keeps its sets.

Only both resets together, as at power-up, clear the aligner's sets. The
aligner then stands as after a pause, so chains that start after the resets
are paired from their first samples (interface specification, section
"Input aligner"). A scan shift must therefore be followed by both resets
together before functional traffic.

A configuration handshake cut by either reset restarts from the side that
was reset. The testbench runs ``core_reset`` and ``apb_reset`` apply each
reset alone during traffic, and both pass in every whole sign-off run,
the release run's included.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``bist_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 833 ps, ``pclk`` 10 ns asynchronous
   * - ``bist``
     - 1
     - 0
     - as ``func``
   * - ``shift``
     - 0
     - 1
     - ``clk`` and ``pclk`` 10 ns from one tester clock, in phase

``bist`` is entered by holding ``bist_mode`` at 1 with ``scan_en`` at 0
from before ``rst_n`` is released, as the testbench does. ``bist_mode`` is a
static pin. It is registered once in ``clk`` in the top and then switches
every collar to its BIST side. It is changed only with no functional
traffic, samples during ``bist_mode`` are dropped, and a core reset must
follow a BIST run before functional traffic.

``shift`` is entered by setting ``scan_en`` to 1 with ``bist_mode`` at 0 and
driving both clocks from the tester. Scan is full mux-D with ASAP7's SDFH
flops, and the clock gates' test enable is ``scan_en``. Resets are
synchronous, so a reset needs no bypass in scan. The flops have only a QN
output, so a chain with an odd number of flops inverts.

Every level also holds spare flops for metal-only changes (see "Spare
cells" below). They lie on no chain, with clock and inputs tied low, so a
tool that counts a level's flops against its chains must leave them out.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - level
     - chains
     - flops a chain
   * - 7:0, 15:8, 23:16, 31:24
     - ``u_channelizer0`` to ``u_channelizer3``
     - 8 each
     - 475 to 512
   * - 35:32
     - ``u_detector``
     - 4
     - 542 to 567
   * - 38:36
     - ``cca_top`` own
     - 3
     - 285 to 296

Within each level, chain k of the level uses bit k of the level's range.
The top's chain on bit 36 holds its ``pclk`` flops first and then ``clk``
flops, joined by the lockup latch ``scan_lockup_0_0``
(``DLLx3_ASAP7_75t_L``), which is clocked by the last ``pclk`` flop's clock
and is open while that clock is low, so that the shift has no hold race
between the domains. No other chain crosses a clock, and the partitions
have no lockup latches. All 39 chains shift a pattern end to end on the
routed netlists, with the lengths and polarities above (``make scan-shift
SCAN_STAGE=final`` in the release run). Within each clock's part of a
chain the flops follow the clock tree's leaves, so that neighbours share a
leaf where they can. The scan ports are timed in
``shift`` with 0.60 of the 10 ns period on each side, and are left untimed
in ``func`` and ``bist``, where ``scan_en`` is 0.

Spare cells
-----------

Every level holds clusters of ten spare cells on a grid over its core, for
changes on the metal layers alone (specification, section "Spare cells"):
240 in each channelizer (24 clusters), 100 in the detector (10) and 60 at
the top (6), 1,120 in the block. Each cluster holds a NAND2, a NOR2, an
INV, an AOI22, an OAI22, an AO22 that serves as the mux, an SDFH scan
flop, an ICG clock gate and a tie cell of each value, named
``spare_<cluster>_<kind>_<n>`` (``make spares`` lists them by kind and
level). Every input is tied to its cluster's tie cells and every output is
open. The spares and their tie nets carry the only do-not-touch marks in
the routed databases, and the block's cell counts and power give them
apart from the function's cells.

A change that uses one clears the mark on each spare that it takes and on
each tie net that it touches, unties only the inputs that it uses, hangs a
flop's clock on the nearest leaf net of its clock (a clock gate on the
input of the nearest leaf buffer), stitches a used flop into a chain
between two neighbours on the same leaf, and is signed off in a
configuration of its own. Every core point of a partition lies within
24.4 um (channelizer) and 19.7 um (detector) of a free spare of each kind,
and every point of the top within 138.4 um.

BIST sequence
-------------

One March C- controller, ``u_bist`` in the top, tests all 24 SRAMs in
parallel through the pipelines ``u_bist_pipeline0`` to
``u_bist_pipeline3`` and the collars beside each SRAM. ``doc/bist_map.rst``
gives the macro, collar, word range and fail bit of each SRAM. Over APB:

1. Power up or reset with ``bist_mode`` at 1, and wait until the core is
   ready (at most 300 ``clk`` plus 10 ``pclk`` cycles after ``rst_n``
   rises).
2. Write 1 to ``BIST_CTRL`` (0x020). A start while ``bist_mode`` is 0,
   while a run is in progress, or while the core is in reset or
   initializing is ignored.
3. Poll ``BIST_STATUS`` (0x024) until bit 1 (done) is set. Bit 0 shows the
   run while it lasts, and bit 2 is set at done if any memory failed. After
   a start without a core reset since the last run, first poll until done
   reads clear, because the earlier run's result stays visible for a few
   cycles after the start (interface specification, section "BIST").
4. Read ``BIST_FAIL`` (0x028). Bit n is 1 when memory n failed. It reads
   zero until done is set.
5. Pulse ``rst_n`` before functional traffic, with ``bist_mode`` at 0.

A run takes 2,665 ``clk`` cycles at 833 ps from the start write to done as
the testbench reads it, against 50,000 allowed (bench run ``bist`` of the
release 2.0 run). The APB transfers and crossings on that way count in
``pclk`` cycles, so the figure was 2,646 at 941 ps.

Estimates
---------

The kit's SRAMs (``fakeram_256x64``, ``fakeram7_256x32``,
``fakeregfile_64x64``, ``fakeregfile_32x46``) come with abstract LEF and
typical Liberty only, and without layout. Every figure below rests on those
views, so it is an estimate:

- all timing through an SRAM pin, at every corner, because the same typical
  view stands in for SS and FF with a derate of 10%: the SRAM pin slack
  (+270.5 ps at the inputs and +510.0 ps at the outputs, flat), the
  channelizer's setup WNS (+48.1 ps in the flow, +48.2 ps at sign-off), and
  the closure of ``bist`` at 1.2 GHz
- the power and IR drop of the channelizers and of the top, which load each
  SRAM with its typical Liberty power and the specification's full-rate
  figure
- the top's DRC and LVS over the SRAMs, where the GDS holds only the M4 pads
  of the supply vias onto their pins (the open tool item in
  ``signoff/pending``)
