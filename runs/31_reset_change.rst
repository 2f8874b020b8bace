Run 31: base 1.1 with the register-port reset change, and its ECO revisions
===========================================================================

The register port's flops without reset took their load enables from logic that an asynchronous
reset changes (design review RR-1 and RR-2). csr_bridge now samples each side's reset through two
flops, decides the core's acknowledge three cycles after the access, and raises the reg side's
request two reg_clk edges after taking it (commit b3117ac). This run took that RTL from an empty
build folder, on a new machine, to the base's GDS, rebuilt the ECO scripts and patches on the new
netlist, and made the ``--record`` sign-off runs that fitted into the session.

Checks before the layout
------------------------

``scripts/reset_enables.py`` walks the enable, synchronous reset, clock-gate enable and data
cones of every flop without reset (21 registers, all in csr_bridge). On the RTL before the change
it failed on 8 inputs, among them::

  u_csr_bridge.ack_q ($sdffe): EN reaches core_reset_n
  u_csr_bridge.core_rdata_q ($sdffce): EN reaches core_reset_n
  u_csr_bridge.req_addr_q ($dffe): EN reaches csr_ack, u_csr_bridge.ack_fill_q, u_csr_bridge.ack_sync, u_csr_bridge.fetch_q

On the new RTL it passes, and ``tests/reset_enables_test.sh`` (in CI) shows it failing on two
patched copies: ``rst_n`` put back into ``access`` (2 inputs) and the reg side's idle term taken
from csr_ack again (4 inputs).

The bench's timing model of the port was changed with the specification. Its first run on the new
RTL failed core_reset_ack on every trial (``write served 0.5 cycles before a 4-cycle core reset was
repeated``), because ``csr_raise_to_pickup`` still expected the request level at the taking edge.
With the new timing and outcomes, all 12 runs pass (``signoff run --only design,bench``, 299 s).
Copies of csr_bridge without the next-edge reset sample, or with the level raised one edge early,
fail core_reset_ack. ECO 2's probe reads had to start nine core cycles earlier (PROBE_DELAY 186):
at 195 every one reached the core after the row's decision. After that the ECO revision's bench
passes 16 of 16 items, and ECO 1's too. ``--only lock,coverage,mutants -j 2`` on the base gave
99.14% of lines and 98.13% of branches, and 28 of 30 and 18 of 20 mutants (93.3% and 90%), with the
same four survivors as before (50 minutes beside the layout). The four-state reset run passes.

Base layout
-----------

``make gds NUM_CORES=8`` started at 20:45 and wrote the GDS at 23:06 (141 minutes), beside the
bench and mutant runs, the ECO syntheses and ``make eco-edits``, so its stage times are not those
of an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - stage
     - end
     - result
   * - synthesis
     - 20:47
     - 37,753 cells (33,600 logic cells, buffers and ties aside, at most 45,000)
   * - floorplan to spare cells
     - 21:02
     - 16 clusters of spares
   * - clock tree
     - 21:05
     - setup +0.092 ns, hold +0.050 ns (fast)
   * - global route
     - 21:33
     - overflow 0; func slow -0.324 ns after two repair rounds (one endpoint), -0.085 ns in the
       combined timing of both modes
   * - detailed route with antenna rounds
     - 22:44
     - 0 violations; 33 antenna nets after the first pass, still 33 after 35 free-site diodes,
       3 after ``repair_antennas``, then 0
   * - post-route stage, two passes
     - 23:06
     - first pass: -0.270 ns on extracted wires, +0.208 ns after 19 resizes; second pass input
       +0.095 ns setup, +0.051 ns hold (fast); 0 router violations, 0 antenna nets

Our own checks on the final database (``make own-checks``) pass: scan shift through 8 chains of
984 bits, insertion delay 2.899 ns and skew 0.527 ns (limits 3.0 and 0.6 ns), at most 6 registers
on a clock leaf of csr_bridge and col_decoder, the four-state run and the view checks.
``make views-update`` rewrote both Liberty models, and the LEF came out unchanged.

ECO scripts and the metal-only ECO 1
------------------------------------

Synthesis numbers cells across the design, so the change in csr_bridge renamed col_erasure's cells
too, and ``make eco1-metal-patch`` stopped on a net that the old patch named. ``make eco-edits``
wrote eco/eco1.tcl (536 cells) and eco/eco2.tcl (372 cells, 16 registers), and
``eco/eco1_patch.py --mode mask --database`` found a 69-cell patch again, 70 on the spare set
(16 a22oi and 16 mux2 now, against 15 and 17), proved by equivalence.

