Run 29: record runs of ECO 1 and the ECO revision on base 1.1, and a build from an empty folder
===============================================================================================

Run 29 wrote the sign-off rows of the two placement ECOs on base 1.1, one ``--record`` run at a
time, on the databases of run 27's build folder (base 1.1 and its placement ECOs, built by the
committed flow at 8 threads). Beside the record runs, a clean clone of commit 778bad3 built every
database again from an empty build folder, to see whether a later ``make signoff`` from a clean
checkout meets the recorded figures.

ECO 1's GDS
-----------

In run 27's folder ECO 1's GDS was older than its database: ``make eco2`` had rewritten ECO 1's
final database (the second repair pass) but streams only the GDS of the ECO revision, and ECO 1's
GDS is a prerequisite of ``make eco1`` and of ECO 1's sign-off step, not of ``make eco2``. ``make
eco1`` streamed it again (12 s) before the record run. ``make signoff`` asks for both GDS files, so
it was not exposed to this.

ECO 1
-----

``signoff run signoff/whydah_ecc_eco1.toml --record -j 7`` on commit 778bad3, beside the clean
build at 8 threads: 65 minutes, SIGNOFF PASS.

.. code-block:: text

   PASS  slack       setup/func/slow_1p08V_125C 0.026724 ns, u_col_decoder/u_erasure/many_q
                     to pointer_q[0]; hold/shift/fast_1p32V_m40C 0.051812 ns
   PASS  clocks      slew/func/typ_1p20V_25C 143.98 ps (at most 150), u_col_decoder/stage_valid_q[2]
   PASS  ir          drop/VSS 0.057667 %, drop/VDD 0.04525 % (at most 3)
   PASS  mutants     93.333 % all, 90 % control
   PASS  coverage    99.139 % of lines, 98.123 % of branches
   PASS  gatesim     24 of 24 items passed, 3517 s
   PASS  goals       cells_moved 4 (at most 300)
   figures: ... cell_area_um2=8.1001e+05 wire_length_um=4.6669e+06 power_mw=53.534
            setup_slack_ns=0.026724 hold_slack_ns=0.051812 ...
   SIGNOFF PASS whydah_ecc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

DRC ran 862 rules with 0 markers, LVS compared clean, and frozen and antenna passed. Its rows
replace release 1.0's (setup +0.109 ns, hold +0.062 ns, 796,173 um2 of cells). Setup is the
+0.027 ns that our own extraction gave in run 27, on a path of the erasure choice that ECO 1
changes. The four gate-level copies of the saturation run took 46 to 47 minutes each on the final
netlist and 6.3 minutes on the synthesized one.

The ECO revision
----------------

The first ``--record`` run (``-j 7``, on commit 0161fb8, the same files as 778bad3 for this
configuration) took 112 minutes and passed 30 checks, and failed gatesim:

.. code-block:: text

   FAIL  gatesim  23 of 24 items passed, 6688 s
         fail final/test=row_pattern,cases=cases: fails from seed1, seed2, seed3, ones: no verdict
         after 20 minutes
   figures: ... setup_slack_ns=0.16834 hold_slack_ns=0.05198 ...
   SIGNOFF FAIL whydah_ecc_eco (not signed off): 30 passed; failed: gatesim

