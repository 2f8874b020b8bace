Run 30: make signoff from a clean checkout, base 1.1 and its three ECO revisions
================================================================================

Run 30 is the sign-off of release 1.1 that the project's requirements define: one ``make signoff``
from a clean checkout with an empty build folder. A fresh clone of commit 413436f, with build/ a
link to a new empty folder, ran ``make signoff NUM_CORES=8 ECO_THREADS=8`` under ``time``,
started at 05:26:01 and nothing else heavy beside it. It built the base to GDS, the placement
ECOs (ECO 1, then the ECO revision on it), the metal-only ECO 1, the views of the three hand-off
revisions and our own checks on each database, and ran the sign-off command on all four
configurations, at most two at once (``SIGNOFF_JOBS`` = 2, ``SIGNOFF_THREADS`` = 6). Memory was
sampled with ``free -m`` every 30 seconds.

Result
------

``make signoff`` ended at 10:21:38 with exit status 0, after 295.7 minutes (4 h 56 min; ``time``
gave 2,613 minutes of user time). All four configurations give SIGNOFF PASS, and every own check
passed on the same databases.

.. list-table:: Sign-off verdicts of run 30 (``make signoff``, commit 413436f)
   :header-rows: 1
   :widths: 22 22 12 12 12 20

   * - configuration
     - verdict
     - setup, func slow (ns)
     - hold, fast (ns)
     - clock-pin slew, typ (ps)
     - started, time taken
   * - whydah_ecc
     - SIGNOFF PASS, 31 passed
     - +0.224
     - +0.062
     - 148.39
     - 07:07, 76 min
   * - whydah_ecc_eco1_metal
     - SIGNOFF PASS, 32 passed
     - +0.179
     - +0.059
     - 148.39
     - 07:14, 76 min
   * - whydah_ecc_eco1
     - SIGNOFF PASS, 31 passed
     - +0.027
     - +0.052
     - 143.98
     - 08:23, 67 min
   * - whydah_ecc_eco
     - SIGNOFF PASS, 32 passed
     - +0.168
     - +0.052
     - 143.81
     - 08:34, 108 min

Each run's ``record`` check compared its figures with the rows of runs/signoff.csv that the
``--record`` runs of runs 27 to 29 wrote, and passed with 16 of 16 items on each. Every figure named here equals the record runs'. The base's run names the same worst paths as run 27: setup
``u_set_bank/out_select_q[1]`` to ``u_axis_out/m_axis_tdata[23]`` (+0.2239 ns), hold
``u_col_decoder/slot_cycle_q[2]`` to ``u_col_decoder/u_forney/failed_q`` (+0.0619 ns), clock-pin
slew at ``u_col_decoder/stage_valid_q[2]`` (148.39 of 150 ps), IR drop 0.0577%, 862 DRC rules
with 0 markers, LVS clean, equivalence over 5,165 registers, 24 of 24 gate-level items, mutants
93.3% and 90%, coverage 99.14% of lines and 98.12% of branches. The metal-only ECO 1 also met its
goals of 0 cells added, removed, resized and moved, with 357 nets routed again, and its frozen
check held placement, base layers, clock tree, outline, pins and pin order to base 1.1. ECO 1
(536 cells added, 132 removed, 6 resized, 4 moved, 1,315 nets routed again) keeps its thin setup
margin on the erasure choice, ``u_col_decoder/u_erasure/many_q`` to ``pointer_q[0]``
(+0.0267 ns). The ECO revision (975 added, 346 removed, 17 resized, 8 moved) proved equal to its
RTL's synthesized netlist over 5,181 registers; its frozen check allowed the 16 clock-tree changes
of the ROWS_PATTERN flops that its [frozen] table lists. Its four gate-level row_pattern copies on the
final netlist started at 08:52 and 08:53 and took 80 to 89 minutes (the last ended at 10:21:37),
inside the 160 minutes of patience 8; gatesim took 6,469 s in all.

Own checks
----------

``make signoff`` ran our own checks on each database before its sign-off run, and all passed:

