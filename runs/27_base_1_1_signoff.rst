Run 27: base 1.1 signed off, and its placement ECOs
===================================================

The build folder was empty at the start of this run, on another new machine of the same kind, so
base 1.1 was built again by ``make gds`` at 8 threads on commit 0ab3f4b. Every stage up to the
post-route stage repeated run 26 exactly: the same slack at global route (+0.035 ns after repair,
hold +0.272 and +0.096 ns), 26 antenna nets after the first routing pass, 28 diodes in free sites,
then 34, 4 and 5 diodes from ``repair_antennas``, and 0 router violations and 0 antenna nets
after the post-route stage.

.. list-table:: Base 1.1 from an empty build folder, 8 threads, with other jobs beside it
   :header-rows: 1
   :widths: 40 16 44

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 5.5 min
     - 
   * - spare cells
     - 0.7 min
     - 16 clusters, 818 cells, 0 cells moved
   * - clock tree
     - 1.6 min
     - 
   * - global route
     - 12.2 min
     - overflow 0, setup +0.035 ns
   * - detailed route, first pass
     - 25.1 min
     - 0 violations, 26 antenna nets
   * - free-site diode round
     - 2.1 min
     - 28 diodes, still 26 antenna nets
   * - ``repair_antennas`` rounds and antenna checks
     - 17.1 min
     - 2 antenna nets left
   * - post-route stage
     - 18.7 min
     - 0 router violations, 0 antenna nets
   * - finish and GDS
     - 0.3 min
     - 
   * - whole ``make gds``
     - 84 min
     - 

The free-site round took 2.1 minutes here, against 21.5 in run 26, which ran beside a CI run.
It still cleared none of the 26 nets.

First sign-off of base 1.1
--------------------------

``signoff run signoff/whydah_ecc.toml --record -j 4`` on that database took 40 minutes beside the
ECO layout and passed 28 checks. Two failed::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.091601 ns (at least 0),
                  u_row_decoder/u_chien_lanes/term_q[38]$_DFF_PN0_/Q to
                  u_row_decoder/u_chien_lanes/flags_q[8]$_DFF_PN0_/D; 1 of 11846 endpoints miss
    FAIL  clocks  slew/func/typ_1p20V_25C: 153.9 ps (at most 150),
                  u_csyn_lo1/a_read_pending_q$_DFF_PN0_/CLK; 2 of 5165 pins over

DRC (0 markers), LVS, IR drop, antennas, the gate-level runs and every other check passed on it.
Run 26 built the same database and was never signed off, so it carried both misses.

The setup path is one that the post-route stage had repaired. Its repair left the block at
+0.199 ns on the routed block's extracted wires, with a margin of 0.2 ns, and the reroute after 23
resized cells took this path to -0.092 ns. The stage times nothing after its reroute, so the
miss showed only at sign-off.

The clock-pin slew comes from one leaf of the tap_S tree: a buf_8
(clkbuf_2_3_0_tap_S_clock12534) drives five flops spread over 980 um, with 236 fF of wire at
nominal extraction. The tree builder clustered these sinks together because nothing else sat near
them. An OpenROAD session with the typical views and sign-off's SPEF read 150 ps at the far pins
with the buf_8 and 110 ps with a buf_16. The next heaviest leaf nets carry 194 fF and meet the
limit.

Fix
---

The base flow has a second post-route pass (``5_4_eco``): the same ``flow/eco_route.tcl``
session on the first pass's result, with its own extraction, repair and reroute. Before the
repair, ``flow/clock_slew.tcl`` sizes up every buf_8 leaf buffer that drives more than 235 fF at
the slow corner's extraction (210 fF nominal, between the two nets above). In base 1.1 it
changed only the buf_8 above. The pass took 4.8 minutes::

    eco input slow: setup WNS -0.092 TNS -0.09, hold WNS 0.196 TNS 0.00 ns
    clock slew: clkbuf_2_3_0_tap_S_clock12534 drives 261.9 fF at slow, now sg13g2_buf_16
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    eco: cells added 0, removed 0, resized 3, moved 0
    eco: 0 router violations, 0 nets over the antenna ratio

