Run 28: ECO 1 in the metal and via layers on base 1.1
=====================================================

Run 28 made ECO 1 on base 1.1's final database with the spare cells alone: ``make eco1-metal``
(``eco/eco1_metal.tcl``) at 4 threads, then ``make eco1-metal-timing``, ``make
eco1-metal-checks`` and ``signoff run signoff/whydah_ecc_eco1_metal.toml`` at 3 cores. The
script maps the proved patch (``eco/eco1_patch.v``, 69 cells) onto free spares, reconnects them,
routes only the nets whose pins changed, and stops before it writes anything if a cell was added,
removed, moved, turned or resized. ``eco/eco1_metal.py`` gives it the patch in the database's
names (``eco/eco1_metal_patch.tcl``): each input as the pin that drives it through synthesis
buffers, each output as the base pin that it takes over or the register net that it drives.

How the patch lands
-------------------

Each patch cell takes the free spare of its type with the least distance to its connections,
the cheapest pair first. The patch's own nets count eight times, because their drivers are
size-1 gates. phase_two_q, which the patch reads at 36 pins, keeps on its register the load with
the least slack (the nor2b that feeds many_q's old net) and reaches the rest through five spare
buf_4. The register's old net kept one load (a buffer of the base), which joined a spare tie-low
net. The scan inputs behind phase_two_q and many_q move with the register outputs, so the chains
stay as they were.

.. code-block:: text

   eco1 metal: spares used 1 sg13g2_tielo, 1 sg13g2_nand2b_1, 2 sg13g2_nor2b_1, 1 sg13g2_inv_1,
     15 sg13g2_or4_1, 32 sg13g2_mux2_1, 17 sg13g2_nor4_1, 5 sg13g2_buf_4
   eco1 metal: the edits left every cell as it was
   eco1 metal: 301 nets changed, 227 wires removed
   eco1 metal: 169 wires of nets with a non-default rule removed
   eco1 metal: 0 router violations, 0 nets over the antenna ratio
   eco1 metal: the route left every cell as it was
   eco1 metal: 10.9 minutes

The 169 clock nets with a non-default rule are routed again within their old guides, as the
placement ECO does, because the router misreads their kept wires. The detailed router went from
1,099 violations after its first iteration to 0 after its fourth, in 5.6 minutes.

Trials and the two databases of base 1.1
----------------------------------------

A dry run on base 1.1's ``5_2_route.odb`` routed clean in 11 minutes, and then stopped before
writing, as it should, on two antenna nets of the base (u_set_bank wire buffers) that no spare
diode reaches. Its extracted timing showed the first spare choice at fault: a nor4_1 in one patch
cluster drove its multiplexer in the other, 220 um away.

.. code-block:: text

   1    0.075    1.982    1.791    5.133 ^ spare_erasure2_nor4_1_25/Y (sg13g2_nor4_1)
   1    0.036    0.254    0.723    5.856 ^ spare_erasure_mux2_1_22/X (sg13g2_mux2_1)
                                     0.071   slack (MET)   row_failed_q[9] to locator_q[6]

Weighting the patch nets eight times put every nor4 or or4 beside its multiplexer, and that path
rose to +1.34 ns on placement estimates. Keeping the most critical phase_two_q load off the spare
buffers took the worst patch path from -0.645 to -0.326 ns on the clock-tree database's
estimates.

Base 1.1's final database was written twice. On the first one, attempt 1 built clean in 14.3
minutes (one antenna pin, on a spare or4 input, took spare diode spare_erasure_antennanp_1 7 um
away), and a sign-off subset (equiv, frozen, goals, antenna, electrical, slack, routing) failed
only on a path of the base, which was in the database before the ECO:

.. code-block:: text

   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.091578 ns, u_row_decoder/u_chien_lanes/term_q[38]
                 to flags_q[8]; 1 of 11846 endpoints miss
   PASS  equiv   6 of 6 items passed      PASS  frozen   6 of 6 items passed
   PASS  electrical, antenna, routing     goals: cells_added, cells_removed, cells_resized,
                                          cells_moved 0 (the block's own goals not measured
                                          in a subset)

Attempt 2 therefore let the script's buffer bypass work on every path below +0.1 ns, not only on
the patch's: a load behind a buffer moves to the buffer's input net where that net has room. Four
moves in chien_lanes took the estimate from -0.092 to +0.224 ns, and the routed result's worst
path, now the patch's, read +0.110 ns on our extraction (17.0 minutes, the same diode). The base's final database was then rewritten with that chien_lanes
path repaired in the base's own post-route stage, and the attempt 2 script ran again on it (the
run below). There the bypass found no path below its margin and moved nothing. The script's
comment on the chien_lanes path was reworded after this run, which changes no command.