The first ``make eco1-metal`` stopped with one net over the antenna ratio (Metal4 cumulative
230.6 against 200). The net, from a spare inverter in the erasure cluster to a base o21ai 370 um
away, is one of the patch's reconnections, and the nearest free spare diode stood 194.6 um from
its pin, outside the script's reach of 60 um. With a reach of 250 um the second attempt took that
diode and ended clean: 0 cells added, removed, resized or moved, 295 nets changed, 0 router
violations, 0 antenna nets. Its scan shift (984 bits), clock leaves and clock report pass.

Record runs
-----------

``signoff run signoff/whydah_ecc.toml --record -j 6`` on the base started at 23:14 and ended at
01:52 with SIGNOFF FAIL whydah_ecc: 29 checks passed and gatesim failed. It wrote the base's 14
rows of runs/signoff.csv. The failing item::

  FAIL  gatesim      23 of 24 items passed, 9362 s
        fail final/test=saturation: fails from seed2, seed3, ones: no verdict after 20 minutes

The final netlist's saturation run passed from seed1 and ran out of its 80 minutes (20, patience 4)
from the other three starts. Each copy needed about 74 minutes of processor time, against 38.6 to
38.8 minutes in run 27, because the machine carried the metal-only ECO's sign-off run, ECO 1's
layout at 8 threads and the base's own DRC and mutants beside it (load 13 to 19 on 15 cores). We
stopped ECO 1's layout and then the metal-only run's processes (SIGSTOP) for the last 50 minutes,
which let seed1 finish. Every other gate-level item passed on both netlists, from all four starts.
This is a time-out, not a mismatch, but the check failed and the base is not signed off by this
run.

.. list-table:: Base 1.1 with the reset change, ``--record`` run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 31
     - run 27 (before the change)
   * - setup, func slow / typical / fast
     - +0.131 / +2.318 / +2.968 ns
     - +0.224 ns (slow)
   * - hold, func slow / typical / fast (shift the same to 1 ps)
     - +0.242 / +0.134 / +0.051 ns
     - +0.240 / +0.132 / +0.062 ns
   * - clock-pin slew at typical, port skew func / shift
     - 123.8 ps, 0.152 / 0.190 ns
     - 148.4 ps, 0.102 / 0.200 ns
   * - placed cells, utilization
     - 50,283, 49.2%
     - 50,197, 49.1%
   * - synthesized cells, logic cells (at most 45,000)
     - 37,738, 33,600
     - 37,940
   * - IR drop VDD / VSS, power at typical
     - 0.044% / 0.039%, 53.65 mW
     - 0.058%, 53.45 mW
   * - DRC, LVS, routing, antennas
     - 3 of 3, 12 of 12, 6 of 6, 1 of 1 passed
     - passed
   * - coverage, mutants (all, control)
     - 99.14% and 98.13%, 93.3% and 90%
     - 99.1% and 98.1%, 93.3% and 90%

The size check now reads the locked planned size of 30,000 cells: 33,600 logic cells against at
most 45,000, passed.

The metal-only ECO 1's ``--record`` run started at 00:14. Its processes were stopped twice to let
the base's last gate-level copy finish, and it had not ended when the session had to land, so its
rows in runs/signoff.csv are still those of run 28.

Not done in this run
--------------------

- ECO 1 and the ECO revision by placement: ``make eco1 eco2 ECO_THREADS=8`` started at 23:08 on
  the new base. ECO 1's edit session routed clean after about 105 minutes beside the sign-off runs
  and was stopped before it wrote its database, so neither layout, nor the ECO revision's views, nor their ``--record``
  runs exist yet. Their rows in runs/signoff.csv and views/whydah_ecc_eco_*.lib are still those of
  the layout before the change (run 29).
- The metal-only ECO 1's ``--record`` run (above).
- A base sign-off run whose final-netlist saturation copies get the machine to themselves. Runs 27
  and 30 show that they need about 40 minutes there.
- ``make signoff`` from a clean checkout, and the release runs.
- Power was not compared with a workload run of the RTL after the change. The register port's
  extra latency (two reg_clk edges and three core cycles on each access) is not bounded in the
  interface.