Adding the stage changed ``flow/eco_route.tcl``, which is an input of the first pass too. That
change only adds a branch that the first pass does not take, so the first pass's input stamp was
set to the new hash by hand in this build folder, as in run 26. Likewise the synthesis stamp now
hashes design.json's file list, not the whole file (the bench gained its saturation run), and was
written by hand. A clean build runs every stage again.

Sign-off after the fix
----------------------

Views, own checks and the ``--record`` run were made again on the new final database. The record
run (4 cores, 106 minutes beside the ECO layouts) gave SIGNOFF PASS with 30 checks passed::

    PASS  slack   setup/func/slow_1p08V_125C: 0.2239 ns, u_set_bank/out_select_q[1] to
                  u_axis_out/m_axis_tdata[23]
    PASS  clocks  slew/func/typ_1p20V_25C: 148.39 ps (at most 150),
                  u_col_decoder/stage_valid_q[2]$_DFFE_PN0P_/CLK; 0 of 5165 pins over
    PASS  gatesim 24 of 24 items passed, 5635 s
    SIGNOFF PASS whydah_ecc: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Base 1.1 before and after the second post-route pass
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first final database
     - second final database
   * - setup, func at slow
     - -0.092 ns
     - +0.224 ns
   * - hold, func at fast
     - +0.062 ns
     - +0.062 ns
   * - clock-pin slew at typical
     - 153.9 ps (2 pins over)
     - 148.4 ps
   * - core_clk insertion, skew (``scripts/clock_report.tcl``)
     - \-
     - 2.796 ns, 0.498 ns
   * - mutants caught, all and control
     - 90% and 90%
     - 93.3% and 90% (the saturation run catches bit 15 of ROWS_FAILED)

The clock slew is within 1.6 ps of its limit on another leaf (stage_valid_q[2] of col_decoder),
which the resize rule's 235 fF bound does not reach. The first database's record run (4 cores,
40 minutes) ran before the bench had its saturation run: its gate-level check ended 2,051 s into
the run, against 5,635 s in the second.

``make own-checks`` on the second database: four-state reset run, scan shift (8 chains, 983 bits,
16 spare flops off the chains with tied clocks), clock report (2.796 ns, 0.498 ns), clock leaves
(6 and 6) and the view check (worst port slack 1.850 ns setup at slow, 0.145 ns hold at fast)
all pass.

Placement ECOs on base 1.1
--------------------------

``make eco2`` at 8 threads built ECO 1 and ECO 2 on the second database in 71 minutes. Our own
extraction and ``flow/eco_timing.tcl`` showed ECO 1 short by 0.013 ns on a path that its edits
made, many_q to u_erasure/pointer_q[0], after its repair session had read it above the 0.2 ns
margin. The ECO revision read +0.157 ns. Each ECO layout now ends with a second repair pass on
its first pass's extracted wires, like the base. On ECO 1 it swapped pins on 5 cells and resized
none, routed 179 nets again, and took setup to +0.027 ns (hold +0.052 ns at fast). ECO 2, built
again on that result (37 minutes for ECO 1's new pass and the whole of ECO 2), reads +0.168 ns setup and
+0.052 ns hold at fast on our extraction. ``make eco-checks`` passes on both: scan shift 983 and
994 bits, the largest leaf within 8, insertion delay and skew 2.796 and 0.498 ns (ECO 1) and 2.815
and 0.513 ns (ECO revision). The ECO revision's views were written again from it and its view
check passes (worst port slack 1.850 ns setup at slow, 0.145 ns hold at fast). Neither ECO's
sign-off or record run on base 1.1 has been made.

Not run
-------

The record runs of whydah_ecc_eco1 and whydah_ecc_eco on base 1.1, the clean-checkout ``make
signoff`` and the release runs.