The stop on a changed cell was seen failing once: a copy of the script that moved
u_col_decoder/u_erasure/_4228_ by one site after the edits ended with ``eco1 metal: the edits
changed 1 cells`` and wrote nothing.

Before and after
----------------

Setup and hold from ``make eco1-metal-timing`` (``flow/eco_extract.tcl``, sign-off's capacitance
scaling, 5% derates), on the base's final database and on the ECO's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base 1.1
     - metal-only ECO 1
   * - setup, func at slow
     - +0.224 ns
     - +0.179 ns (phase_two_q to u_erasure/locator_q[6])
   * - hold, func at fast and slow
     - +0.056 / +0.196 ns
     - +0.056 / +0.196 ns
   * - hold, shift at fast
     - +0.062 ns
     - +0.059 ns
   * - worst hold through a patch cell
     - \-
     - +0.429 ns (u_erasure/locator_q[2] scan input)
   * - core_clk insertion, skew (``scripts/clock_report.tcl``)
     - 2.796 ns, 0.498 ns
     - 2.796 ns, 0.498 ns
   * - scan shift, largest leaf of csr_bridge and col_decoder
     - \-
     - pass (8 chains, 983 bits), 6 and 6
   * - cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0
   * - spares used
     - \-
     - 74 (69 patch cells, 5 buf_4), no diode
   * - run time
     - \-
     - extraction 0.5 min, ECO session 10.9 min, GDS 10 s, timing 1 min

Sign-off
--------

``signoff run signoff/whydah_ecc_eco1_metal.toml -j 3`` on the final result (55.5 minutes)
passed 30 checks and failed only ``record``, because runs/signoff.csv has no rows for this
configuration yet:

.. code-block:: text

   PASS  slack    setup/func/slow_1p08V_125C 0.1794 ns, u_col_decoder/u_erasure/many_q to locator_q[6]
   PASS  equiv    5165 of 5165 registers' next states proved equal to the synthesised netlist
   PASS  frozen   6 of 6 items passed (placement, base_layers, clock_tree, outline, pins, pin_order)
   PASS  goals    7 of 7 items passed (cells_added, cells_removed, cells_resized, cells_moved 0)
   PASS  drc      ran 862 KLayout rules, 0 markers (density not checked)
   PASS  ir       drop/VSS 0.05775 %, drop/VDD 0.045 %
   ERROR record   runs/signoff.csv has no row for whydah_ecc_eco1_metal: run once with --record
   figures: setup_slack_ns=0.1794 hold_slack_ns=0.059449 nets_rerouted=357 ...
   SIGNOFF FAIL whydah_ecc_eco1_metal (not signed off): 30 passed; failed: record

Sign-off's hold is +0.0594 ns at the fast corner in both modes and +0.240 ns at the slow one.
Electrical, antenna, routing, LVS, bench, coverage, mutants and gate-level simulation passed too.

The ``--record`` run followed on the ECO rebuilt by ``make eco1-metal`` at 8 threads in the
base's own build folder (5.8 minutes, the same 74 spares and 301 changed nets), alone among the
sign-off runs, with 10 cores. It took 57 minutes, 49 of them in the four gate-level copies of the
bench's saturation run, and wrote this configuration's rows in runs/signoff.csv::

    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 3347 s
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.1794 hold_slack_ns=0.059449 ...
    SIGNOFF PASS whydah_ecc_eco1_metal: 31 passed; not applicable: levels, faults, record

Not run: ``make signoff`` with the new step, and the release run. The spare-diode step and the buffer
bypass acted only on the first of the base's two final databases; on the last one they found
nothing to do. A later base needs this run again, since the script reads the base's names and
places.
