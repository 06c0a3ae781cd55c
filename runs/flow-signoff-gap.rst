Flow against sign-off
=====================

Release 1.3's routed timing in the flow read the detector's worst setup at
SS as +25.1 ps, where sign-off read +42.2 ps, and the flat timing, which read
the flow's parasitics, fell to +25.1 ps with it. We compared the two
path by path on the release 1.3 and 1.2 builds (fresh clones of a39d270 and
4adf087), timing every endpoint in one router session four ways: the
router's timer as the flow ran it and with ``set_joint_inputs 0``, each on
the flow's ``final.spef`` and on sign-off's ``parasitics/SS.spef``.

Cause
-----

Two causes, and neither changed between the releases:

* The router's timer times the inputs of a gate that share one net as
  switching together, and adds a delay for it. Sign-off's OpenSTA times
  each input alone. On release 1.3's worst path, ``_11059_`` (AO332x1) has
  A1, B1 and C1 on net ``_03376_``, as synthesis ties the inputs of its
  wide mux cells, and the router reads 56.0 ps there against sign-off's
  48.1 ps:

  ::

     C1 v -> Y v
     Table value = 46.08
     Inputs that switch together: delay 7.11, slew 1.70

* The router's extraction, with the kit's rules, reads 10.4 to 11.1% more
  wire capacitance than sign-off's on the partitions and 7.8 to 7.9% more
  at the top (detector 9.59 against 8.64 pF in release 1.3). None of its
  extraction options closed that. OpenROAD's extraction of the routed DEF,
  with the kit's via resistances set as sign-off sets them, gives sign-off's
  SPEF byte for byte, the date line aside, at all three levels
  (``flow/extract.tcl``).

With each input timed alone and sign-off's parasitics, the router gives
sign-off's figure to 0.1 ps at every level of both releases. The flow's
copy of the sequential Liberty, the derates, the clock propagation, the
constraints, the hold-repair change and the routing add nothing measurable.

The gap grew because the worst path changed. The merged RTL of release 1.3
made ``u_packet.sideband[18]`` the worst endpoint, through the AO332 above
and two nets of 33 and 35 loads where the extra capacitance costs most.
Release 1.2's worst path (``u_packet.product_low_high[29]``) had neither.
Measured this way the 1.2 gap is 3.9 ps (58.2 against 54.4 ps); the 4.1 ps
in release 1.3's record was not found again.

.. list-table:: Worst setup at SS in ``func``, ps
   :header-rows: 1

   * - release, level
     - flow
     - sign-off
     - gap
     - shared inputs
     - extraction
   * - 1.2 channelizer
     - 50.7
     - 59.4
     - 8.7
     - 3.6
     - 5.1
   * - 1.2 detector
     - 54.4
     - 58.2
     - 3.9
     - 0.3
     - 3.5
   * - 1.2 top
     - 174.3
     - 196.3
     - 22.0
     - 12.9
     - 9.0
   * - 1.3 channelizer
     - 40.4
     - 46.8
     - 6.4
     - 0.1
     - 6.2
   * - 1.3 detector
     - 25.1
     - 42.2
     - 17.1
     - 8.5
     - 8.5
   * - 1.3 top
     - 180.9
     - 191.4
     - 10.5
     - 4.8
     - 5.7

The terms are taken with the shared inputs first. In the other order the
detector's 17.1 ps splits into 12.4 ps of extraction and 4.6 ps of shared
inputs.

.. list-table:: The detector's worst endpoints, release 1.3, ``func`` SS, ps
   :header-rows: 1

   * - endpoint
     - flow
     - each input alone
     - and sign-off's parasitics
   * - ``u_packet.sideband[18]``
     - 25.1
     - 33.7
     - 46.1
   * - ``u_packet.u_re_square.middle_bottom[15]``
     - 35.5
     - 36.2
     - 42.2
   * - ``u_packet.u_power_square.middle_bottom[14]``
     - 38.4
     - 47.1
     - 55.3
   * - ``u_packet.u_re_square.middle_bottom[14]``
     - 40.7
     - 41.4
     - 47.6
   * - ``u_packet.u_power_square.top_middle[13]``
     - 43.4
     - 43.9
     - 56.4

The flow's worst paths are sign-off's. Only their order changes, because
the shared-input delay falls on some of them. The extra capacitance flatters
hold: with sign-off's parasitics flat hold at FF reads +1.8 ps at the top
where the flow's read +3.3 ps.

Fix
---

* ``tools/timer.tcl`` gives the router's timer ``set_joint_inputs 0``, and
  ``tools/tools.mk``'s ``timed_layout`` runs a stage's script after it.
* The flat timing (``make flat-timing``) reads each routed level's netlist
  and parasitics from its sign-off run, and compares each level with the
  figures in that run's ``report.json``. On release 1.3's runs it gave
  +46.7, +42.2 and +191.3 ps at the channelizer, detector and top, against
  sign-off's +46.8, +42.2 and +191.4 ps. Without the detector's SS
  parasitics, or without the top's ``report.json``, it fails.
* The metal-only ECO judges its change on OpenROAD's extraction, with each
  input timed alone, and the changed levels' routed timing, clock reports
  and Liberty views take the timer setting.

The base levels' stages keep release 1.3's timer and extraction, so that
they rebuild that release's layouts. The routed timing stage that the
changed levels share with them still writes ``final.spef`` with the
router's extraction, and the Liberty views are written from it, which is
pessimistic for setup by up to 8.5 ps and optimistic for hold by up to
1.5 ps. A full layout after this release should take ``flow/extract.tcl``
into the routed timing and give every stage the timer setting, which
changes every stage's hash.
