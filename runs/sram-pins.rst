SRAM pin shapes in the partitions' GDS
======================================

The top's DRC finds 5,237 markers of rule M4.W.3 (an M4 shape whose
vertical width is an even multiple of the minimum width), all inside the
24 SRAM outlines. Every marker is a vertical edge 96 nm long. They are the
M4 pads of the grid's V4 vias onto the SRAMs' M4 supply pins. The kit ships
its SRAMs without layout, so the partitions' GDS holds each SRAM as an
empty cell, and each pad stands alone where the SRAM's own layout would
hold a pin stripe under it.

We evaluated a stand-in at that cause: each SRAM cell in the partition's
GDS carries the pin shapes of its LEF as drawn M4 (40/0) with one label a
pin (40/251), as the kit's cells draw them, and nothing else. A trial copy
of the GDS merge drew them, the channelizer's GDS was streamed again from
its routed DEF (tree of 86499af), and five 10 um windows were cut from the old
and the new GDS, flattened, and run through the same KLayout deck that the
top's sign-off run used. The windows cut cells at their edges, so both
versions show the same markers of those cut cells; the table compares the
rules that differ.

.. list-table::
   :header-rows: 1

   * - window (um)
     - over
     - M4.W.3 old, new
     - M4.S.2 old, new
     - M4.S.3 old, new
   * - 55-65 x 60-70
     - lag memory, west edge with its pins
     - 364, 0
     - 0, 10
     - 0, 16
   * - 5-15 x 110-120
     - product bank 0, inside
     - 468, 0
     - 0, 0
     - 0, 0
   * - 10-20 x 120-130
     - product bank 0, east edge with its pins
     - 312, 0
     - 0, 14
     - 0, 24
   * - 0-10 x 20-30
     - delay line, inside
     - 182, 0
     - 0, 0
     - 0, 0
   * - 2-12 x 150-160
     - correlation sums, inside
     - 78, 0
     - 0, 0
     - 0, 0

The pin stripes remove every M4.W.3 marker, as the pads merge into them.
They bring rule M4.S.2 (horizontal M4 spacing of 40 nm), which is not one
that stock blocks break, at the SRAMs' pin edges::

   M4.S.2 edge: (57.004,61.176;57.004,61.152)
   M4.S.2 edge: (57.028,61.152;57.028,61.176)

The kit's LEF puts each signal pin (0 to 0.024 um from the pin edge) 24 nm
from the end of the supply stripe on the same row (from 0.048 um), wherever
a pin row meets a stripe row. The router's wire onto the pin ends at the
same place, so a stand-in that draws the supply stripes alone gives the
same markers between the wire and the stripe. No drawing of the LEF's pins
is clean against the deck, and the markers would only move from inside the
SRAMs to their pin edges.

The partitions' own runs note that they take their black-box SRAMs as
their LEF pins (``note: black boxes with no layout, taken as their LEF
pins``), and count no marker that lies on those pins. At the top the SRAMs
sit inside the partitions' GDS, and sign-off draws no pins for them there.

The stand-in fails the condition that the top's DRC show no rule beyond the
stock ones, so it was dropped. LVS and the partitions' whole runs were not
run on it. The tool row for M4.W.3 stays in ``signoff/pending``, and
``make sram-markers`` stays with it. Only a layout of the kit's SRAMs, or a
DRC window rule that leaves the partitions' macros out as the partitions'
own runs do, would settle the item.

Second try with sign-off 1.6d
-----------------------------

The tool row was tried again on the release layout, rebuilt from 72e00eb
at 8 threads, with one run of the DRC alone::

   signoff run signoff/cca_top.toml --only drc -j 8 --out build/signoff-retry/cca_top

It read the same count on the same 183 of 912 windows, in 1,657 s::

   OPEN  drc          3 of 4 items passed, 1657 s
           fail rule/M4.W.3: 5213 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (165.19, 169.15) in cca_top, ...
           note: 245407 markers lie in 13 rules that stock blocks break too, and are not judged

The row stays as it was.
