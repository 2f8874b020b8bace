Run 24: make signoff from a clean checkout, stopped after detailed routing
==========================================================================

Run 24 is ``make signoff NUM_CORES=8 ECO_THREADS=8`` on a fresh clone of main at commit 3982fb9,
with an empty build folder, on the machine that replaced run 23's. It started at 13:54. It is run
23 again from the start, since run 23's build folder went with its machine. It reached the
post-route stage and was stopped there when the session landed; the detailed route's database,
``5_2_route.odb``, and every stage before it are kept in its build folder, from which ``make
signoff`` goes on where that folder survives.

Stages reached
--------------

.. list-table:: Stage times of run 24, from the files' times and the logs
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - time
     - result
   * - synthesis
     - 1.5 min
     - ``1_synth.v``
   * - floorplan, power grid
     - 14 s
     - ``2_floorplan.odb``, ``3_pdn.odb``
   * - global placement
     - 1.5 min
     - ``4_global_place.odb``
   * - detailed placement
     - 8.5 min
     - ``5_detail_place.odb``
   * - clock tree
     - 2.6 min
     - ``4_cts.odb``
   * - global route (func session, shift-mode hold session, timing session)
     - 16.5 min
     - ``5_1_grt_func.odb``, ``5_1_grt.odb``
   * - detailed route, first pass
     - 1 h 26 min 33 s
     - 0 violations (54,719 after the first iteration, 23,618 after the second); 70 antenna
       nets, 88 diodes
   * - detailed route, first antenna round
     - 1 h 10 min 56 s
     - 0 violations; 5 antenna nets, 6 diodes
   * - detailed route, second antenna round
     - 1 h 41 min 9 s
     - 0 violations; 1 antenna net, 1 diode
   * - detailed route, third antenna round
     - 3 min 39 s
     - 0 violations, 0 antenna nets; ``5_2_route.odb`` written at 19:05, 4 h 38 min after the
       router started
   * - post-route stage
     - stopped
     - started at 19:05 and stopped unfinished when the session landed, before 19:53
   * - finish, GDS, views, ECO stages, own checks, sign-off
     - not reached
     - -

A CI run of commit 300c976 on a separate clean clone, with 4 threads, built the same
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb`` and ``4_global_place.odb`` byte for byte (compared
with ``cmp``), so these stages gave the same files at 4 and at 8 threads. The databases of runs
18, 20 and 23 went with the old machine, so run 24's files were not compared with theirs. Run 24's
antenna rounds found 70, 5 and 1 nets, as run 18's did (runs/18_fixed_outline.rst), and its
first round placed 88 diodes, as run 23's did.

Time
----

Placement and the clock tree ran about 1.4 times faster than in run 23, and the detailed
router's first pass took 1 h 27 min (run 18: 1 h 15 min, run 23: 1 h 36 min). The antenna rounds
are mostly single-thread iterations on a few stubborn regions: the first took 71 min (run 18: 73),
the second 101 min (run 18: 70), with its last iterations at 13 to 17 min each on one or two
violations. The base reaches its GDS about 6.5 hours after an empty start
on this machine (synthesis to the end of detailed routing took 5 h 11 min, and the post-route
stage took 64 min in run 20), so the session's landing stopped the run in the post-route stage.

Not done in this run
--------------------

The post-route stage, finish and GDS, the views, both ECO stages, the own checks and all three
sign-off runs. No figure of this run replaces one of runs 20 and 22.
