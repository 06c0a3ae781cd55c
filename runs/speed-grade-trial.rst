Speed-grade trial at 833 ps
===========================

Release 1.4's RTL was synthesized and laid out at the 1.2 GHz period
(833 ps) before any change for the grade: every level with scan, the RTL's
clock gates, 5% OCV and the SDC's uncertainty, through placement and on to
the routed database. The flow was release 1.4's, building from the RTL
with no ECO stage, and its outlines still followed from the cell area. The
paths were read with ``flow/path_classes.tcl`` at placement (ideal clocks,
placement estimates) and on the routed levels (the tree's latencies,
extracted wires), the 400 worst endpoints of each level in ``func`` at SS,
and sorted by unit and by cause. Sign-off's timing group ran on the routed
partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells, area (um2)
     - placed setup WNS (ps)
     - placed SLVT
     - routed setup / hold FF (ps), flow
     - sign-off setup / hold (ps)
     - routed SLVT
   * - channelizer
     - 22,923, 5,400.9 (941 ps: 21,925, 5,294.6)
     - +20.6
     - 27.4%
     - +48.1 / +5.3
     - +61.6 / +5.0
     - 32.7% (limit 28%)
   * - detector
     - 9,270, 1,445.1 (8,926, 1,423.1)
     - +47.2
     - 14.4%
     - +17.1 / +5.2
     - +24.8 / +2.2
     - 7.6%
   * - cca_top
     - 2,316, 377.2
     - +143.0
     - 0.5%
     - +182.3 / +10.0
     - not run
     - 3.5%

Every level met setup, so the trial found no path that misses. What it
found is the price: the channelizer reached 833 ps with SLVT on 32.7% of its
routed cells, against the specification's 28%. Synthesis alone mapped it
with 27.4%, and the repairs of the clock tree and routing stages added the
rest. The detector and the top are far inside the limit.

Path classes
------------

A class is the first that applies: a start or end at an SRAM pin, a hold
buffer on the path, a capture clock over 20 ps earlier than the launch
clock (routed only), wires over 30% of the data path, a stage over 70 ps,
and otherwise logic depth.

.. list-table::
   :header-rows: 1

   * - class
     - where (worst placed / routed slack, ps)
     - fix
   * - logic depth
     - channelizer: ``u_rotator`` products (+20.6 / +57.3), ``u_fft`` to
       ``u_fft.u_twiddle`` products (+28.0 / +48.1), the correlator's
       products from the lag memory's read register (+27.9 / +53.9) and
       the polyphase MACs (+29.1 / +52.9), 18 to 26 cells deep; detector:
       packet detect's squares and threshold product and the alignment sums
       (+47.2 / +17.1), 19 to 27 cells
     - RTL: the rotator's and the twiddle's multiplies are split across
       their two stages (specification, section "RTL change after the
       freeze"). Their input cones held about 3,600 of the channelizer's
       8,000 SLVT cells. The correlator and the MACs stay, since a cut
       there moves memory or accumulation cycles, and the detector stays,
       with SLVT on 7.6% of its cells.
   * - SRAM read
     - none: every SRAM output is registered in its collar first, and the
       worst memory pins had 314 ps (inputs) and 516 ps (outputs) at SS
     - none
   * - wire
     - top: chain input pins to ``u_input*`` (+336 ps placed); detector
       configuration inputs to the alignment sums (placed +74 ps and more)
     - none
   * - clock skew
     - channelizer: 37 routed MAC endpoints whose capture clock arrived
       21 to 35 ps before the launch clock (+52.9 ps); top: 329 routed
       aligner endpoints (+182 ps)
     - the skew limits derived again for 833 ps (specification, section
       "Insertion delay and skew"), and the channelizer's tree built to
       them
   * - hold buffers
     - routed port paths behind the hold budgets: detector metric inputs
       (+98 ps), top chain inputs (+227 ps)
     - the hold budget of the partitions' ports to 13 ps (below)
   * - repair left short
     - channelizer: 57 placed endpoints with one stage over 70 ps, the
       rotator's coefficient inverter driving 19 loads (``_36141_``) and
       the lag read data's fan-out into the correlator's products
     - the same paths as the logic depth class, fixed with it

The worst placed path, with its carry-save stages:

::

   Startpoint: u_rotator.rotation_im[12]$_DFF_P_
   Endpoint: u_rotator.product_im_im[31]$_DFF_P_
       19   17.0   92.4   43.6   92.8 ^ _36141_/Y (INVx2_ASAP7_75t_SL)
        1    1.7   44.8   30.0  331.2 v _36679_/CON (FAx1_ASAP7_75t_SL)
        1    1.6   61.7   78.0  455.6 v _36696_/SN (FAx1_ASAP7_75t_L)
        2    1.1   51.9   24.8  522.1 v _36750_/SN (FAx1_ASAP7_75t_L)
                               756.5   data arrival time
                                20.6   slack (MET)

Other findings
--------------

* The channelizer's outline grew with its cell area, to 65.934 x 164.16 um
  (10,823.7 um2 against the die-area limit of 10,727 um2), and the top's
  with it. The outlines are now fixed at release 1.4's, which the chip's
  floorplan holds. In that outline the trial's netlist fills 54.2% at the
  floorplan.
* Sign-off's ``sdc`` check failed the detector: its ports' minimum input
  delay of 15 ps is above 1.6% of the period, 13.3 ps. The partitions' hold
  budget is now 13 ps (specification, section "Hold budgets").
* The flow's routed timing read the detector 7.7 ps below sign-off (+17.1
  against +24.8 ps), from the router's extraction and its timing of gate
  inputs that share a net. Every routed stage now extracts and times as
  sign-off does.

Not run in the trial: the top's sign-off, flat timing, power and the
functional checks, which the release run covers.
