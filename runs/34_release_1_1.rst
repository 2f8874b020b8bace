Run 34: sign-off of ECO 1 and the ECO revision on run 33's layout, and the release runs of release 1.1
=======================================================================================================

Run 33 laid out base 1.1 with the power-up change of the register handshake, ECO 1, the ECO
revision and the metal-only ECO 1, and signed off the base and the metal-only ECO 1. This run
made the ``--record`` runs of ECO 1 and the ECO revision on run 33's databases, then the
``--release`` runs of the three hand-off revisions, and regenerated the closure pages. It ran on
run 33's build folder, on the same machine, with signoff 1.6d. Nothing was rebuilt.

The build folder
----------------

Every stage of the flow stamps the sha256 of its source inputs into a ``.inputs`` file (and
synthesis into build/flow/stamps). Over all of them in run 33's folder, the 110 hashes that name a
committed file equal that file's hash at commit 2f89721, so the databases are those that the
committed sources build. A ``make -n`` dry run is no guide here: it lists every stage, because the
stamps are written by recipes that a dry run does not run, and it ran the synthesis front end
(the flow's Makefile is called through ``$(MAKE)``), which rewrote only its scratch files.

Record runs
-----------

``signoff run signoff/whydah_ecc_eco1.toml --record --out build/record/whydah_ecc_eco1 -j 6`` and
``signoff run signoff/whydah_ecc_eco.toml --record --out build/record/whydah_ecc_eco -j 6`` started
at 19:53 on commit c9d4242, side by side.

.. list-table:: Record runs of run 34
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ECO 1 (whydah_ecc_eco1)
     - ECO revision (whydah_ecc_eco)
   * - verdict, time
     - SIGNOFF PASS, 30 passed; 100 minutes (to 21:33)
     - SIGNOFF PASS, 31 passed; 160 minutes (to 22:33)
   * - setup, func slow / typical / fast; shift slow
     - +0.046 / +2.340 / +2.988 ns; +1.983 ns
     - +0.132 / +2.338 / +2.987 ns; +1.363 ns
   * - hold, func slow / typical / fast; shift fast
     - +0.218 / +0.134 / +0.058 ns; +0.055 ns
     - +0.219 / +0.138 / +0.061 ns; +0.057 ns
   * - clock-pin slew at typical, port skew func / shift (slow)
     - 132.8 ps, 0.042 / 0.189 ns
     - 132.8 ps, 0.039 / 0.188 ns
   * - placed cells, utilization; synthesized and logic cells
     - 50,769, 49.2%; 38,285 and 34,129
     - 50,990, 49.3%; 38,423 and 34,209
   * - cells added, removed, resized and moved (from the base)
     - 600, 138, 14, 8
     - 1,017, 350, 24, 14
   * - frozen clock tree, outline, pins, pin order
     - 0 changes
     - 0 changes; every listed exception matches a change
   * - registers proved equal to the synthesized netlist and to the RTL
     - 5,177 and 5,048
     - 5,193 and 5,067
   * - IR drop VSS / VDD, power at typical
     - 0.050% / 0.043%, 53.51 mW
     - 0.050% / 0.043%, 53.52 mW
   * - DRC, LVS, routing, antennas
     - 0 markers over 862 rules, clean, 0 violations, 0 nets
     - 0 markers over 862 rules, clean, 0 violations, 0 nets
   * - bench, coverage (lines, branches)
     - 16 of 16 items, 99.15% and 98.14%
     - 16 of 16 items, 99.15% and 98.16%
   * - mutants (all, control), time
     - 27 of 30 and 18 of 20 (90%, 90%), 79 minutes
     - 27 of 30 and 18 of 20 (90%, 90%), 105 minutes
   * - gate-level items, time
     - 24 of 24, 100 minutes
     - 24 of 24, 160 minutes

Each wrote its configuration's 14 rows of runs/signoff.csv, committed in 2f89721 (ECO 1) and
087a348 (ECO revision). The ECO revision's setup is +0.132 ns where our own extraction read
+0.059 ns before its last repair pass (run 33). Both draws of mutants leave the survivors of the
base (README); none falls in the lines that eco/eco1.patch or eco/eco2.patch change.

Release runs
------------

``make release-whydah_ecc SIGNOFF_THREADS=6`` and ``make release-whydah_ecc_eco1_metal
SIGNOFF_THREADS=4`` started at 21:34 on commit 2f89721, as soon as ECO 1's record run had ended,
and ``make release-whydah_ecc_eco SIGNOFF_THREADS=4`` at 22:10 on the same commit, with a slot
folder of its own, while the ECO revision's record run was in its last gate-level copies. Each
is ``signoff run signoff/NAME.toml --release --out build/release/NAME``, the step of ``make
release-runs``; they were started one by one so that the first two could run beside the ECO
revision's record run, with the load at about 15 cores.

.. list-table:: Release runs of run 34
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - base (whydah_ecc)
     - metal-only ECO 1 (whydah_ecc_eco1_metal)
   * - verdict
     - SIGNOFF PASS, 31 passed; not applicable: frozen, levels, faults
     - SIGNOFF PASS, 32 passed; not applicable: levels, faults
   * - time
     - 73 minutes (to 22:47)
     - 89 minutes (to 23:04)
   * - record (14 figures against runs/signoff.csv)
     - pass; every figure equal to the recorded one
     - pass; every figure equal to the recorded one
   * - DRC
     - 0 markers over 590 rules
     - 0 markers over 590 rules
   * - gate-level items
     - 24 of 24, 74 minutes
     - 24 of 24, 87 minutes

The ECO revision's release run ended at 00:48 (159 minutes): SIGNOFF PASS whydah_ecc_eco, 32
passed; not applicable: levels, faults. Its record check passed, every figure equal to the recorded
one; DRC ran 590 rules with 0 markers, and gate-level simulation passed 24 of 24 items in 143
minutes. Its four row_pattern copies on the final netlist held all four of its workers (``-j 4``),
so its mutants check (27 of 30 and 18 of 20), which had run 9 mutants by 22:55, waited behind them
for about an hour and a half; running it at 6 workers or more avoids the wait.

Each release run printed that the kit's extra rules were not run (a release of over 10,000
cells) and that density was not checked; the record runs ran the 862 rules with 0 markers. The
figures of the three release runs equal those of the record runs on the same databases, so the
README's targets table holds for them.

Closure pages
-------------

``make closure-page RUN="run 34" CLOSURE_REPORTS=build/release CLOSURE_SIGNOFF=build/record
CLOSURE_COMMIT=2f89721`` wrote doc/closure.rst from the three release runs' reports, ECO 1's record
run and run 33's own-check logs of each database. ECO 1's record run started on commit c9d4242,
which differs from 2f89721 only in runs/signoff.csv.

Not done in this run: ``make signoff`` from a clean checkout of the release commit (about five
hours on this machine, more than was left of the session after the record and release runs).
Run 30 ran it on the superseded layout's commit 413436f, and run 29 showed that a rebuild from an
empty folder gives the same final DEFs byte for byte.
