Run 33: base 1.1 with the power-up change of the register handshake, and its ECO layouts
========================================================================================

A reading of power-up with one clock stopped found that the decisions of the register-port reset
change (run 31) could start from the power-up state of flops without reset (design review RR-3
and RR-4). With reg_clk stopped and the reg side in reset, the request level kept its power-up
state and the core carried out whatever the held request held. With core_clk stopped, the core
in reset and a read standing, ack_q rose at the first core_clk edge from the power-up state of
pending_q, core_run and core_run_q. csr_bridge now clears the request level that crosses to the
core at once with the reg reset, keeps a copy of it without that reset for the reg side's own
decisions, and takes the core reset as a term of the acknowledge's rise (commit 955e632). This
run took that RTL from an empty build folder to the base's GDS, rebuilt the ECO scripts and
ECO 1's gate-level patch on the new netlist, laid out the metal-only ECO 1 and ECO 1, and made
the ``--record`` runs of the base and the metal-only ECO 1. The machine was a new one, whose build
folder started empty.

Checks before the layout
------------------------

``scripts/powerup.sh`` (new, with ``tb/powerup_tb.sv``) wires both reset_sync instances and
csr_bridge as the top does, starts every handshake, sample and held register without reset at a
random value drawn from the seed, and powers up with one clock stopped: half of the runs with
core_clk late and a request standing, half with reg_clk late. Over seeds 1 to 400:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - core_clk late
     - reg_clk late
     - result
   * - before the change (commit 4f2d78a)
     - 5 of 205 fail
     - 116 of 195 fail
     - 121 of 400 fail
   * - the change
     - 0 of 205
     - 0 of 195
     - pass; 0 of 3,000 more seeds (401 to 3,400)
   * - the change without the level's reset
     - 0 of 205
     - 128 of 195 fail
     - fail
   * - the change without the reset term of the acknowledge
     - 3 of 205 fail
     - 0 of 195
     - fail

The failures before the change are those of the two cases read: the core carried out 5 accesses
for the host's 4 requests with reg_clk late, and with core_clk late csr_ack came with the
read-data register's power-up word (for example ID read as 0xc0b7c181, CONTROL as 0xd0efcda1)
while the core carried out 3 accesses for 4 requests. ``tests/powerup_test.sh`` (in CI) runs the
RTL and both broken copies.

The acknowledge now needs the core reset released at its own edge, so a reset that asserts 1.5
or 2.5 core cycles after an access withholds it and the access is carried out again after the
reset, and a reg reset that meets a request before its level rises drops it. The bench's
core_reset_ack and reg_reset runs failed on those two outcomes before their expectations were
changed with the specification (``write served 1.5 cycles before a 4-cycle core reset was
repeated``; ``reg reset 0.2 ns after the reg side took a write of c0de0010: SCRATCH read
77000010``). Then ``signoff run signoff/whydah_ecc.toml --only lock,design,bench,coverage -j 4``
passed (bench 16 of 16 items) and ``--only mutants -j 4`` caught 27 of 30 and 18 of 20 (90% and
90%) in 18.7 minutes, with a new survivor in reg_idle (README). The four-state reset run passes.
``scripts/reset_enables.py`` passes on 21 registers without reset and fails on three patched
copies.

Base layout
-----------

