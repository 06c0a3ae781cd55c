CI lanes
========

The last CI run took 1,139 s against the aim of 20 minutes, with four lanes
at 2 threads each. To see where the time goes, each lane was run alone, one
after another, in a fresh clone of 86499af, at the thread count that CI
gives it::

   make ci-lane-1 CI_THREADS=2    # and lanes 2, 3 and 4 in turn

The machine was shared with other work (load average about 15 on 15 cores),
so the figures are on the high side. The lane of the top, 1,182 s, is close
to the 1,139 s of the last CI run, which it bounds. In the clone the lock
check had no lock folder beside it and was not applicable, which costs no
time.

.. list-table::
   :header-rows: 1

   * - lane
     - step
     - s at 2 threads
   * - 1
     - ``model``, ``function-channelizer``
     - 3, 498
   * - 2
     - ``function-detector``
     - 263
   * - 3
     - ``function-cca_top`` (bench and coverage 242, mutants 940)
     - 1,182
   * - 4
     - ``place-channelizer``, ``floorplan-check``, ``equivalence-channelizer``,
       ``early-channelizer``, ``early-detector``, ``early-cca_top``
     - 37, 3, 26, 507, 191, 167

The top's mutants (55 drawn) run the bench side by side, as many as the
thread count allows, and so do the 12 timing sessions of the channelizer's
early run (three modes at three corners, and an audit per mode at SS). Lanes
1 and 2 had time to spare.

The lanes now have thread counts of their own, 2, 2, 5 and 3, 12 in all,
and ``early-cca_top`` moved from lane 4 to lane 2. No step was dropped.

.. list-table::
   :header-rows: 1

   * - lane
     - before (s, measured)
     - after (s, estimate)
   * - 1
     - 501
     - 501
   * - 2
     - 263
     - 430
   * - 3
     - 1,182
     - about 620
   * - 4
     - 931
     - about 530

The estimates scale the parallel parts by the thread count. They were not
measured, because a run of the new lanes side by side needs 12 threads. The
next CI run will show the real figure.

CI at the release
-----------------

``.ci/run`` ran in a fresh clone of 1d800e5 with an empty ``HOME``, on an
otherwise idle machine, after the release run had ended. It passed 10 of
10 steps in 529 s, against the aim of 20 minutes::

   ci function-detector        passed in 295 s
   ci early-cca_top            passed in 129 s
   ci function-channelizer     passed in 515 s
   ci function-cca_top         passed in 528 s
   ci: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - lane
     - threads
     - steps (s)
     - lane (s)
   * - 1
     - 2
     - ``model`` 2, ``function-channelizer`` 515
     - 517
   * - 2
     - 2
     - ``function-detector`` 295, ``early-cca_top`` 129
     - 424
   * - 3
     - 5
     - ``function-cca_top`` 528
     - 528
   * - 4
     - 3
     - ``place-channelizer`` 31, ``floorplan-check`` 3,
       ``equivalence-channelizer`` 21, ``early-channelizer`` 336,
       ``early-detector`` 106
     - 497

The lanes now end within 111 s of each other. The earlier figures were
taken on a loaded machine, so the gain of the thread counts alone is not
separated from the quieter machine here.

Release 1.4
-----------

``.ci/run`` in a fresh clone of 8d5c55c with an empty ``HOME``, beside the
release run of the same commit, passed 12 of 12 steps in 1,012 s. The
detector's functional checks now run the detector simulation beside the
top bench in their mutants, and its lane holds the detector simulation's
19 cases with their fault runs:

.. list-table::
   :header-rows: 1

   * - lane
     - threads
     - steps (s)
     - lane (s)
   * - 1
     - 2
     - ``model`` 1, ``function-channelizer`` 1,011
     - 1,012
   * - 2
     - 2
     - ``detector-sim`` 3, ``detector-sim-fault`` 5,
       ``function-detector`` 908, ``early-cca_top`` 69
     - 985
   * - 3
     - 5
     - ``function-cca_top`` 962
     - 962
   * - 4
     - 3
     - ``place-channelizer`` 25, ``floorplan-check`` 2,
       ``equivalence-channelizer`` 14, ``early-channelizer`` 298,
       ``early-detector`` 54
     - 393

The run stays within the 20-minute aim, with the release run's sign-off
sharing the machine for all of it.
