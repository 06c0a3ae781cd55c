Functional ECO of the detector
==============================

Release 1.1's detector reported the raw packet-detect condition and
punctured the primary like any other subchannel. Release 1.2 adds the
one-frame hangover and the unpunctured primary (interface specification,
section "Detector") as a functional ECO on release 1.1's routed databases,
whose RTL, bench, cases and scripts stay as they are.

How it is built
---------------

``eco/eco.mk`` applies ``eco/model.patch``, ``eco/rtl.patch`` and
``eco/tests.patch`` to a copy of the sources under ``build/eco``, generates
the cases again from the patched model and synthesizes the patched detector
(``build/detector_eco/synth.v``). The layout ECO then runs as stages of its
own in ``build/detector_eco``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``route.odb``
     - ``flow/functional_eco.tcl``
     - takes the fill out of release 1.1's ``final.odb``, creates the new
       cells by query and wires them, places them among the locked standing
       cells, stitches the new registers into the chains, routes the nets
       that changed, fills again and routes in detail
   * - ``eco.odb``
     - ``flow/eco.tcl``
     - the release's repair on extracted wires in every mode at SS and FF,
       with the clock gates' falling-arc condition taken out of the
       sequential Liberty, so that ``shift`` times the registers behind
       clock gates as sign-off does; standing cells may be buffered around
       but not sized
   * - ``final.odb`` to ``final.gds``
     - the release's ``final.tcl``, ``final_timing.tcl`` and ``gds.py``
     - supplies, checks, extraction and routed timing, GDS
   * - views
     - ``flow/abstract.tcl``, ``flow/timing_view.tcl``
     - LEF, then the Liberty of each corner in a session of its own, into
       ``build/abstracts_eco``
   * - top
     - ``eco/eco.mk``
     - the top's routed database copied as it is, and its GDS merged again
       with the ECO'd detector

The first runs were ``make eco-layout THREADS=8`` and ``signoff run
signoff/detector_eco.toml`` at ba12b47, on release 1.1's databases. The
release 1.2 run (``runs/release-1.2.rst``, a fresh clone of 4adf087) built
the same layout, cell for cell and with the same slack, and the figures
below are from it. Every ECO stage takes a few seconds, 44 s from the
patched synthesis to the top's GDS.

What the ECO added
------------------

From ``build/detector_eco/functional_eco.rpt`` and ``eco.rpt``::

   functional eco: 8 loads of the packet-detect result moved to the reported value
   functional eco: 90 cells added, legalized at most 6.40 um from their targets
   functional eco: 152 nets routed again
   functional eco: 0 router markers
   eco detector: 0 cells sized, 5 cells added, 0 removed, 0 old cells moved, 10 nets routed again, 0 router markers

.. list-table::
   :header-rows: 1

   * - logic
     - cells
     - where (um, the die is 113.67 x 23.76)
   * - hangover registers
     - 16
     - x 55.4 to 60.5, y 13.0 to 16.5, beside the subchannels' state registers
   * - raw result for the hangover, reported packet detect, result flag
     - 3
     - x 55.8 to 79.2, y 17.0 to 17.3
   * - hangover select
     - 22
     - x 70.9 to 92.8, y 15.1 to 17.6
   * - new-configuration flag beside the packet-detect stages
     - 12
     - x 50.0 to 61.5, y 14.8 to 18.1
   * - configuration flags
     - 9
     - x 53.6 to 77.2, y 10.8 to 17.3
   * - primary mask
     - 28
     - x 82.7 to 91.0, y 17.0 to 20.2, beside the word register
   * - hold buffers of the repair
     - 5
     - at the scan inputs of five new hangover registers

.. image:: ../doc/images/detector_eco.png

The picture shows the routed detector with the ECO's cells in red and its
hold buffers in blue (``make doc/images/detector_eco.png``, from the release
1.2 run). Sign-off counts 95 cells added, none removed, resized or moved, and
181 nets routed again, against the targets of at most 120 and 340.

The six new registers of each chain went in after the nearest register of
the chain, from 0.4 to 31.3 um away. The chains went from 573, 533, 546 and
553 flops to 579, 539, 552 and 559, and the scan shift simulation passes
through all four. The wire length grew from 51,241 to 53,045 um, most of it
on the nets that took a new pin at the far end of a long net: the reset
register's output, the scan enable, and the gated clocks.

Timing before and after
-----------------------

Sign-off slack of the detector in ps, release 1.1 against the ECO. Setup
hardly moves: the new paths run from the result's subchannel through the
select and the reported value into the old logic, and stay off the worst
paths.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``, ``bist``
     - +58.2 / +58.6
     - +150.7 / +150.1
     - +176.0 / +175.6
     - +9.5 / +11.2
     - +8.6 / +8.7
     - +7.6 / +5.7
   * - ``shift``
     - +2820.2 / +2820.8
     - +2868.7 / +2868.1
     - +2894.0 / +2893.6
     - +9.5 / +11.2
     - +8.6 / +8.7
     - +7.6 / +5.7

Hold at FF is now the margin: the repair aims at 5 ps, as in release 1.1,
and the worst end is a new scan link between two new registers. Flat timing
across the levels with the ECO'd detector reads +50.7 ps of setup at SS and
+6.6 ps of hold at FF in every mode (release 1.1: +50.7 and +6.8 ps).

What failed on the way
----------------------

- The first trace of the chains stopped after 367 and 23 registers in two
  chains, because the release's repair had put inverter pairs on some shift
  paths. The trace now passes through inverters as well as buffers, and
  finds the 2,205 registers.
- Widening the packet-detect sideband by one bit renamed every sideband
  register, because synthesis flattens the stages' array. The flag now has
  its own array beside the sideband, and release 1.1's register names all
  stand.
- Marking the standing cells as not to be touched before the edits stopped
  the move of the packet-detect result's loads (ODB-0370). They are marked
  after the edits, for the repair stage.
- Sign-off's netlist reader stopped on a cell and a net of the same name,
  and 109 nets lacked parasitics because new names carried unescaped
  brackets. Gates are now named ``eco_`` with the signal they drive, nets
  after the signal, and indices follow an underscore.
- Sign-off can't read the router's database (schema 0.139 against 0.129), so
  the frozen start is release 1.1's routed DEF.
- At the top, sign-off refuses a frozen start that equals the final layout,
  which the ECO leaves unchanged. ``make eco-top-frozen`` compares the top's
  DEF and netlist with release 1.1's byte for byte instead, and the item
  stands as a ``tool:`` row in ``signoff/pending``.
- A fault patch applied by hand to the copy made synthesis drop the flag's
  registers, and the ECO stage stopped on the missing register name, as
  meant. The copy was made again from the patches.

Not checked
-----------

- The dropped-cycle rules (review items E1 and E2) are in the RTL and the
  specification, and the equivalence check holds the netlist to the RTL, but
  no simulation reaches a dropped detector cycle from the top's ports.
- The repair works at SS and FF. TT is timed by sign-off only.
- The top's clock report is release 1.1's. The detector's registers arrive
  1.4 ps later inside the partition (186.9 against 185.5 ps), which the
  top's figure for them (429.6 ps, at most 450) leaves out.
- The standing cells keep their do-not-touch mark in the ECO's database.
