Run 19: ECO 1 and ECO 2 on run 16's database
============================================

ECO 1 (the erasure rule) was taken three times through ``make eco1`` on run 16's final database,
on 4 threads, while run 18 routed. Run 16 is not the release base, since its outline misses the
locked one. The point was to see the ECO stage end to end before the closed base exists.

First attempt: new nets without wires
-------------------------------------

The first attempt (flow of commit c6ed6cc) routed clean in 35.4 minutes, and sign-off's
structure, placement, equivalence against the ECO 1 RTL and frozen checks passed on it. The repair
in the session read -0.024 ns, run 16's own path, and nothing of the new logic. Its nets had no
parasitics at all (EST-0027), because the session reads the extracted SPEF of the database before
the edits. ECO 2's session, which read ECO 1's extracted result, showed what was there:

.. code-block:: text

   eco input slow: setup WNS -10.421 TNS -176.64, hold WNS 0.234 TNS 0.00 ns
   u_col_decoder/u_erasure/eco1_4791_/A    2.500    6.336   -3.836 (VIOLATED)

The new cells had been placed at the mean of their neighbours in two rounds, which left a
size-1 NOR3 about 200 um from its only load. The edit session now gives every net a placement
estimate and reads the extracted values over it, so that only new nets keep the estimate.
repair_design then works on the nets that the edits made or changed, with every other net held,
and new cells are placed over ten rounds. The base flow's post-route stage has no edits and is
unchanged by this.

Second and third attempts: estimate against extraction
------------------------------------------------------

With the estimate (commit 02013ef), the session saw the new logic, repaired setup by resizing
to +0.209 ns and routed clean in 46.7 minutes. Sign-off read -1.068 ns on 17 endpoints, all from
col_erasure's many_q through the new phase-two logic to locator_q. New cells were then legalized
before the estimate (commit 81b70ac), and the result was the same: +0.209 ns in the
session, -1.191 ns extracted, 50.5 minutes. The extracted path has a size-1 AND4 driving 100 fF
into its only load 215 um away, and an INV4 with 204 fF. The new logic spans 600 um of
col_erasure's height, between registers at both ends, and its routes are longer than the
placement estimate.

The fix is a second session (commit 2608cf3). ``make eco1`` now writes ``6_1_edit.odb`` from the edits, extracts
it, and runs the post-route repair (flow/eco_route.tcl without edits) on the extracted result,
which writes ``6_final.odb``. On the third attempt's result that session read -1.191 ns, resized
17 cells to +0.206 ns and routed 204 nets again in 21.8 minutes, with no router violation and no
antenna. Sign-off on it (``--only slack,electrical,frozen,goals``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=8.68 setup_slack_ns=0.064384 hold_slack_ns=0.058473

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - third attempt and repair session
   * - setup, func at slow (sign-off)
     - -10.4 ns in ECO 2's input timing
     - +0.064 ns (many_q to pointer_q[2])
   * - hold, both modes at fast
     - +0.057 ns
     - +0.058 ns
   * - cells added / removed / resized / moved (sign-off's count)
     - 537 / 130 / 5 / 1 (the session's count)
     - 537 / 129 / 18 / 10
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - time on 4 threads
     - 35.4 min
     - 50.5 + 21.8 min

The goal of at most 300 moved cells passes. Run 16's one setup miss of the base is gone too,
since the repair session's margin of 0.2 ns reached it. Equivalence, the scan shift, clock leaves,
DRC, LVS and IR drop were not run on the third attempt's result. Its goals check also stopped on
two figures that only a full run measures (bench_set_cycles, die_area_um2).

ECO 2 on that result
--------------------

ECO 2 (the row-pattern counter) then ran on the third attempt's ECO 1 with both sessions: 26.2
minutes for the edits and 10.4 for the repair, each clean of router violations and antennas.
The edit session's repair got setup from -0.984 to -0.119 ns by resizing 84 cells, and the
extracted result read -2.591 ns. The repair session resized 24 cells and reached only -1.322 ns.
Sign-off (``--only slack,electrical,frozen,goals,equiv,structure,placement,routing,antenna``):

.. code-block:: text

   PASS  structure, placement, antenna, equiv, frozen
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_csr_bridge/eco2_2204_/A 4.027 ns
         (at most 2.507), wire4317/A 4.017 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.86298 ns (at least 0), u_axis_out/row_q[1]$_DFFE_PN0P_/Q
         to u_csr_bridge/g_counter[0].u_count/g_leaf[1].leaf_q[6]$_DFFE_PN0P_/D; 45 of 11878
         endpoints miss, by 19.23 ns in all

The counter's event starts at u_axis_out on the east edge and ends at the register file's counter
leaves and their clock gate, across the die. Resizing cannot make that distance, and the repair
sessions do not buffer. This stays open. Two ways are left: buffering in the edit session for
the new nets (the resizer's buffering needs a global route of each net it touches, which the
edit session has only for the changed ones), or a register on the event at the source, which
changes ECO 2's RTL patch and the interface's statement of when the count moves.

Sign-off counted 962 cells added, 343 removed, 86 resized and 49 moved over both ECOs, against
the goal of at most 300 moved. ``make eco-checks`` on both results passed:

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 2
   * - scan shift through every chain
     - 8 chains, 983 bits
     - 8 chains, 995 bits
   * - largest clock leaf, col_decoder / csr_bridge (at most 8)
     - 6 / 6
     - 6 / 7
   * - core_clk insertion delay and skew, extracted (own report)
     - 2.697 / 0.556 ns
     - 2.698 / 0.556 ns
