Whydah-ECC runs
===============

Every run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with
5% derates and 0.26 ns setup uncertainty; hold is at the slow and fast corners with 0.05 ns.
Before the clock tree the clocks are ideal, and the parasitics are those of the stage (placement
estimate, or global route). Area is the standard cells' own area. A dash marks a figure that the
stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 5 15 12 9 9 12 10 8 10 10

   * - run
     - RTL and stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - 01
     - 42603c2, synthesis
     - 33,832
     - -
     - -
     - -
     - -
     - -
     - 0.521
     - 01_first_synthesis.rst
   * - 02
     - 42603c2, detailed placement
     - -
     - -1.37
     - -157
     - -
     - -
     - -
     - -
     - 02_first_placement.rst
   * - 03
     - 42603c2, detailed placement
     - 45,867
     - -0.03
     - -0.05
     - +0.04 (ideal)
     - -
     - -
     - 0.727
     - 03_placement_repair.rst
   * - 04
     - run 03's database, clock tree and global route
     - -
     - -0.118
     - -0.12
     - +0.111 / +0.051
     - 0
     - -
     - -
     - 04_clock_tree_and_global_route.rst
   * - 05
     - f36ecc2, detailed placement
     - 45,654
     - 0.00
     - 0.00
     - +0.09 (ideal)
     - -
     - -
     - 0.729
     - 05_placement_current_rtl.rst
   * - 06
     - f36ecc2, detailed placement
     - 45,468
     - +0.26
     - 0.00
     - +0.09 (ideal)
     - -
     - -
     - -
     - 06_placement_margin.rst
   * - 07
     - b1729b2, clock tree and global route
     - -
     - +0.052
     - 0.00
     - -0.335 (scan shift) / -
     - 0
     - -
     - -
     - 07_clock_tree_current_rtl.rst
   * - 08
     - run 04's database, detailed route
     - -
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 08_first_detailed_route.rst
   * - 09
     - b1729b2, netlist checks on run 06's database
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 09_netlist_checks_at_placement.rst
   * - 10
     - 148b7e5, clock tree
     - -
     - +0.081
     - 0.00
     - +0.171 / +0.050
     - -
     - -
     - -
     - 10_clock_tree_balanced.rst
   * - 11
     - run 08's database, signoff layout checks
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - 11_layout_checks_first_route.rst
   * - 12
     - ebb8fcf, GDS; signoff layout and timing groups
     - 48,186
     - -3.002
     - -90.04
     - -0.245 / -0.129
     - 0
     - 0
     - 0.784
     - 12_first_full_route_current_rtl.rst
   * - 13
     - ebb8fcf with channel blockages, global route
     - -
     - -0.319
     - -0.98
     - +0.201 / +0.010
     - 0
     - -
     - -
     - 13_channels_and_hold_delays.rst
   * - 14
     - e07bf43 (RTL frozen), 873644b (flow), GDS and full sign-off
     - 49,612
     - -0.959
     - -22.44
     - +0.123 / +0.008
     - 0
     - 0
     - 0.796
     - 14_first_full_signoff.rst
   * - 15
     - 873644b with clock-gate copies, GDS; signoff slack, clocks, electrical
     - -
     - -1.468
     - -14.94
     - -0.061 / pass
     - 0
     - -
     - -
     - 15_clock_gate_copies_trial.rst
   * - 16
     - e30f16b (read selects), b05f8b8 (flow), GDS with the post-route stage, sign-off without DRC and LVS
     - 49,856
     - -0.024
     - -0.02
     - +0.237 / +0.059
     - 0
     - -
     - 0.797
     - 16_closure_fixes.rst
   * - 17
     - run 14's database, post-route stage (4 threads)
     - -
     - -0.009
     - -0.01
     - +0.178 / +0.048
     - -
     - -
     - -
     - 17_post_route_stage.rst
   * - 18
     - e30f16b, flow of 843ad8e (frozen outline, leaf buffers at their registers), GDS and full sign-off
     - 49,095
     - +0.029
     - 0
     - +0.204 / +0.023
     - 0
     - 0
     - 0.792
     - 18_fixed_outline.rst
   * - 19
     - run 16's database, ECO 1 with the repair session after extraction, then ECO 2 (4 threads)
     - -
     - +0.064 (ECO 1), -0.863 (ECO 2)
     - 0 (ECO 1), -19.23 (ECO 2)
     - +0.237 / +0.058
     - -
     - -
     - -
     - 19_eco1_on_run16.rst
   * - 20
     - run 18's routed database, post-route stage with the clock balance (fb432f7), GDS and full sign-off
     - 49,103
     - +0.017
     - 0
     - +0.204 / +0.063
     - 0
     - 0
     - 0.793
     - 20_clock_balance.rst
   * - 21
     - run 19's ECO 1 database, ECO 2's edit session with the new nets at 0.8 ns slew, then with changed nets on their estimate (4 threads)
     - -
     - +0.212 (second trial, before its reroute)
     - 0
     - +0.237 / +0.053
     - -
     - 0
     - -
     - 21_eco2_edit_session.rst
   * - 22
     - run 20's final database, ECO 1 then ECO 2 with the repair session after extraction, GDS and full sign-off of both (8 threads)
     - 49,739 (ECO revision)
     - +0.109 (ECO 1), +0.205 (ECO 2)
     - 0
     - +0.196 / +0.061 (ECO revision)
     - -
     - 0
     - 0.796 (ECO 1), 0.799 (ECO revision)
     - 22_ecos_on_run20.rst
   * - 23
     - 465e83c from a clean checkout, ``make signoff``, ended by a machine shutdown in detailed routing (8 threads)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 23_clean_checkout.rst
   * - 24
     - 3982fb9, then 51b93f7 and ba2e923, from a clean checkout, ``make signoff`` in four invocations on one build folder: base, both ECOs, views, own checks and full sign-off of all three configurations (8 threads); record and release runs
     - 49,103 (base), 49,739 (ECO revision)
     - +0.017 (base), +0.109 (ECO 1), +0.205 (ECO revision)
     - 0
     - +0.204 / +0.063 (base), +0.196 / +0.061 (ECO revision)
     - -
     - 0
     - 0.793 (base), 0.799 (ECO revision)
     - 24_clean_checkout.rst
   * - 25
     - run 24's final databases, views of both revisions rebuilt with the timing models' groups sorted (f4cb4b3); release runs of the base and the ECO revision (6 cores each)
     - 49,103 (base), 49,739 (ECO revision)
     - +0.017 (base), +0.205 (ECO revision)
     - 0
     - +0.204 / +0.063 (base), +0.196 / +0.061 (ECO revision)
     - -
     - 0
     - 0.793 (base), 0.799 (ECO revision)
     - 25_model_order.rst
   * - 26
     - router trials on run 24's tree (region reserves, free-site diodes); base 1.1 with spare cells from an empty build folder, commit 4c93c9b with f500c1b (8 threads), to GDS; no sign-off yet
     - \-
     - +0.035 (global route, after repair)
     - 0
     - +0.272 / +0.096 (global route)
     - 0
     - 0 router violations
     - \-
     - 26_flow_turnaround.rst
   * - 27
     - base 1.1 from an empty build folder on commit 0ab3f4b (8 threads), then the second post-route pass (commit 18cb108), to GDS; ``--record`` run: SIGNOFF PASS; ECO 1 and ECO 2 placement layouts on it
     - 50,197 placed
     - +0.224
     - 0
     - +0.240 / +0.062
     - 0
     - 0 router violations, 0 DRC markers
     - 0.806
     - 27_base_1_1_signoff.rst
   * - 28
     - base 1.1's final database, ECO 1 in the metal and via layers on its spare cells (``make eco1-metal``, 4 threads), two attempts on the first of the base's two final databases and the second attempt's script on the last; ``--record`` run: SIGNOFF PASS
     - 74 spares taken, 0 cells added
     - +0.179
     - 0
     - +0.240 / +0.059
     - \-
     - 0 router violations
     - \-
     - 28_metal_eco1.rst
   * - 29
     - ``--record`` runs of ECO 1 and the ECO revision on run 27's databases (commits 778bad3 and 95f244b): SIGNOFF PASS both, the ECO revision at patience 8 after a gate-level time-out; a clean clone's build from an empty folder gave identical databases
     - 536 added (ECO 1)
     - +0.027 (ECO 1), +0.168 (ECO revision)
     - 0
     - fast only: +0.052 (ECO 1), +0.052 (ECO revision)
     - \-
     - 0 DRC markers
     - 0.810 (ECO 1), 0.813 (ECO revision)
     - 29_eco_records.rst
   * - 30
     - ``make signoff`` from a clean checkout of 413436f with an empty build folder (8 threads, two sign-off slots of 6 cores): 4 h 56 min, SIGNOFF PASS on whydah_ecc, whydah_ecc_eco1, whydah_ecc_eco1_metal and whydah_ecc_eco, own checks pass, DEFs identical to the recorded databases
     - 50,197 placed (base)
     - +0.224 (base), +0.027 (ECO 1), +0.179 (metal-only ECO 1), +0.168 (ECO revision)
     - 0
     - +0.240 / +0.062 (base)
     - 0
     - 0 router violations, 0 DRC markers
     - 0.806 (base)
     - 30_clean_signoff.rst
   * - 31
     - base 1.1 with the register-port reset change from an empty build folder (``make gds``, 8 threads, beside bench, mutant and ECO work), ECO scripts rebuilt, metal-only ECO 1 clean on the second attempt; base ``--record`` run: SIGNOFF FAIL, gatesim time-outs of the final netlist's saturation run on a loaded machine; placement ECOs not finished
     - 50,283 placed (base)
     - +0.131 (base)
     - 0
     - +0.242 / +0.051 (base)
     - 0
     - 0 router violations, 0 DRC markers
     - 0.809 (base)
     - 31_reset_change.rst
   * - 32
     - ``--record`` runs on run 31's databases, each beside at most one other sign-off run and ECO 1's layout: base SIGNOFF PASS (rows unchanged); metal-only ECO 1 SIGNOFF FAIL on setup; patience raised for a machine 1.9 times slower; ECO 1's layout clean in 256 minutes of running, the ECO revision's not finished
     - 50,283 placed (base and metal-only ECO 1)
     - +0.131 (base), -0.561 (metal-only ECO 1)
     - -2.603 (metal-only ECO 1)
     - +0.242 / +0.051 (base), fast +0.056 (metal-only ECO 1)
     - 0
     - 0 router violations, 0 DRC markers
     - 0.809 (base)
     - 32_record_runs.rst
   * - 33
     - base 1.1 with the power-up change of the register handshake from an empty build folder (``make gds``, 8 threads, 105 min), ECO scripts and ECO 1's patch rebuilt; ``--record`` runs: base SIGNOFF PASS, metal-only ECO 1 SIGNOFF PASS; ECO 1 and ECO revision laid out clean (62 and 44 min), not signed off
     - 50,304 placed (base)
     - +0.136 (base), +0.0025 (metal-only ECO 1)
     - 0
     - +0.218 / +0.066 (base)
     - 0
     - 0 router violations, 0 DRC markers
     - 0.807 (base)
     - 33_power_up_change.rst
   * - 34
     - ``--record`` runs of ECO 1 and the ECO revision on run 33's databases: SIGNOFF PASS both; ``--release`` runs of the base, the ECO revision and the metal-only ECO 1: SIGNOFF PASS all three; closure pages regenerated; release 1.1 declared
     - 50,304 (base), 50,769 (ECO 1), 50,990 (ECO revision)
     - +0.136 (base), +0.046 (ECO 1), +0.132 (ECO revision), +0.0025 (metal-only ECO 1)
     - 0
     - +0.218 / +0.066 (base), +0.218 / +0.058 (ECO 1), +0.219 / +0.061 (ECO revision)
     - 0
     - 0 router violations, 0 DRC markers
     - 0.807 (base), 0.811 (ECO 1), 0.814 (ECO revision)
     - 34_release_1_1.rst
