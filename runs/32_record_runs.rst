Run 32: record runs and placement ECOs on base 1.1 with the register-port reset change
======================================================================================

Run 32 took run 31's build folder (base 1.1 with the reset change of commit b3117ac, and its
metal-only ECO 1) on to the placement ECOs, and made the ``--record`` sign-off runs of the base,
the metal-only ECO 1 and ECO 1 on those databases. Every sign-off run had at most one other
sign-off run and one ECO layout beside it, so that the load stayed at or under the machine's 15
cores during the gate-level runs.

This machine is slower
----------------------

The base's record run measured the RTL saturation run at 297 s of processor time, against 153
to 160 s on the machine of runs 27 to 30, and the synthesized netlist's four gate-level copies at
9.1 to 9.6 minutes, against 4.8 to 5.1. The final netlist's four copies took 74.4, 75.2, 75.3
and 78.1 minutes of processor time, each on a core of its own, against 38.6 to 38.8 in run 27:
the slowest ended about one minute before its time-out of 80 minutes (20, patience 4). Run 31's
failed record run was this: three copies that had to share cores could not finish inside the
time-out. The base, ECO 1 and the metal-only ECO 1 now have patience 8 (160 minutes), and the
ECO revision, whose gate-level row_pattern run is twice as long and took 80 to 91 minutes on the
faster machine, patience 12 (240 minutes) (commit 4cd7f5a). Patience stretches every time-out of
the run and nothing else; no limit or check changed.

Base
----

``signoff run signoff/whydah_ecc.toml --record --out build/record/whydah_ecc -j 6`` on commit
53e7720 (patience 4), from 02:46 to 05:20 (154 minutes), beside ECO 1's layout at 8 threads:

.. code-block:: text

   PASS  slack       42 of 42 items passed
   PASS  clocks      16 of 16 items passed
   PASS  ir          2 of 2 items passed, 3810 s
   PASS  drc         3 of 3 items passed, 5727 s
   PASS  mutants     2 of 2 items passed, 7075 s
   PASS  gatesim     24 of 24 items passed, 9171 s
   figures: bench_set_cycles=7680 synth_cells=37738 ... cell_area_um2=8.0896e+05
            wire_length_um=4.6499e+06 power_mw=53.652 period_ns=8.68 setup_slack_ns=0.13099
            hold_slack_ns=0.050669 ...
   SIGNOFF PASS whydah_ecc: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals run 31's record run on the same database, so the run left the base's rows of
runs/signoff.csv unchanged. To give the final netlist's gate-level copies their cores, ECO 1's
edit session was stopped (SIGSTOP) from 04:10 to 04:38 and then ran at a lower priority until the
last copy ended.

.. list-table:: Base 1.1 with the reset change, record run of run 32
   :header-rows: 1
   :widths: 45 55

   * - figure
     - result
   * - setup, func slow / typical / fast; shift slow
     - +0.131 / +2.318 / +2.968 ns; +3.368 ns
   * - hold, func slow / typical / fast (shift the same to 1 ps)
     - +0.242 / +0.134 / +0.051 ns
   * - clock-pin slew at typical, port skew func / shift
     - 123.8 ps, 0.152 / 0.190 ns
   * - placed cells, utilization; synthesized and logic cells
     - 50,283, 49.2%; 37,738 and 33,600 (at most 45,000)
   * - IR drop, power at typical
     - 0.044%, 53.65 mW
   * - DRC, LVS, routing, antennas
     - 0 markers, clean, 0 router violations, pass
   * - coverage, mutants (all, control)
     - 99.14% and 98.13%, 93.3% and 90%
   * - gate-level runs
     - 24 of 24 on the synthesized and final netlists, from four starts each

The metal-only ECO 1
--------------------

``signoff run signoff/whydah_ecc_eco1_metal.toml --record --out build/record/whydah_ecc_eco1_metal
-j 6`` on the files of commit 4cd7f5a (patience 8), from 05:20 to 07:38 (138 minutes), beside ECO 1's layout:
SIGNOFF FAIL, 30 checks passed and slack failed.

