Run 23: make signoff from a clean checkout, ended in detailed routing
=====================================================================

Run 23 is ``make signoff`` on a fresh clone of main at commit 465e83c, with an empty build folder,
on 8 threads (``NUM_CORES=8 ECO_THREADS=8``, the defaults). It started at 09:23 and ended at about
14:10, when its machine was shut down during the detailed router's second antenna round. The
build folder and the log went with the machine, so the run could not go on from its stages; run
24 starts again from an empty build folder on a new machine. The figures below were read from the
log before the shutdown.

Stages reached
--------------

.. list-table:: Stage times of run 23, and whether the output equals the database of runs 18 and 20
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - time
     - output against the build of runs 18 and 20
   * - synthesis
     - 1.5 min
     - ``1_synth.v`` byte for byte the same
   * - floorplan, power grid
     - 10 s
     - ``2_floorplan.odb`` and ``3_pdn.odb`` byte for byte the same
   * - global placement
     - 2 min
     - ``4_global_place.odb`` byte for byte the same
   * - detailed placement
     - 12 min
     - ``5_detail_place.odb`` byte for byte the same
   * - clock tree
     - 3 min
     - ``4_cts.odb`` byte for byte the same
   * - global route (func session, shift-mode hold session, timing session)
     - 17.5 min
     - ``5_1_grt_func.odb`` and ``5_1_grt.odb`` differ in bytes (``5_1_grt.odb`` is 16 bytes
       longer); the DEF written from each (cells, places, nets, pins) and every net's route guides
       are the same, and so is the timing session's log, times aside
   * - detailed route
     - ended after about 4 h 10 min
     - first pass 1 h 36 min (run 18: 1 h 12 min), first antenna round 88 diodes as in run 18;
       every violation count that the router printed up to the stop equals run 18's, iteration for
       iteration

The DEF and guide comparison was a ``write_def`` and a dump of ``dbNet getGuides`` from both
databases, compared with ``cmp``. What the remaining bytes of the two ODB files hold was not found.

Time
----

The router ran about 1.6 times slower than in run 18. For its first 47 minutes it shared the 15
cores with ECO 1's ``--record`` sign-off run (about 10 threads). After that it ran alone, and still
took 36 min 40 s for an iteration on one thread that took 21 min 40 s in run 18, so this host is
slower per thread than run 18's. At run 18's speed the base needs about 5 hours from an empty
folder (detailed route 3 h 40 min, post-route stage 64 min), and at run 23's about 7 hours. With
the ECO stages (about 1.5 hours) and the ECO revision's sign-off (about 1 hour) after it, one
uninterrupted ``make signoff`` takes longer than one working session on a host of run 23's
speed.

``make signoff`` runs each revision's own checks and sign-off as soon as its database is built
(commit e2de70f), so the base's and ECO 1's sign-off no longer wait for ECO 2.

Not done in this run
--------------------

The post-route stage, finish and GDS, the views, both ECO stages, the own checks and all three
sign-off runs did not run from this checkout yet. No figure of this run replaces one of runs 20
and 22.