``make gds NUM_CORES=8`` from an empty build folder started at 14:12 and wrote the GDS at 15:57
(105 minutes), beside the bench, coverage and mutant runs. Global route read setup -0.588 ns at
the slow corner (u_set_bank col_select_q to u_col_decoder/u_forney corrected_q[6] over long
wires); the first post-route pass started from -0.192 ns extracted and the second from +0.147 ns.
The router ended with 0 violations. Our own checks on the final database pass: scan shift (8 chains
of 984 bits, one more than before for the reg side's new flop), clock report, clock leaves, x-prop
and the view check. ``make views-update`` rewrote both Liberty models; the LEF is unchanged.

``signoff run signoff/whydah_ecc.toml --record --out build/record/whydah_ecc -j 6`` on commit
e6fa046 (views committed), from 16:04 to 17:42 (98 minutes), beside the metal-only ECO 1's
record run and the ECO layouts, with the load above 15 cores for part of it:

.. code-block:: text

   PASS  slack       42 of 42 items passed
   PASS  ir          2 of 2 items passed, 4632 s
   PASS  drc         3 of 3 items passed, 5139 s
   PASS  gatesim     24 of 24 items passed, 5160 s
   PASS  mutants     2 of 2 items passed, 5544 s
   figures: bench_set_cycles=7680 synth_cells=38008 ... cell_area_um2=8.0673e+05
            wire_length_um=4.5848e+06 power_mw=53.412 period_ns=8.68 setup_slack_ns=0.13584
            hold_slack_ns=0.063828 timed_endpoints=34080 ...
   SIGNOFF PASS whydah_ecc: 30 passed; not applicable: frozen, levels, faults, record

It wrote the base's 14 rows of runs/signoff.csv.

.. list-table:: Base 1.1 with the power-up change, record run of run 33
   :header-rows: 1
   :widths: 45 55

   * - figure
     - result
   * - setup, func slow / typical / fast; shift slow
     - +0.136 ns (chien_lanes term_q[29] to flags_q[13]) / +2.343 / +2.990 ns; +1.983 ns
   * - hold, func slow / typical / fast; shift fast
     - +0.218 / +0.137 / +0.066 ns; +0.064 ns
   * - clock-pin slew at typical, port skew func / shift (slow)
     - 133.4 ps, 0.039 / 0.185 ns
   * - placed cells, utilization (``make utilization``); synthesized and logic cells
     - 50,304, 49.1%; 38,008 and 33,852 (at most 45,000)
   * - IR drop (VSS / VDD), power at typical
     - 0.050% / 0.043%, 53.41 mW
   * - DRC, LVS, routing, antennas
     - 0 markers over 862 rules, clean, 0 router violations, pass
   * - coverage, mutants (all, control)
     - 99.15% and 98.14%, 90% and 90%
   * - gate-level runs
     - 24 of 24 on the synthesized and final netlists, from four starts each

The metal-only ECO 1
--------------------

``eco/eco1_patch.py --mode mask --database build/flow/6_final.odb`` found a 69-cell patch on the
new netlist again (70 on the spare set), proved (equiv_simple 1144 of 1144, ABC UNSATISFIABLE),
and ``make eco1-metal-patch`` wrote its database names. ``make eco1-metal ECO_THREADS=4`` took 74
spares (69 patch cells and 5 buf_4), changed no cell and 275 nets, and routed them with 0
violations and 0 nets over the antenna ratio in 10.2 minutes. Its log printed ``spare_erasure_
nor2b_1_1/A stays on u_col_decoder/u_erasure/eco1_metal_1, setup slack -0.493 ns on placement
estimates``; ``make eco1-metal-timing`` on the routed result read func slow setup +0.002 ns
(many_q through the spare nor2b_1 that now drives many_q's old loads) and hold +0.066 ns (fast).
The spare assignment was not changed. The scan shift, clock leaves and clock report pass
(``make eco1-metal-checks``).

``signoff run signoff/whydah_ecc_eco1_metal.toml --record --out build/record/whydah_ecc_eco1_metal
-j 6`` on commit 2f38337 (its views committed, and the pending row of run 32's layout removed),
from 16:14 to 18:03 (109 minutes): SIGNOFF PASS whydah_ecc_eco1_metal, 31 passed. Setup is
+0.0025 ns at func slow (many_q through spare_erasure_nor2b_1_1 to locator_q[7]), as thin as our
own extraction read it; hold +0.066 ns (fast). Equivalence (5,048 registers against the ECO 1
RTL), frozen placement, base layers, clock tree, outline and pins, the goals of 0 cells added,
removed, resized and moved, DRC, LVS and 24 of 24 gate-level items pass. It wrote the metal-only
ECO 1's 14 rows of runs/signoff.csv.

ECO 1's placement layout
------------------------

``make eco1 eco2 ECO_THREADS=8`` started at 15:57 on the base's final database.

.. list-table:: ECO 1's sessions in run 33
   :header-rows: 1
   :widths: 20 15 65

   * - session
     - time
     - result
   * - edit (``6_1_edit``)
     - 38.0 min
     - 600 cells added (541 of eco/eco1.tcl, 41 fan-out buffers and repair), 138 removed, 2
       resized, 0 moved; 904 nets changed; setup on estimated wires -0.816 ns after the design
       repair and +0.220 ns after the new nets' repair; 0 router violations, 0 nets over the
       antenna ratio
   * - repair (``6_2_repair``)
     - 9.6 min
     - extracted input -2.886 ns; 33 cells resized
   * - final (``6_final``)
     - 13.0 min
     - extracted input -0.034 ns setup, +0.057 ns hold (fast); 2 cells resized; GDS at 16:59

On our own extraction of the final database, func setup is +0.046 ns (slow) and hold +0.058 ns
(fast); the scan shift (8 chains of 984 bits), clock leaves (at most 8) and clock report pass.
ECO 1 has not been run through sign-off on this base.

The ECO revision's layout
-------------------------

``make eco2`` followed at 16:59 on ECO 1's final database and ended at 17:43: edit 28.1 minutes
(417 cells added, 212 removed, 6 resized, 0 moved; setup on estimated wires +0.138 ns after the
new nets' repair), repair 8.6 minutes (extracted input -0.072 ns, 6 resized), final pass 5.3
minutes (extracted input +0.059 ns setup, +0.219 ns hold at slow; 1 resized), each with 0 router
violations and 0 nets over the antenna ratio. ``make eco-checks`` passes on both placement ECOs
(scan shift 8 chains of 984 bits on ECO 1 and 997 on the ECO revision, clock leaves, clock
report), and ``make views-eco-update`` rewrote the ECO revision's Liberty models; its LEF is
unchanged. Neither ECO 1 nor the ECO revision has been run through sign-off on this base, so
their rows of runs/signoff.csv are still run 30's. ``signoff run --only design,bench`` on both
ECO configurations passes 16 of 16 items each with the power-up change.

Not done in this run: the ``--record`` runs of ECO 1 and the ECO revision, ``make signoff`` from a
clean checkout and ``make release-runs``. A clean clone of commit 2f38337 passed ``bash .ci/run``
(10 of 10 steps) beside these runs.
