Run 24: make signoff from a clean checkout
==========================================

Run 24 is ``make signoff NUM_CORES=8 ECO_THREADS=8`` on a fresh clone of main with an empty build
folder, on the machine that replaced run 23's. It started at 13:54 on commit 3982fb9 and was run
in four invocations on the same build folder:

1. From 13:54 to between 19:06 and 19:23, on commit 3982fb9, from an empty build folder: synthesis to the end of
   detailed routing; stopped in the post-route stage when the session landed.
2. 19:23 to 20:28, on commit 658578c (3982fb9 plus run records and README text, no file that a
   stage reads): every stage through detailed routing kept its inputs' content, so make went on
   at the post-route stage, then finish and GDS. It was stopped at 20:28 because of a fault in
   the view rules (below), during ECO 1's edit session.
3. 20:30 to 23:42, on commit 51b93f7 (that fault fixed): the base's views, own checks and
   sign-off, both ECO stages, the ECO revision's views and own checks, and sign-off on all three
   configurations. The base and ECO 1 gave SIGNOFF PASS. The ECO revision's sign-off was killed
   at 23:42 by the kernel's out-of-memory killer (below), so this invocation ended with an error.
4. 23:44 to 00:59, on commit ba2e923 (the ECO configurations fed at the chip's TopMetal2 crossings):
   ``make signoff NUM_CORES=8 ECO_THREADS=8 SIGNOFF_CONFIGS=whydah_ecc_eco``, the ECO revision's
   step alone, since every other step had passed and nothing it reads had changed: the ECO
   checks, the ECO views' check and the sign-off run of signoff/whydah_ecc_eco.toml.

It is run 23 again from the start, since run 23's build folder went with its machine.

A fault found by this run
-------------------------

At the start of the second invocation, make copied each revision's SDC files into
``build/views/whydah_ecc`` and ``build/views/whydah_ecc_eco``, which did not exist yet in a build
folder without views, so both copies failed::

   cp: cannot create regular file 'build/views/whydah_ecc/whydah_ecc_func.sdc': No such file or directory
   make[1]: *** [flow/views.mk:61: build/views/whydah_ecc/whydah_ecc_func.sdc] Error 1

``make -k`` went on with everything else, but it would have skipped the base's and the ECO
revision's sign-off steps, which need these files. The copy rules of the SDC files and the GDS now
make their folder first (commit 51b93f7). The fault shows only when make starts the copies before the rule
that makes the folder, on a build folder without views, as here. The run was stopped, and the
third invocation started on the fixed rules, with every stage up to and including the base's
finish and GDS kept.

Stages
------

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
   * - post-route stage (first invocation)
     - stopped
     - started at 19:05 and stopped unfinished when the session landed
   * - post-route stage (second invocation)
     - 61.7 min
     - clock balance, timing repair, shift-mode hold repair: 4 cells added, 28 resized, 246 nets
       routed again, 0 router violations, 0 nets over the antenna ratio (the same counts as run 20)
   * - finish and GDS
     - 0.5 min
     - ``6_final.odb``, ``6_final.gds``
   * - ECO 1, edit and repair sessions
     - 49.1 min and 11.0 min
     - 536 cells added, 132 removed, 11 and then 10 resized; 1,028 and then 203 nets routed, 0 router
       violations, 0 antennas (the same counts as run 22)
   * - ECO 2, edit and repair sessions
     - 32.1 min and 8.9 min
     - 438 cells added, 214 removed, 9 and then 6 resized; 892 and then 186 nets routed, 0 router
       violations, 0 antennas (the same counts as run 22)

A CI run of commit 300c976 on a separate clean clone, with 4 threads, built the same
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb`` and ``4_global_place.odb`` byte for byte (compared
with ``cmp``), so these stages gave the same files at 4 and at 8 threads. The databases of runs
18, 20 and 22 went with the old machine, so run 24's databases were not compared with theirs
file for file. What can be compared gave the same figures: the antenna rounds found 70, 5 and 1
nets, as run 18's did (runs/18_fixed_outline.rst); the post-route stage read the same input
(setup -0.256 ns, clock window 2.176 to 2.892 ns), made the same clock-balance moves and the same
changes as run 20; and the base's abstract and both timing models, built again from run 24's final
database by ``make views``, equal the committed ones (views/, built from run 20) byte for byte.

Own checks
----------

``make own-checks`` on the base's final database:

.. code-block:: text

   XPROP PASS
   SCAN SHIFT PASS: 8 chains, 983 bits shifted through each
   clock report: PASS
   u_csr_bridge: largest leaf 6 registers (gate_leaf_clock12607), 0 leaves over 6
   u_col_decoder: largest leaf 6 registers (gate_leaf_clock12605), 0 leaves over 6
   clock leaves: PASS
   func slow setup: worst port slack 1.799 ns at m_axis_tready
   func fast hold: worst port slack 0.144 ns at csr_rdata[20]

``make eco-checks`` and ``make views-eco-check`` on the two ECO databases:

.. code-block:: text

   eco1: SCAN SHIFT PASS: 8 chains, 983 bits shifted through each
   eco1: u_csr_bridge: largest leaf 6 registers, u_col_decoder: largest leaf 6 registers, 0 leaves over 8
   eco1: insertion delay: 2.761 ns, skew: 0.488 ns, clock report: PASS
   eco2: SCAN SHIFT PASS: 8 chains, 994 bits shifted through each
   eco2: u_csr_bridge: largest leaf 7 registers (gate_leaf_clock12616), u_col_decoder: 6, 0 leaves over 8
   eco2: insertion delay: 2.770 ns, skew: 0.491 ns, clock report: PASS
   views-eco-check: func slow setup: worst port slack 1.797 ns at m_axis_tready, func fast hold 0.144 ns at csr_rdata[20]; all four runs pass

The ECO revision's abstract and both timing models, built from run 24's ECO 2 database, equal the
committed ones byte for byte, as the base's do.

Sign-off
--------

``make signoff`` ran ``signoff run`` on each configuration as it stands at commit 51b93f7, with
the command's own choice of cores, beside the ECO stages and each other.

.. code-block:: text

   SIGNOFF PASS whydah_ecc: 31 passed; not applicable: frozen, levels, faults
   figures: bench_set_cycles=7680 synth_cells=37940 ... cell_area_um2=7.9253e+05 wire_length_um=4.3861e+06
            power_mw=53.376 period_ns=8.68 setup_slack_ns=0.017101 hold_slack_ns=0.063011 timed_endpoints=34040
   PASS  slack   setup/func/slow_1p08V_125C 0.017101 ns, u_set_bank/out_select_q[0]$_DFF_PN1_/Q to
                 u_axis_out/m_axis_tdata[4]$_DFFE_PN0P_/D
                 hold/shift/fast_1p32V_m40C 0.063011 ns, scan_in[1] to u_rel1/rdata[27]$_DFF_PN0_/SCD
   PASS  clocks  slew/func/typ_1p20V_25C 143.03 ps (at most 150); 0 of 5165 pins over
   PASS  drc     ran 862 KLayout rules, 0 markers
   PASS  ir      drop/VDD 0.0485 %, drop/VSS 0.058333 % (at most 3), at the 686 and 666 points of power.sources
   PASS  record  16 of 16 items passed

   SIGNOFF PASS whydah_ecc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_set_cycles=7680 synth_cells=38526 ... cell_area_um2=7.9617e+05 power_mw=53.455
            setup_slack_ns=0.10889 hold_slack_ns=0.062075
   PASS  slack   setup/func/slow_1p08V_125C 0.10889 ns, u_col_decoder/u_erasure/many_q to pointer_q[4]
   PASS  frozen  clock_tree, outline, pins, pin_order: 0 changes
   PASS  goals   cells_moved 13 (at most 300)
   PASS  equiv   5165 of 5165 registers' next states proved equal to the synthesised netlist
   PASS  ir      drop/VDD 0.047833 %, drop/VSS 0.057083 %, over each rail's TopMetal1 pin shapes
   PASS  record  16 of 16 items passed

The ECO revision's sign-off run in the third invocation was killed by the kernel at 23:42
(``Out of memory: Killed process 950 (python3) ... anon-rss:7199832kB``). Beside it ran three
more sign-off runs on run 24's databases (the record runs of the ECO revision and of ECO 1, and the
ECO revision's release run, below), each with its own DRC sessions of 1 to 4 GB, and the machine's
47 GB ran out. The fault is in how these runs were stacked beside ``make signoff``, which by itself
runs at most three steps at once (``SIGNOFF_JOBS``); the sign-off command's memory was not measured
for a limit on that number. ECO 1's record run was stopped at 23:43 and the ECO revision's at 23:52, to free memory,
and the ECO revision's step was run again as the fourth invocation:

.. code-block:: text

   eco1: SCAN SHIFT PASS: 8 chains, 983 bits shifted through each; clock leaves: PASS; clock report: PASS
   eco2: SCAN SHIFT PASS: 8 chains, 994 bits shifted through each; clock leaves: PASS; clock report: PASS
   PASS  slack   setup/func/slow_1p08V_125C 0.20544 ns, u_row_decoder/u_kes_ibm/lambda[26] to correction_q[20]
                 hold/func/fast_1p32V_m40C 0.060579 ns
   PASS  frozen  clock_tree, outline, pins, pin_order: 0 changes
   PASS  goals   cells_moved 17 (at most 300)
   PASS  equiv   5181 of 5181 registers' next states proved equal to the synthesised netlist
   PASS  ir      drop/VDD 0.0485 %, drop/VSS 0.058333 % (at most 3), at the 686 and 666 points of power.sources
   PASS  drc     3 of 3 items passed, 4161 s: ran 862 KLayout rules, 0 markers
   PASS  rebuilt views/whydah_ecc_eco.lef and both Liberty files equal the rebuilt ones
   PASS  record  16 of 16 items passed
   SIGNOFF PASS whydah_ecc_eco: 32 passed; not applicable: levels, faults

The ECO revision's step gave SIGNOFF PASS whydah_ecc_eco with the crossing feed of commit ba2e923,
and with it every step of ``make signoff`` has passed on run 24's build folder.

Every figure above, except the ECO revision's IR drop at the crossings, which runs 20 and 22 did not
measure, equals the one that runs 20 and 22 gave on their databases (runs/signoff.csv,
runs/20_clock_balance.rst, runs/22_ecos_on_run20.rst).

Time
----

Placement and the clock tree ran about 1.4 times faster than in run 23, and the detailed
router's first pass took 1 h 27 min (run 18: 1 h 15 min, run 23: 1 h 36 min). The antenna rounds
are mostly single-thread iterations on a few stubborn regions: the first took 71 min (run 18: 73),
the second 101 min (run 18: 70), with its last iterations at 13 to 17 min each on one or two
violations. The base reaches its GDS about 6.5 hours after an empty start on this machine, and the
ECO stages and sign-off runs take about 3 more, which is longer than the six hours within which a
session lands; so the run went on from the stages that its build folder kept.

Record and release runs
-----------------------

These ran from separate clones of main on run 24's build folder, each with its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - run
     - time
     - result
   * - ``signoff run signoff/whydah_ecc.toml --record -j 3`` (51b93f7)
     - 20:32 to 22:16
     - SIGNOFF PASS whydah_ecc: 30 passed; not applicable: frozen, levels, faults, record. It wrote
       the base's 14 rows of runs/signoff.csv, unchanged from run 20's (``git diff`` empty).
   * - ``signoff run signoff/whydah_ecc.toml --release -j 4`` (51b93f7)
     - 22:16 to 22:51
     - SIGNOFF PASS whydah_ecc: 31 passed; not applicable: frozen, levels, faults. ``record``: 16 of
       16 items passed. DRC ran the kit's deck (the extra rules are left out in a release of over
       10,000 cells; density was not checked).
   * - ``signoff run signoff/whydah_ecc_eco.toml --record -j 3`` (51b93f7)
     - 22:23 to 23:52
     - stopped in DRC to free memory, with every other check passed; no rows written
   * - ``signoff run signoff/whydah_ecc_eco1.toml --record`` (51b93f7, then ba2e923)
     - 22:53 to 23:09, 23:09 to 23:43
     - the first stopped to rerun on ba2e923's configuration, the second stopped in DRC to free
       memory; no rows written
   * - ``signoff run signoff/whydah_ecc_eco.toml --only ir -j 2`` (ba2e923)
     - 23:09 to 23:19
     - drop/VDD 0.0485 %, drop/VSS 0.058333 %, at the 686 and 666 points of power.sources
   * - ``signoff run signoff/whydah_ecc_eco1.toml --only ir -j 2`` (ba2e923)
     - 23:44 to 23:53
     - drop/VDD 0.0485 %, drop/VSS 0.058333 %, at the 686 and 666 points of power.sources
   * - ``signoff run signoff/whydah_ecc_eco.toml --release -j 6`` (ba2e923)
     - 23:31 to 23:55
     - SIGNOFF PASS whydah_ecc_eco: 32 passed; not applicable: levels, faults. ``record``: 16 of 16
       items passed. Setup func slow +0.20544 ns (u_row_decoder/u_kes_ibm/lambda[26] to
       correction_q[20]), hold fast +0.060579 ns (func) and +0.06059 ns (shift); frozen: clock tree,
       outline, pins and pin order 0 changes; cells_moved 17; equivalence 5,181 of 5,181 registers;
       ``rebuilt``: the committed LEF and both Liberty files equal the rebuilt ones; IR drop at the
       crossings as above; DRC ran the kit's deck (extra rules left out, density not checked).

The ECO revisions' rows of runs/signoff.csv stay those of run 22. The figures of run 24's ECO 1
sign-off in ``make signoff`` and of the ECO revision's release run equal them to the six digits
that the file keeps, as the base's release run's equal the base's rows.