.. list-table:: Own checks of run 30
   :header-rows: 1
   :widths: 25 75

   * - revision
     - result
   * - base
     - four-state reset run pass; scan shift pass, 8 chains, 983 bits each; clock report pass;
       clock leaves pass; view check pass (worst port slack 1.850 ns setup at slow, 0.145 ns
       hold at fast, through the views)
   * - ECO 1
     - scan shift pass, 983 bits; clock report pass; clock leaves pass (at most 8)
   * - ECO revision
     - scan shift pass, 994 bits; clock report pass; clock leaves pass (at most 8); view check
       pass
   * - metal-only ECO 1
     - scan shift pass, 983 bits; clock report pass; clock leaves pass (at most 8); view check
       pass

The views that the run built equal the committed ones: each configuration's ``rebuilt`` check
passed on its LEF and both Liberty files.

Databases
---------

Every final DEF of run 30 is sha256-identical to the one of the database that the ``--record``
runs judged (run 27's build folder): the base, ECO 1, the ECO revision and the metal-only ECO 1.

Stage times
-----------

.. list-table:: Stage times of run 30 (8 threads for the flow, 6 for each sign-off run)
   :header-rows: 1
   :widths: 40 15 15 30

   * - stage
     - ended
     - time
     - beside
   * - synthesis to spare cells
     - 05:33:58
     - 8.0 min
     - nothing
   * - clock tree
     - 05:35:54
     - 1.9 min
     - nothing
   * - global route, both modes, diodes
     - 05:52:39
     - 16.7 min
     - nothing
   * - detailed route
     - 06:37:14
     - 44.6 min
     - nothing
   * - post-route passes 5_3_eco and 5_4_eco
     - 07:03:43
     - 26.5 min
     - nothing
   * - base to GDS, in all
     - 07:03:58
     - 97.9 min
     -
   * - metal-only ECO 1
     - 07:11:32
     - 7.6 min
     - ECO 1's layout
   * - ECO 1's layout (edit, two repair passes, GDS)
     - 07:57:42
     - 53.7 min
     - two sign-off runs
   * - ECO revision's layout
     - 08:29:33
     - 31.9 min
     - two sign-off runs
   * - sign-off of the base
     - 08:23:23
     - 76.1 min
     - the metal-only ECO 1's sign-off, ECO layouts
   * - sign-off of the metal-only ECO 1
     - 08:30:04
     - 75.6 min
     - the base's sign-off, ECO layouts
   * - sign-off of ECO 1
     - 09:30:46
     - 67.0 min
     - the ECO revision's layout, then its sign-off
   * - sign-off of the ECO revision
     - 10:21:38
     - 107.8 min
     - ECO 1's sign-off until 09:31

The whole run took 4 h 56 min against the budget of five to five and a half hours in the design
review (MO-5), and against about 9.5 hours for run 24's chain of release 1.0 on this kind of
machine. The ECO revision's step is the long pole: its layout is ready 184 minutes in, and its
sign-off takes 108 minutes, 80 to 89 of them in the four gate-level row_pattern copies. ECO 1
waited 26 minutes for a slot, and the ECO revision none.

Memory
------

The peak was 32.3 GB in use at 07:31, with the sign-off runs of the base and the metal-only ECO 1
at 6 cores each and ECO 1's layout at 8 threads (load 18.9 on 15 cores). Before the GDS the flow
alone peaked at 6.0 GB; with the sign-off runs of ECO 1 and the ECO revision together, 26.3 GB.
That leaves about 15 GB of the 47 GB, so two sign-off slots are safe, and a third run of about
15 GB beside them would not be.

Not run
-------

The release runs (``signoff run --release`` on the base, the ECO revision and the metal-only ECO
1, now ``make release-runs``) were not started: they take about 75 to 110 minutes each, two at a
time, and did not fit into this session after ``make signoff`` ended. They are to run on this
run's build folder. No ``--record`` run was made, so runs/signoff.csv is unchanged.
