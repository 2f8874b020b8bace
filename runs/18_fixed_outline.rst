Run 18: the frozen outline, to GDS and full sign-off
====================================================

Run 18 took the RTL of commit e30f16b (run 16's synthesis, 37,940 cells) through the flow on 8
threads, from the floorplan to GDS in 4 hours 23 minutes. Four changes since run 16 went in:

- The floorplan keeps the outline frozen at RTL freeze (die 2,790.24 by 1,859.76 um, 45.8%
  utilization at the floorplan).
- Antennas are repaired after the shift-mode hold session's global route, so that the detailed
  router sees the routes they were repaired on.
- The post-route stage repairs setup with a margin of 0.2 ns.
- In the clock tree step, a leaf buffer more than 60 um from the centroid of its registers moves
  to it (147 moved). This step was in the working copy when the run reached the clock tree, and
  was committed afterwards (commit 843ad8e). Running the stage again from the committed flow
  gave a database of the same size with the same balancing figures.

Detailed routing took 3 hours 40 minutes. The first pass reached 0 violations in 75 minutes, and
the antenna rounds then found 70, 5 and 1 nets, each round running the router again (73, 70 and 7
minutes). Most of that time went into a few stubborn regions, where one thread worked for about
20 minutes an iteration with 60 violations left. Moving antenna repair after the last global
route took the nets over the rule at the first check from 252 (run 16) to 70, which did not save
a round.

The post-route stage read -0.256 ns on the extracted database, resized 16 cells, reached +0.004 ns
before its reroute (axis_out's data from set_bank's read selects, as in run 16), routed 213 nets
again with no violation and no antenna, in 19.5 minutes.

Sign-off and own checks
-----------------------

``signoff run --only slack,clocks,electrical,goals,routing,antenna,placement,size`` on the final
database, before the full run:

.. code-block:: text

   PASS  size, placement, antenna, electrical, routing
   slack   setup/func/slow_1p08V_125C 0.029432 ns, u_set_bank/out_select_q[0]$_DFF_PN1_/Q to
           u_axis_out/m_axis_tdata[4]$_DFFE_PN0P_/D
           hold/func/fast_1p32V_m40C 0.022838 ns, u_csyn_lo0/a_rdata[3]$_DFF_PN0_/Q to
           u_col_decoder/u_solver/iteration_q[2]$_DFFE_PN0P_/SCD
   clocks  slew/func/typ_1p20V_25C 143.03 ps (at most 150); 0 of 5165 pins over
   goals   die_area_um2 5.1892e+06 (between 5.189e+06 and 5.1894e+06)

Slack, clocks and goals failed there only on their pending rows, which no longer matched anything
and came off. The views were then rebuilt from this database and committed, and the full run
``signoff run signoff/whydah_ecc.toml --record`` (10 cores, 57 minutes, DRC the longest at 3,350 s)
passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed (ran 862 KLayout rules, 0 markers)
   PASS  lvs          12 of 12 items passed
   PASS  ir           drop/VDD 0.050917 %, drop/VSS 0.0585 % (at most 3)
   PASS  power        53.34 mW on the workload run at the typical corner
   figures: bench_set_cycles=7680 synth_cells=37940 die_area_um2=5.1892e+06 setup_slack_ns=0.029432
            hold_slack_ns=0.022835 timed_endpoints=34040
   SIGNOFF PASS whydah_ecc: 30 passed; not applicable: frozen, levels, faults, record

The DRC treats the kit's SRAMs as black boxes and did not check density. The own checks on the
same database:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 983 bits shifted through each
   u_csr_bridge: largest leaf 6 registers, 0 leaves over 6
   u_col_decoder: largest leaf 6 registers, 0 leaves over 6
   insertion delay: 2.891 ns at u_col_decoder/u_forney/corrected_q[7]$_DFF_PN0_/CLK (limit 3.000 ns)
   earliest arrival: 2.177 ns at u_csyn_lo1/u_macro/B_CLK
   skew: 0.714 ns (limit 0.600 ns)
   clock report: FAIL

The four-state run and the view check pass. The clock report fails on skew. Its latest sinks are
the registers of Forney's read clock, whose leaf buffers the new step moved to them, 700 um from
the branch above. The long wire now lies between two buffers, which cleared the slew, but the
balancing reads placement estimates of that wire, and the branch arrives about 0.2 ns later than
in run 16. This stays open, in signoff/pending under clock_report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - die area (um2)
     - 5,167,939 (fails the locked goal)
     - 5,189,177
   * - placed cells, utilization routed
     - 49,856, 49.1%
     - 49,095, 48.9%
   * - setup WNS, func slow (ns)
     - -0.024 (1 endpoint)
     - +0.029
   * - hold WNS, slow / typical / fast, both modes (ns)
     - +0.237 / +0.134 / +0.059
     - +0.204 / +0.113 / +0.023
   * - clock-pin slew at typical
     - 213.7 ps, 8 pins over
     - 143.0 ps, 0 over
   * - core_clk insertion / skew, extracted (own script)
     - 2.697 / 0.556 ns
     - 2.891 / 0.714 ns (skew fails)
   * - port skew (sign-off)
     - 0.205 ns
     - 0.315 ns (shift, limit 1.2), 0.106 ns (func, limit 0.5)
   * - detailed routing, antenna rounds
     - about 2 h, 3 rounds
     - 3 h 40 min, 3 rounds
