ECO stage
=========

The routed levels met setup and hold, but extraction read 13.3 to 13.7 ps of
hold at FF in every mode, under the 15 ps margin that the clock tree and
global route stages repair to. The worst ends are scan inputs behind a bare
QN to SI wire, as in the channelizer::

   u_correlator.lag_info[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  146.10  159.41   13.30 (MET)
   u_correlator.lag_info[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  146.05  159.80   13.76 (MET)

A new stage, ``flow/eco.tcl``, now stands between the detailed route and the
final checks (``route.odb`` to ``eco.odb``). It extracts the routed database
with the kit's rules, as the routed timing does, and times every mode at SS
and FF. Where setup is under 0 ps, hold under 15 ps or a slew, capacitance or
fanout limit is broken, it repairs by sizing and buffering with the margins
of the earlier stages. Only new and resized cells are legalized, since the
standing cells are locked around the detailed placement. The nets that
gained or lost a pin, and every net of a new, resized or moved cell, lose
their wires and are routed again incrementally. Fill and the supplies go in
as at the detailed route. The stage writes ``build/LEVEL/eco.rpt`` with the
cells it changed and the slack of each scene before and after. With nothing
to fix it copies the routed database and DEF on unchanged.

The runs were::

   make route-channelizer route-detector THREADS=4
   make abstract-channelizer abstract-detector THREADS=4
   make route-cca_top THREADS=4
   make flat-timing CHECK_THREADS=4

They ran at commit 66695eb. The thread count differs from the build before,
so every stage ran again from synthesis. The partitions' stages before the
ECO gave the same figures as before.

What the stage did
------------------

From ``eco.rpt`` of the channelizer::

   eco channelizer: setup below 0 ps in {}, hold below 15 ps in {func_fast bist_fast shift_fast}, slew, capacitance and fanout violations 0/0/0
   eco channelizer: 0 cells sized, 21 cells added, 0 removed, 0 old cells moved, 42 nets routed again, 0 router markers
   eco channelizer: added 21 BUFx2_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - cells sized
     - nets routed again
     - router markers
     - stage time
   * - channelizer
     - 21
     - 0
     - 42
     - 0
     - 20 to 25 s
   * - detector
     - 16
     - 1 (``hold2064``, BUFx2 to BUFx4, moved in legalization)
     - 34
     - 0
     - 9 to 14 s
   * - cca_top
     - 12
     - 0
     - 24
     - 0
     - 14 to 16 s

Between ``route.def`` and ``eco.def``, no standing cell moved other than
``hold2064``. Only the nets of the new buffers changed, and at the detector
also the two nets of ``hold2064``. The final stage then read 0 router
markers, 0 wire faults and 0 antenna violations at every level.

Slack before and after
----------------------

Slack in ps, from ``eco.rpt``. The bist mode reads as func at every level.
The routed timing (``final_timing.log``) read the same figures as the
"after" column.

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS
     - setup shift SS
     - hold FF, every mode
     - hold SS, every mode
   * - channelizer
     - +8.1 / +8.1
     - +2824.4 / +2824.4
     - +13.3 / +15.1
     - +33.1 / +37.3
   * - detector
     - +47.0 / +47.0
     - +2789.5 / +2789.5
     - +13.3 / +15.1
     - +35.9 / +37.2
   * - cca_top
     - +124.8 / +124.8
     - +478.3 / +478.3
     - +13.7 / +15.1
     - +35.6 / +38.1

TNS is 0 before and after at every level. Cell area rose from 3,902.0 to
3,903.5 um2 at the channelizer and from 1,872.0 to 1,873.2 um2 at the
detector.

The top
-------

The partitions' new abstracts rebuilt the top from its floorplan. Its routed
setup in func fell from +166.3 to +124.8 ps before the ECO, on the top's own
configuration crossing (``u_config_crossing.core_values``). That is not the
ECO's doing. The top rebuilt on the old abstracts at the same thread count
gave +166.3 ps again, and there the ECO added 5 buffers and took hold at FF
from +13.5 to +15.0 ps.

Flat timing of the three routed levels read hold at FF of +10.6 ps, against
+13.3 ps in the build before this change. The worst ends are the chain inputs at the top, such as
``rx1_q[8]`` into ``u_input1.sample_q[8]``. Alone, the top times that path
at +20.3 ps, because its input delay follows the mean clock arrival of the
top's registers (249.5 ps), while the flat mean includes the partitions'
registers (239.7 ps). The ECO times each level alone, so it can't see this.
Hold still meets, but under the 15 ps margin.

Sign-off slack
--------------

``signoff run signoff/LEVEL.toml --only slack -j 4 --out build/signoff/eco_LEVEL``
passed at every level (SIGNOFF PARTIAL, since the other checks were left
out). The earlier figures are those of the whole sign-off runs in the table
of runs.

.. list-table::
   :header-rows: 1

   * - level
     - setup, earlier / now (ps)
     - hold, earlier / now (ps)
   * - channelizer
     - +16.1 / +16.1
     - +13.4 / +14.6
   * - detector
     - +54.4 / +54.4
     - +13.4 / +13.9
   * - cca_top
     - +169.2 / +123.2
     - +13.0 / +14.5

Sign-off reads hold at the detector 1.2 ps under the flow's +15.1 ps. The
top's setup follows its rebuild, as above.

Checks of the stage
-------------------

- No change: the stage was run once more on each level's ``eco.odb`` as its
  ``route.odb``. Every level reported ``nothing to fix, the routed database
  goes on unchanged``, and its ``eco.odb`` and ``eco.def`` were byte for
  byte equal to the inputs.
- Bad input: with ``route.odb`` of the channelizer taken away (make with
  ``-o`` on it and ``-W flow/eco.tcl``), the stage stopped with ``[ERROR ORD-0007]``. Make exited
  with 2, no ``eco.odb.sum`` was written and the final stage did not run.
- Setup: no level misses setup, so the setup repair was tried on a copy of
  the routed channelizer with a 925 ps clock in func and bist. Setup there
  went from -7.9 ps (TNS -20.8) to +1.9 ps with 5 cells resized (4 of them
  to another threshold voltage), beside the 21 hold buffers. 64 nets were
  routed again, with 0 router markers.

Not checked
-----------

- The second detailed route that the stage runs when the first one stops
  (as for DRT-1231) never ran. No route stopped.
- ``repair_design`` never ran, since no level broke a slew, capacitance or
  fanout limit.
- The flat hold of +10.6 ps at the top's chain inputs was not repaired.
- No whole sign-off run was made on the new databases, only the slack
  checks above.
