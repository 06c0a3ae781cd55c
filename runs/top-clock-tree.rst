The top's clock tree after the merged RTL
=========================================

The first scratch builds of the merged RTL missed the top's clock targets
of the specification's section "Insertion delay and skew", which release
1.2 had met on release 1.1's layout. Every figure here is from ``make
clock-report clock-targets`` on scratch builds, extracted wires at SS.

.. list-table::
   :header-rows: 1

   * - build
     - top ``clk`` registers, insertion / skew (ps)
     - partition registers through the top (ps)
     - targets missed
   * - release 1.2 (release 1.1's top)
     - 406.7 / 33.4
     - 414.3 to 438.2
     - 0
   * - merged RTL, detector outline grown
     - 455.4 / 43.5
     - 461.6 to 470.0
     - 7
   * - detector at its freeze outline
     - 434.4 / 42.9
     - 446.9 to 449.9
     - 1 (skew)
   * - early leaves delayed on the routed top
     - 441.5 / 33.2
     - 446.9 to 449.9
     - 0
   * - with spare cells
     - 465.0 / 21.3
     - 480.2 to 495.9
     - 6
   * - clock port central, no overshoot at the pins (a39d270)
     - 419.2 / 33.3
     - 423.2 to 430.8
     - 0

Causes
------

- The merged RTL grew the detector's outline from 113.67 to 114.10 um,
  because the floorplan sized it from cell area. That moved the top's rows
  and pins. The outline is now fixed at the freeze's (8962b6b).
- The tree builder balances the branches under the top's clock gates
  against the free leaves only coarsely. On extracted wires small free
  leaves sat 20 ps ahead of the mean and the gated branches 20 ps behind
  it, while placement estimates had read every leaf within 17 ps. Leaves
  more than 10 ps early now get a delay buffer in the routed ECO stage
  (6c97ebd). Sizing the leaves there instead had moved the skew the wrong
  way (44.9 ps), and moving the gates up the tree overshot by a whole
  level.
- ``place_pins`` put the clock port 41.7 um east of the west end of its
  group, away from the die's centre, and the partition pins' loop added a
  24 ps delay buffer to pins that were only 8.4 ps early. The pins reached
  247 ps and the top's registers, balanced to them, 465 ps. The clock port
  now takes the group's west end, and a pin is delayed only while it is
  early by more than half a buffer (a39d270).

Removing the spare cells from the same placement gave the same tree, so the
spare cells were not the cause of the last miss; the placement of the top
had moved with the partitions' new views. The builder's tree depth (up to
14 levels at the top) was not changed, so the top's insertion still
follows its placement by some tens of picoseconds from one layout to the
next.