.. code-block:: text

   FAIL  slack   41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.56054 ns (at least 0),
         u_col_decoder/u_erasure/phase_two_q$_DFFE_PN0P_/Q to
         u_col_decoder/u_erasure/erasure_count[1]$_DFFE_PN0P_/D; 8 of 11869 endpoints miss,
         by 2.603 ns in all
   PASS  frozen  6 of 6 items passed
   PASS  goals   7 of 7 items passed
   PASS  gatesim 24 of 24 items passed, 7585 s
   figures: ... cell_area_um2=8.0896e+05 wire_length_um=4.6779e+06 power_mw=53.722
            setup_slack_ns=-0.56054 hold_slack_ns=0.055618 ...
   SIGNOFF FAIL whydah_ecc_eco1_metal (not signed off): 30 passed; failed: slack

The failing paths start at phase_two_q, whose three old loads the patch ties low, and pass
through spare_erasure_nor2b_1_0, the spare nor2b_1 at (1861.2, 701.2) um in the erasure cluster.
It drives 61.9 fF with a slew of 0.83 ns to the patch's mux2 spares in the erasure2 cluster, about
220 um to the west, and its fan-out buffers. On the layout before the reset change the same ECO
met setup with +0.179 ns (run 28). The script's own log of run 31 had already named this pin:
``spare_erasure_nor2b_1_0/A stays on u_col_decoder/u_erasure/eco1_metal_1, setup slack -1.463 ns
on placement estimates``; the +0.131 ns that run 31 quoted was read before the reroute, and
``make eco1-metal-timing`` was not run there. Every other check passed: equivalence, frozen
placement, base layers, clock tree, outline and pins, the goals of 0 cells added, removed,
resized and moved, DRC, LVS, routing and antennas, hold +0.056 ns (fast), and 24 of 24 gate-level
items, whose final-netlist saturation copies took 78.6 to 81.7 minutes of processor time. The
run wrote the metal-only ECO 1's 14 rows of runs/signoff.csv, which now hold this layout's
figures, and signoff/pending lists the miss. The spare assignment is to be redone on this base.

ECO 1's placement layout
------------------------

``make eco1 eco2 ECO_THREADS=8`` started at 02:46 on the base's final database, beside the record
runs. ECO 1 ended at 07:34; the ECO revision's edit session was still running when run 32 ended.

.. list-table:: ECO 1's sessions in run 32
   :header-rows: 1
   :widths: 20 15 65

   * - session
     - time
     - result
   * - edit (``6_1_edit``)
     - 150.5 min, 28 of them stopped
     - 583 cells added (536 of eco/eco1.tcl, 39 fan-out buffers and repair), 126 removed, 5
       resized, 0 moved; 1,056 nets routed, from 4,454 router violations after the first
       iteration to 0 after the twelfth, with 5 diodes in free sites and one repair round; setup
       on estimated wires -0.260 ns after the design repair and +0.207 ns after the new nets'
       repair; 0 router violations, 0 nets over the antenna ratio
   * - repair (``6_2_repair``)
     - 111.3 min
     - extracted input -0.313 ns (u_col_decoder/u_erasure/locator_q[5]); 17 cells resized and 5
       pin swaps to +0.204 ns on estimates; 210 nets and 161 clock nets with a non-default rule
       routed again, from 693 violations to 0 after ten iterations, two of them about 20
       minutes each on one worker with 41 violations left
   * - final (``6_final``)
     - 22.3 min
     - extracted input +0.049 ns setup, +0.051 ns hold (fast); 2 cells resized and 4 pin swaps
       (+0.205 ns on estimates); 0 router violations, 0 nets over the antenna ratio; GDS at 07:34

Run 30 built the whole of ECO 1 in 53.7 minutes on the faster machine, on the layout before the
reset change. The edit session's router here started from 4,454 violations, and the repair
session's last iterations ran on a single worker for about 20 minutes each. Where those
violations lay was not read: the router writes its report only at the end. ECO 1's result was
not timed by sign-off or by our own extraction in this run. The ECO revision's layout (``make
eco2``) and its views, and our own checks on both ECO layouts, were not finished.
