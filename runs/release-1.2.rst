Release 1.2
===========

Release 1.2 is release 1.1 with the functional ECO of the detector
(``runs/functional-eco.rst``): the packet-detect hangover and the
unpunctured primary. The release run rebuilt release 1.1's databases and the
ECO from a fresh clone of 4adf087 with an empty build folder, ran the whole
sign-off of all five configurations (release 1.1's three and the ECO's two),
the project's own checks on both designs and the power split, then the
hand-off::

   git clone ... && cd macquarie-cca
   make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=7
   make handoff THREADS=8
   make hold-buffers THREADS=8

``make signoff`` ended with exit code 0 in 4,095 s (68 minutes),
``make handoff`` in 113 s. The clone's tree was dirty only in
``runs/signoff.csv``, which is committed from this run. An earlier attempt
at 1d50a4b stopped on a link into a folder that a parallel make had not yet
made (fixed in 4adf087), and its clone also lay where the lock check could
not find the locked files. It was stopped and is not recorded.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``channelizer``
     - ``SIGNOFF PASS``, 29 checks passed, as in release 1.1
   * - ``detector`` (release 1.1)
     - ``SIGNOFF PASS``, 27 checks passed, as in release 1.1
   * - ``detector_eco``
     - ``SIGNOFF PASS``, 29 checks passed, ``frozen`` and ``equiv`` among them,
       and both faults caught by the bench
   * - ``cca_top`` (release 1.1)
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on its tool row
   * - ``cca_top_eco``
     - ``SIGNOFF OPEN``, 28 checks passed, ``drc`` open on the same tool row
       (5,199 M4.W.3 markers, all on the SRAMs) and ``frozen`` on a tool row
   * - own checks, both designs
     - all passed: scan shift (39 chains), reset (18,363 and 18,387 flop
       bits known), flat timing (0 of 6 sessions failed), targets, clock
       targets (0 of 14 failed), SRAM markers, power split, and
       ``eco-top-frozen``

Excerpts of the five runs are in ``runs/excerpts/*-release-1.2.txt``. The
ECO top's run ended::

   OPEN  frozen       0 of 1 items passed
   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN cca_top_eco

Its ``frozen`` check stops with "frozen.start is the final layout itself",
because the ECO leaves the top's own database as release 1.1 routed it.
``make eco-top-frozen`` found the top's DEF and netlist equal to release
1.1's byte for byte (129,334 placed components), and that stands in for the
check. So the ECO'd top has one more open row than release 1.1's, and
every check that ran passed as in release 1.1.

The frozen figures of the detector: 95 cells added (target at most 120),
none removed, resized or moved, 181 nets routed again (at most 340), and the
clock tree changed only by the 24 new registers that the table excepts.

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - detector 1.1 -> 1.2
     - cca_top 1.1 -> 1.2
   * - verdict
     - PASS (27) -> PASS (29, with frozen and faults)
     - OPEN (drc tool row) -> OPEN (drc and frozen tool rows)
   * - registers
     - 2,205 -> 2,229
     - 
   * - placed cells, sign-off
     - 10,281 -> 10,376
     - design 110,719 -> 110,814
   * - cell area, sign-off (um2)
     - 1,717.0 -> 1,732.3
     - 714.4 -> 714.4 (own logic)
   * - hold buffers
     - 501 -> 506
     - 1,174 -> 1,174
   * - wire length (um)
     - 51,241 -> 53,045
     - 
   * - setup WNS func SS / TT / FF (ps)
     - +58.2 / +150.7 / +176.0 -> +58.6 / +150.1 / +175.6
     - +196.3 / +353.8 / +378.4, unchanged
   * - setup WNS shift SS (ps)
     - +2820.2 -> +2820.8
     - +499.1, unchanged
   * - hold SS / TT / FF, every mode (ps)
     - +9.5 / +8.6 / +7.6 -> +11.2 / +8.7 / +5.7
     - +29.6 / +17.5 / +9.9, unchanged
   * - flat timing, every mode
     - 
     - setup SS +50.7 ps, hold FF +6.8 -> +6.6 ps
   * - insertion and skew at SS (ps)
     - 185.5 / 20.0 -> 186.9 / 20.7
     - unchanged
   * - scan chains
     - 573, 533, 546, 553 -> 579, 539, 552, 559
     - 3 x 286 to 300, unchanged
   * - power at TT (mW)
     - 2.265 -> 2.283
     - 171.578 -> 171.596 with the partitions
   * - static IR drop
     - 0.11% -> 0.11%
     - 1.47% -> 1.47%
   * - metric path, worst slack (ps)
     - 
     - +506.8 -> +507.9
   * - coverage (lines, branches)
     - 99.1%, 95.8% -> 99.1%, 96.3%
     - 98.6%, 96.3% -> 98.6%, 96.4%
   * - mutants (all, control)
     - 29 of 30, 18 of 20 -> 29 of 30, 18 of 20
     - 29 of 30, 16 of 20 -> 29 of 30, 16 of 20
   * - latency, sample interval, BIST
     - 
     - 132 (workload) and 142 worst, 3.00, 2,646 cycles, unchanged

The detector's power split on the workload: registers 1.230 mW (1.223 in
release 1.1), clock tree 0.636 (0.627), hold buffers 0.032 (0.031), other
logic 0.385 (0.383). The hangover keeps ``pd`` busy one frame longer, so
the workload's word changes, but the figures of its latency are those of
release 1.1.

Hand-off
--------

``make handoff`` wrote 72 files: the ECO top's GDS, the ECO detector's LEF
and Liberty, the top's own Liberty written on them, the netlists, each
level's parasitics per corner as sign-off extracted and timed them (nine
SPEF files in place of release 1.1's three router extractions), the
constraints, the 27 resolved constraint files and the documents. All 54
setup and hold figures read back equal sign-off's of this run
(``runs/handoff.rst``).

What stays open
---------------

- ``drc`` at both tops, the tool row of the SRAMs without layout.
- ``frozen`` at the ECO top, the tool row above, with ``make
  eco-top-frozen`` standing in.
- The detector's dropped-cycle rules (design review items E1 and E2) are
  not reached by any simulation, since the top's ports can't drop a
  detector cycle. Equivalence holds the netlist to the RTL.
- Hold at FF in the ECO detector is +5.7 ps, its 5 ps margin, on a new scan
  link between two new registers. Flat hold at FF is +6.6 ps.
- The top's clock report and its clock targets are release 1.1's; the
  detector's own registers arrive 1.4 ps later than in release 1.1.
- The SRAM figures rest on the kit's typical-only SRAM views, so they are
  estimates. The flow's own stages still read the kit's clock-gate Liberty
  unchanged; only the ECO's repair reads it with the condition removed.
