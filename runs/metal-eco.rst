Metal-only ECO
==============

Release 1.4 makes the change after release 1.3 (specification, sections
"RTL change after the freeze" and "Metal-only ECO") on release 1.3's routed
detector and top, with their spare cells alone. The figures below are the
ECO stages' own reports (``build/*_eco/eco.rpt``) and ``make eco-spares``
of the release 1.4 run; a scratch build of release 1.3's databases gave the
same reports byte for byte.

Base
----

The base levels build from the tree's RTL with the two fault patches
applied (``build/base/rtl``), which equals release 1.3's RTL file for
file. In the release 1.4 run every level's synthesized netlist, routed
netlist and routed DEF equal those of release 1.3's release run, a fresh
clone of a39d270 (``cmp`` of ``synth.v``, ``final.v`` and ``final.def`` at
all three levels; ``runs/release-1.4.rst``).

Detector
--------

One mux spare, as an OR of the inverted accept and the inverted configured
bit of the last packet-detect stage, takes the place of accept at the gate
that joins accept and valid for every subchannel's state write.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - pins
   * - ``spare_3_mux_0`` (AO22x1)
     - (40.91, 11.74)
     - A1 on accept's QN, 7.8 um from ``u_packet.sideband[90]``; B1 on the
       configured bit's QN, 7.3 um from ``u_packet.sideband[88]``; A2 and B2
       on the cluster's TIEHI, 2.6 um; Y to the write gate ``_10055_/A``,
       9.1 um

Five nets were routed again (the two QN nets, the new net to the gate, and
the cluster's two tie nets), with 12.7 um of wire before and 35.9 um after,
and no router marker. No other net's wires changed (DEF against the base),
and every component, fill included, kept its master and place.

.. list-table:: The stage's timing on OpenROAD's extraction, WNS in ps, setup / hold
   :header-rows: 1

   * - scene
     - before
     - after
   * - ``func`` and ``bist`` SS
     - +42.2 / +6.1
     - +42.1 / +6.1
   * - ``func`` and ``bist`` FF
     - +175.3 / +5.5
     - +175.3 / +5.5
   * - ``shift`` SS
     - +2824.8 / +6.1
     - +2824.8 / +6.1
   * - ``shift`` FF
     - +2893.3 / +5.5
     - +2893.3 / +5.5

Top
---

The read data of ``ID`` is combinational from the address, and bit 31 is
set by the ID word alone, so the net ahead of its output buffer is the ID
select. A mux spare as an OR joins the select into bit 1, and an inverter
and a NOR2 take it out of bit 0, each ahead of the bit's output buffer.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - pins
   * - ``spare_5_mux_0`` (AO22x1)
     - (310.20, 173.21)
     - A1 on bit 1's old net, 148.5 um from ``load_slew1859``; B1 on the
       select, 151.9 um from its driver ``_2774_``; A2 and B2 on the
       cluster's TIEHI; Y to ``output1219/A``, 143.7 um
   * - ``spare_5_inv_0`` (INVx1)
     - (308.80, 173.21)
     - A on bit 0's old net, 143.5 um from ``rebuffer854``
   * - ``spare_5_nor2_0`` (NOR2x1)
     - (308.56, 173.21)
     - A from the inverter, 0.2 um; B on the select, 1.6 um from the mux's
       B1; Y to ``output1208/A``, 144.3 um

Eight nets were routed again, with 84.0 um of wire before and 769.0 um
after, and no router marker. No other net changed.

.. list-table:: The stage's timing on OpenROAD's extraction, WNS in ps, setup / hold
   :header-rows: 1

   * - scene
     - before
     - after
   * - ``func`` and ``bist`` SS
     - +191.3 / +30.4
     - +191.3 / +30.4
   * - ``func`` and ``bist`` FF
     - +359.6 / +9.3
     - +359.6 / +9.3
   * - ``shift`` SS
     - +464.1 / +25.1
     - +267.2 / +25.1
   * - ``shift`` FF
     - +698.2 / +9.0
     - +602.3 / +9.0

``shift`` setup at SS is the read path from ``apb_paddr`` to ``apb_prdata[1]``,
whose budget leaves 1 ns between the ports; it gives 197 ps for the wires
to the east cluster and back. Hold at FF stays the base's, 9.3 ps in
``func``, under the top's 10 ps margin as sign-off reads it (the base was
repaired to 10 ps on the router's extraction, which reads hold up to 1.5 ps
better). No endpoint's hold moved.

The pictures show each changed area, the changed nets over the level's
cells and lowest metals with the used spares in purple
(``make eco-images``).

.. image:: ../doc/images/detector_eco.png

.. image:: ../doc/images/cca_top_eco.png

Spares left
-----------

``make eco-spares`` on the changed databases, against the reach with one
cluster taken out (``make spares-one-cluster`` on the base: 30.9, 44.5 and
241.4 um, targets 33, 26 for the unchanged channelizer, and 242 um):

.. list-table::
   :header-rows: 1

   * - level
     - taken
     - free
     - worst reach of a used kind
     - worst reach of an untouched kind
   * - channelizer
     - 0
     - 240
     -
     - 24.4 um (``tielo``)
   * - detector
     - 1 (mux)
     - 99
     - 23.6 um (mux)
     - 19.5 um
   * - cca_top
     - 3 (mux, inv, nor2)
     - 57
     - 236.0 um (nor2, from the north-east corner)
     - 138.1 um

Trials
------

The top's first trials took their spares elsewhere, and each failed a
target:

.. list-table::
   :header-rows: 1

   * - cluster
     - what failed
   * - ``spare_4``, the nearest (north middle), beside the core clock's root
       buffer
     - Its wires ran along the clock trunk and coupled into it: the trunk's
       first two nets gained 0.2 and 0.4 fF, and every register behind it
       arrived 0.7 to 1.0 ps later. Two configuration-crossing endpoints at FF
       fell below the 10 ps margin
       (``core_values[17]`` 10.18 to 9.21 ps, ``core_values[19]`` 10.74 to
       9.76 ps). The stage's repair buffered both with inverting spares, the
       last from ``spare_3``, 123 um away, and left ``oai22`` 253.7 um from
       the north-west corner, past the reach target.
   * - ``spare_4``, with the change's nets at twice the spacing
     - Hold at 10.0 ps, but the router moved 16 neighbours to make room.
   * - ``spare_4``, with the change's nets kept to M2 and M3
     - The router took 508 nets as misrouted and routed them again.
   * - ``spare_1``, south middle
     - 1,182.6 um of wire; the x1 spares broke the slew limit at both output
       buffers (414 ps against 320 ps) and at the mux (392 ps).
   * - ``spare_5``, north-east, kept
     - no miss; reach 236.0 um against the measured one-cluster figure.

The specification's first estimate of the top's one-cluster reach, 216 um,
would have failed ``spare_5`` too. Measured over every cluster it is
241.4 um, and the target is that figure rounded up, as for the other
levels.

Along the way
-------------

* The first stage judged the change on the router's extraction. On
  OpenROAD's, which equals sign-off's, the base's own hold at FF is 9.0 to
  9.3 ps at the top, under the 10 ps margin to which the base was repaired.
  A break is therefore a fall from the margin or by more than 1 ps, not any
  endpoint under the margin.
* The stage checks neither slew nor capacitance; sign-off's ``electrical``
  showed the ``spare_1`` trial's slew.
* The two new fault patches first lacked the line that marks them as
  deliberate test bugs, and sign-off's faults check stopped on them.
* The top's wires run over the detector on the top's upper layers.
  Coupling from them into the detector's own nets is in no extraction here,
  as for every wire of the top.