The ECO revision's bench replaces the base's saturation run by row_pattern, which takes both
ROWS_PATTERN and ROWS_FAILED through saturation in 31.5 million core cycles, twice the base's
saturation run. On the synthesized netlist its four copies took 12 to 13 minutes. On the final
netlist they started between 01:26 and 01:47 and were stopped 80 minutes later (20 minutes, times
patience 4: the message names the time-out before patience) without a verdict. The final netlist
simulates 7.5 to 8 times slower than the synthesized one (the base's saturation run in run 27:
38.6 to 38.8 minutes against 4.8 to 5.1; ECO 1's above: 46 to 47 against 6.3), so row_pattern needs
about 90 to 100 minutes there under such load, where the README had expected well under twice the
synthesized netlist's time. The ECO revision's configuration now
has patience 8 (160 minutes), which multiplies its other time-outs too; the checks themselves are
unchanged. This failed run's rows were not committed.

The second ``--record`` run (``-j 8``, commit 95f244b, alone among the sign-off runs; the
scheduling test below ran beside it for 9 minutes): 113 minutes, SIGNOFF PASS.

.. code-block:: text

   PASS  slack       setup/func/slow_1p08V_125C 0.16834 ns, u_col_decoder/u_erasure/many_q
                     to pointer_q[0]; hold/shift/fast_1p32V_m40C 0.05198 ns
   PASS  clocks      slew/func/typ_1p20V_25C 143.81 ps (at most 150)
   PASS  equiv       5181 of 5181 registers' next states proved equal to the synthesised netlist
   PASS  rebuilt     the committed LEF and both Liberty files equal the rebuilt ones
   PASS  ir          drop/VSS 0.05775 %, drop/VDD 0.04525 %
   PASS  mutants     93.333 % all, 90 % control
   PASS  coverage    99.142 % of lines, 98.139 % of branches
   PASS  gatesim     24 of 24 items passed, 6772 s
   PASS  goals       cells_moved 8 (at most 300)
   figures: ... cell_area_um2=8.1302e+05 wire_length_um=4.6965e+06 power_mw=53.551
            setup_slack_ns=0.16834 hold_slack_ns=0.05198 ...
   SIGNOFF PASS whydah_ecc_eco: 31 passed; not applicable: levels, faults, record

The four copies of row_pattern took 89 to 91 minutes each on the final netlist and 14.1 to 14.6
on the synthesized one, inside the 160 minutes of patience 8. The figures are the first attempt's;
its rows replace release 1.0's (setup +0.205 ns, hold +0.061 ns, 799,191 um2).

A build from an empty folder
----------------------------

A clean clone of 778bad3 with its own empty build folder ran ``make gds eco1 eco2 eco1-metal
NUM_CORES=8 ECO_THREADS=8`` beside the record runs (7 and 8 cores): 192 minutes in all.

.. list-table:: Stage times of the clean build, beside a sign-off run
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - time
     - compared with run 27's database
   * - synthesis to spare cells
     - 9.1 min
     - every database identical (sha256)
   * - clock tree
     - 2.2 min
     - identical
   * - global route
     - 13.5 min
     - 5_1_grt.odb differs in bytes (one list of 2,871 entries against 2,870), with identical logs
   * - detailed route
     - 53.1 min
     - 5_2_route.odb identical
   * - post-route passes 5_3_eco and 5_4_eco
     - 27.6 min
     - DEF identical
   * - base to GDS, in all
     - 106 min
     - 6_final.def identical; GDS identical apart from its dates
   * - ECO 1 (edit, two repair passes, GDS)
     - 44.5 min
     - DEF identical, GDS identical apart from its dates
   * - ECO revision
     - 33.4 min
     - DEF identical, GDS identical apart from its dates
   * - metal-only ECO 1
     - 8.7 min
     - DEF identical, GDS identical apart from its dates

The GDS files were compared record by record with the dates of BGNLIB and BGNSTR left out. A
``make signoff`` from a clean checkout at 8 threads thus rebuilds the databases that the record
runs judged. The clean clone's database files were not signed off themselves.

``make signoff`` with sign-off slots
------------------------------------

``make signoff`` now holds at most ``SIGNOFF_JOBS`` sign-off runs at once with a lock slot each
(``scripts/signoff_slot.sh``), while make runs ``SIGNOFF_JOBS`` + 4 jobs, so that the ECO layouts
go on beside the first sign-off runs instead of taking their job slots. The slot script ran four
jobs two at a time and kept each job's exit status.

The clean clone, at commit 95f244b with its databases built as above, then ran the whole ``make
signoff`` with a stand-in for the sign-off command earlier on PATH (a script that logs its
arguments, sleeps two minutes and passes), to try the new schedule without four real sign-off
runs: 8.7 minutes. It built the ECO copies and their synthesized netlists and the views of the
three revisions, ran every own check, and started the four steps at most two at a time (ECO 1 at
03:23; the metal-only ECO 1 and the base at 03:25 and 03:26, after ECO 1's slot was free; the ECO
revision at 03:28). The own checks passed on the databases built from the empty folder: scan
shift (983 bits a chain on the base, ECO 1 and the metal-only ECO 1, 994 on the ECO revision),
clock report, clock leaves, x-propagation and the view checks, and the views built there equal
the committed ones byte for byte. The stand-in judges nothing; this tried only the schedule.

Memory
------

A sampler of ``free -m`` every 30 seconds over the session gave a peak of 22.0 GB in use, with
the ECO revision's first record run at 7 cores and the clean build's post-route stage side by
side, and 18.7 GB with ECO 1's record run and the clean build.

Not run
-------

``make signoff`` from a clean checkout with the real sign-off command, and the release runs.
