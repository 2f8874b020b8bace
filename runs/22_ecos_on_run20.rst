Run 22: both ECOs on run 20's final database
============================================

Run 22 ran ``make eco1`` and then ``make eco2`` on run 20's final database, with the ECO stage of
commit e347183 on 8 threads. Each ECO runs two sessions of the stage: the edits, their repair on
estimates and an incremental route (``6_1_edit.odb``), then a repair on the extracted result and a
second reroute (``6_final.odb``). ECO 1's first attempt stopped in its edit session
(``ODB-0372``, a pin swap on a held net), and the setup repair there now only resizes and buffers.
A second attempt, with that fix, was stopped by hand before its route, when the edit session was
changed to keep the placement estimate of changed nets (run 21). The run below is the third.

.. code-block:: text

   ECO 1, edit session (44.3 minutes)
   eco: 132 cells swept ... 505 cells placed beside their neighbours, 30 buffers on nets over 8 loads
   eco: 304 kept nets with changed pins keep their placement estimate
   eco input slow: setup WNS 0.017
   eco after design repair slow: setup WNS -0.303 TNS -1.18
   eco after repair of the new nets slow: setup WNS 0.213 TNS 0.00
   eco: cells added 536, removed 132, resized 11, moved 0; 1028 nets to route
   eco: 0 router violations, 0 nets over the antenna ratio
   ECO 1, repair session (8.0 minutes)
   eco input slow: setup WNS -0.349 TNS -1.59 (13 endpoints), resized 10, +0.210 before the reroute
   eco: 203 nets to route ... 0 router violations, 0 nets over the antenna ratio

   ECO 2, edit session (25.3 minutes)
   eco: 214 cells swept ... 370 cells placed beside their neighbours, 50 buffers on nets over 8 loads
   eco: 268 kept nets with changed pins keep their placement estimate
   eco input slow: setup WNS 0.109
   eco after design repair slow: setup WNS -0.090 TNS -0.22
   eco after repair of the new nets slow: setup WNS 0.210 TNS 0.00
   eco: cells added 438, removed 214, resized 9, moved 0; 892 nets to route
   eco: 0 router violations, 0 nets over the antenna ratio
   ECO 2, repair session (6.7 minutes)
   eco input slow: setup WNS -0.774 TNS -24.07 (113 endpoints, worst at a counter leaf's clock gate)
   eco: 1 drivers unloaded; resized 6, +0.215 before the reroute
   eco: 186 nets to route ... 0 router violations, 0 nets over the antenna ratio

ECO 1's estimate missed its extraction by 0.56 ns and ECO 2's by 0.98 ns, against 2.5 ns for ECO 2
in run 19. The repair session's resizing covered both. ECO 2's gap sits on the counter event's
wires to the status counters' clock gates, which the edit session buffers on placement estimates.

Sign-off of ECO 1
-----------------

``signoff run signoff/whydah_ecc_eco1.toml`` (3 cores, 78 minutes) passed 30 checks and failed
only ``record``, because runs/signoff.csv had no rows for whydah_ecc_eco1 yet:

.. code-block:: text

   PASS  slack    setup/func/slow_1p08V_125C 0.10889 ns, u_col_decoder/u_erasure/many_q to pointer_q[4]
                  hold/shift/fast_1p32V_m40C 0.062075 ns, scan_in[1] to u_rel1/rdata[27]$_DFF_PN0_/SCD
   PASS  frozen   clock_tree, outline, pins, pin_order: 0 changes
   PASS  goals    cells_moved 13 (at most 300)
   PASS  equiv    5165 of 5165 registers' next states proved equal to the synthesised netlist
   PASS  drc      ran 862 KLayout rules, 0 markers
   PASS  ir       drop/VDD 0.047833 %, drop/VSS 0.057083 %
   ERROR record   runs/signoff.csv has no row for whydah_ecc_eco1: run once with --record, and commit it
   SIGNOFF FAIL whydah_ecc_eco1 (not signed off): 30 passed; failed: record

The same configuration then ran again with ``--record``. That run was stopped with the session
before it ended, and was made again in the next session on the same database, beside a clean
build on 8 threads (66 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3964 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.10889 hold_slack_ns=0.062075 timed_endpoints=34040 ...
   SIGNOFF PASS whydah_ecc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off of the ECO revision
----------------------------

``signoff run signoff/whydah_ecc_eco.toml --record`` (6 cores, 66 minutes) passed every check and
wrote the revision's rows of runs/signoff.csv:

.. code-block:: text

   PASS  slack    setup/func/slow_1p08V_125C 0.20544 ns, u_row_decoder/u_kes_ibm/lambda[26] to correction_q[20]
                  hold/func/fast_1p32V_m40C 0.060579 ns
   PASS  frozen   clock_tree, outline, pins, pin_order: 0 changes; 0 frozen.except names that match no change
   PASS  goals    cells_moved 17 (at most 300)
   PASS  equiv    5181 of 5181 registers' next states proved equal to the synthesised netlist
   PASS  rebuilt  3 of 3 items passed (views/whydah_ecc_eco.lef and both Liberty files)
   PASS  drc      ran 862 KLayout rules, 0 markers
   PASS  ir       drop/VDD 0.047833 %, drop/VSS 0.057083 %
   SIGNOFF PASS whydah_ecc_eco: 31 passed; not applicable: levels, faults, record

Own checks (``make eco-checks`` steps, run one by one) on both databases:

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO revision
   * - scan shift
     - pass, 8 chains, 983 bits
     - pass, 8 chains, 994 bits
   * - largest clock leaf of csr_bridge / col_decoder (at most 8)
     - 6 / 6
     - 7 / 6
   * - core_clk insertion / skew, extracted
     - 2.761 / 0.488 ns
     - 2.770 / 0.491 ns
   * - view check (``make views-eco``)
     - not built
     - pass, worst port slack 1.797 ns setup (slow), 0.144 ns hold (fast)

The ECO revision's figures against run 19's, on run 16's base:

.. list-table::
   :header-rows: 1

   * - ECO revision
     - run 19
     - run 22
   * - setup, func at slow
     - -0.863 ns, 45 endpoints
     - +0.205 ns
   * - pins over the slew limit
     - 5 (worst 4.03 ns)
     - 0
   * - existing cells moved
     - 49
     - 17

Release run of the ECO revision
-------------------------------

``signoff run signoff/whydah_ecc_eco.toml --release`` (8 cores, 22 minutes), after the record was
committed, passed every check and matched the record:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1293 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS whydah_ecc_eco: 32 passed; not applicable: levels, faults

As for the base, the record run before it ran the kit's extra rules (862 in all) on the same GDS
with 0 markers, and density was checked in neither run. ECO 1's rows of runs/signoff.csv came from
its ``--record`` run above.
