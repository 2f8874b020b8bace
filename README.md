# Whydah-ECC

Whydah-ECC is the Reed-Solomon product-code decoder of a tape drive's read path. It takes one
soft-decision symbol a cycle from the read channel, corrects each 32 by 240 data set with
low-complexity Chase decoding of the RS(240,228) rows and errors-and-erasures decoding of the
RS(32,26) columns, and streams the 26 by 228 data bytes of every set over AXI4-Stream. It is one
flat block on IHP SG13G2 at 115.2 MHz with 15 SRAM macros.

![routed layout](runs/layout.png)

The routed layout of base 1.1 (run 33), drawn from its GDS by `scripts/layout_picture.py` (`make
picture`). Release 1.0's layout (run 24) has the same floorplan without the spare cells.
The data macros stand in two rows in the upper half, with band N above them and band M below, the
row buffers and reliability and syndrome banks in the two rows below band M, and band S at the
bottom. The channels beside the data macros carry wires only.

The RTL was frozen at commit e07bf43, with a die of 2,790.24 by 1,859.76 um (5,189,177 um2) and a
core of 2,755.68 by 1,837.08 um (5,062,405 um2) at 46% utilization. One change followed, with run
14's setup report as its reason: set_bank gives each data macro a read select of its own (commit
e30f16b, design review RS-1 to RS-3). Run 18 took that RTL to GDS on the frozen outline, and run
20 took run 18's routed database through the post-route stage again with a clock balance on the
extracted tree; run 22 built both ECOs on it. Run 24 is the sign-off that the project's
requirements define: `make signoff` from a clean checkout with an empty build folder, which
rebuilt the base to GDS, both ECO stages, the views of both revisions and our own checks, and
gives SIGNOFF PASS for whydah_ecc, whydah_ecc_eco1 and whydah_ecc_eco (runs/24_clean_checkout.rst).
Its stages ran on commit 3982fb9 and then 51b93f7, which differ only in run records and a fault of
the view rules that the run itself found, and the ECO revision's sign-off on ba2e923, which feeds
the ECO revisions' IR drop as the base's. It took four invocations on one build folder, since the
base alone takes about 6.5 hours from an empty folder, and each reran only the stages whose
inputs' content had changed; the last ran the ECO revision's step alone, after its first sign-off
run was killed for want of memory. Its databases give the same figures as runs 20 and
22, and the views it rebuilt equal the committed ones byte for byte. Both revisions pass `signoff
run --release` on run 24's databases (release 1.0, below). This is one level, so the flat timing
that signoff reports is the block's own.

Release 1.1 (below) adds spare cells, a metal-only ECO 1 and a register port that takes no
decision from asynchronously reset logic or from its power-up state. Run 33 built its base and
three ECO layouts from an empty build folder, and runs 33 and 34 give SIGNOFF PASS on all four
configurations on those databases, and its three hand-off revisions pass `signoff run
--release` (run 34). It is the release to use.

## Targets and results

The figures are those of release 1.1, from the `--record` runs on run 33's databases: the base and
the metal-only ECO 1 in run 33, ECO 1 and the ECO revision in run 34 (signoff/NAME.toml for each),
except where a row names our own script, whose figures come from `make own-checks` and `make
eco-checks` on the same databases in run 33. The `--release` runs of run 34 on the base, the ECO
revision and the metal-only ECO 1 read the same databases and gave the same figures. Release 1.0's figures are under
Release 1.0 below.

| target | required | base | ECO 1 | ECO revision | metal-only ECO 1 |
|---|---|---|---|---|---|
| core clock setup, slow corner with OCV, routed | 8.68 ns, no negative slack | +0.136 ns (func), +1.983 ns (shift) | +0.046 ns, +1.983 ns | +0.132 ns, +1.363 ns | +0.0025 ns, +1.983 ns |
| hold, func slow / typical / fast; shift fast, routed | no negative slack | +0.218 / +0.137 / +0.066 ns; +0.064 ns | +0.218 / +0.134 / +0.058 ns; +0.055 ns | +0.219 / +0.138 / +0.061 ns; +0.057 ns | +0.218 / +0.137 / +0.066 ns; +0.064 ns |
| setup at the typical and fast corners (func) | no negative slack | +2.343 and +2.990 ns | +2.340 and +2.988 ns | +2.338 and +2.987 ns | +2.343 and +2.990 ns |
| throughput (bench_set_cycles) | at most 7,680 cycles a set | 7,680 | 7,680 | 7,680 | 7,680 |
| placed standard cells | about 30,000 | 50,304, missed | 50,769, missed | 50,990, missed | 50,304, missed |
| synthesized cells, buffers and ties aside | at most 45,000 (1.5 x cells = 30,000) | 33,852 | 34,129 | 34,209 | 34,129 (ECO 1's netlist) |
| die outline | 2,790.24 x 1,859.76 um, 5,189,000 to 5,189,400 um2 | 5,189,177 um2 | the same (frozen) | the same (frozen) | the same (frozen) |
| utilization, routed | | 49.1% | 49.2% | 49.3% | 49.1% |
| core_clk insertion delay and skew over every sink, extracted (`scripts/clock_report.tcl`) | at most 3.0 and 0.6 ns | 2.686 and 0.512 ns | 2.700 and 0.526 ns | 2.695 and 0.517 ns | 2.687 and 0.512 ns |
| registers on a clock leaf of csr_bridge and col_decoder (`scripts/clock_leaves.tcl`) | at most 6 (base), 8 (ECO) | 6 and 6 | 6 and 6 | 7 and 6 | 6 and 6 |
| clock-pin slew at the typical corner | at most 150 ps | 133.4 ps | 132.8 ps | 132.8 ps | 133.4 ps |
| port skew at port registers, slow corner | 0.5 ns (func), 1.2 ns (shift) | 0.039 and 0.185 ns | 0.042 and 0.189 ns | 0.039 and 0.188 ns | 0.040 and 0.186 ns |
| detailed-route violations, antennas | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean | 0 markers over 862 rules, LVS clean | the same | the same | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | at most 3% | VDD 0.043%, VSS 0.050% | VDD 0.043%, VSS 0.050% | VDD 0.043%, VSS 0.050% | VDD 0.043%, VSS 0.050% |
| power, workload run, typical corner | | 53.4 mW (clock 12.5 mW, SRAMs 22.1 mW) | 53.5 mW | 53.5 mW | 53.5 mW |
| electrical (slew, capacitance, fan-out) | Liberty limits | pass | pass | pass | pass |
| line and branch coverage | 90% | 99.1% and 98.1% | 99.1% and 98.1% | 99.1% and 98.2% | 99.1% and 98.1% |
| mutants caught, all modules and control | 85% and 70% | 90% and 90% | 90% and 90% | 90% and 90% | 90% and 90% |
| scan shift through every chain (`scripts/scan_shift.sh`) | every bit | 8 chains, 984 bits each | 8 chains, 984 bits each | 8 chains, 997 bits each | 8 chains, 984 bits each |
| gate-level simulation of the final netlist | every bench run | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| registers proved equal to the RTL | all | 5,048 | 5,048 | 5,067 | 5,048 (ECO 1's RTL) |
| existing cells changed by the ECO; frozen tree, outline and pins | at most 300 moved; kept | | 600 added, 138 removed, 14 resized, 8 moved; kept | 1,017 added, 350 removed, 24 resized, 14 moved; kept (16 added flops listed) | none added, removed, resized or moved; placement and base layers kept |
| sign-off | SIGNOFF PASS | 30 passed (run 33); `--release` 31 passed (run 34) | 30 passed (run 34) | 31 passed (run 34); `--release` 32 passed (run 34) | 31 passed (run 33); `--release` 32 passed (run 34) |

The placed counts miss the requirements' figure of about 30,000 because that figure was estimated
before the RTL, while the frozen RTL synthesizes to about 34,000 to 39,000 cells and the flow adds
repair buffers, ties, clock-tree cells, SRAM hold delays and antenna diodes. The specification plans
about 50,000 placed cells from run 14's cells by unit and by source: 38,937 from synthesis, of which
34,736 are kept, and 8,755 repair buffers, 159 port buffers, 2,411 ties, 1,985 clock-tree cells,
1,236 SRAM hold delays and 330 antenna diodes added by the flow (`make cell-sources`).

The runs are described in `runs/runs.rst`. The closure summary of each revision, doc/closure.rst,
was written by `scripts/closure_page.py` (`make closure-page`) from run 34: the release runs of
the base, the ECO revision and the metal-only ECO 1, ECO 1's `--record` run, and the own checks of
run 33 on the same databases.

Signoff's mutants check left five survivors on the frozen RTL (run 14, and the same five in a
later `--only mutants` run on that RTL). Three are proved to change no output, one is argued and not
proved, and one was a gap in the bench. The saturation run now catches that one, bit 15 of
ROWS_FAILED. With it in the bench, `signoff run signoff/whydah_ecc.toml --only mutants -j 2` catches
28 of 30 mutants over all modules and 18 of 20 in control logic (93% and 90%), and the check took
25.5 minutes.

| survivor, as signoff names it | result |
|---|---|
| rtl/chien_lanes.sv:97: u_row_decoder.u_chien_lanes.tag_q is never reset | proved (`chien_tag`) |
| rtl/col_erasure.sv:325: 'count_q < ERASURE_LIMIT' stuck at 1, in the logic of u_col_decoder.u_erasure.found | proved (`erasure_limit`) |
| rtl/sram_dp_256x16.sv:67: u_rowbuf2.b_read_pending_q is never reset | proved with test_mode low (`rowbuf_pending`) |
| rtl/candidate_select.sv:199: bit 0 of the constant in 'length_q[complete_tag_q] <= 4'(ROW_T)' inverted, in candidate_ok | argued, not proved |
| rtl/gated_register.sv:38: bit 3 of u_csr_bridge.g_counter[3].u_count.g_leaf[2].leaf_q stuck at 0, which is bit 15 of ROWS_FAILED | caught by the saturation run |
| rtl/csr_bridge.sv:113: '|taken_q' stuck at 0, in the logic of u_csr_bridge.reg_idle | argued, not proved: the reg side takes the held request again at the two edges after taking it, and the host holds csr_write, csr_addr and csr_wdata until csr_ack (*Whydah-ECC interface*, Register port), so the same values load again |

The power-up change of the register handshake moved the draw in csr_bridge, whose edited lines
are drawn from again. On that RTL, `signoff run signoff/whydah_ecc.toml --only mutants -j 4` (run
33, 18.7 minutes) catches 27 of 30 and 18 of 20 (90% and 90%). Its survivors are the
candidate_select, reg_idle and rowbuf2 rows over all modules, and the col_erasure and
chien_lanes rows in control logic.

`make mutant-proofs` runs the proofs in `formal/` with SymbiYosys, outside CI. Each applies the
mutation that signoff names to the RTL as read_slang reads it, using Yosys's `mutate` on the same
register or comparison, and proves by k-induction that the mutant and the design stay equal from a
start of zeros, for every input sequence and reset, with scan_en and test_mode low as signoff holds
them. Inputs that the rest of the block drives are left free. The clock gates are modelled as
latch gates (`formal/sg13g2_slgcp_1.sv`).

| proof | scope | claim | result |
|---|---|---|---|
| `chien_tag` | chien_lanes and candidate_select, connected as in row_decoder, twice | every output equal; the tag differs only while no pass is active, the root tag only while no root is valid | pass, 8 min |
| `erasure_limit` | col_decoder with col_erasure | no scan cycle still has a candidate after six erasures, the only case where the mutant differs | pass, 18 s |
| `rowbuf_pending` | the core reset synchronizer, row_buffer and two copies of sram_dp_256x16 sharing one macro read data | read data equal; row_buffer reads nothing in reset, and the reset ends only on a clock edge | pass, under 1 s |

`make mutant-proofs-test` runs each proof on a broken variant, which ends in a counterexample: the
tag's input inverted, a claimed limit of five erasures, and the reset taken straight from its pin as
test mode does. The last one shows why the read-flag proof needs test_mode low. A reset pulse that
sees no clock edge leaves the mutant's flag set, and whether the stale read data can then reach an
output is not checked.

The length check passes a candidate with L = 7 only if it also has seven roots. A locator of
degree 6 or less that is not zero has at most six roots, and a zero locator gives all 240
positions, which the 3-bit root count holds as 0. This rests on that algebra, which a solver would
have to rediscover over the 240 Chien positions, so it is argued and not proved.

Bit 15 of ROWS_FAILED first rises at the 32,768th failed row. A row takes 240 cycles at one symbol
a cycle, the most that the read channel sends, so no stimulus counts failed rows faster. The
saturation run sends one set of 32 failed rows 2,049 times with nothing in between and checks
every set's beats, and at the end ROWS_FAILED (65,568 failed rows) must read 0xFFFF and then 0.
COLS_CORRECTED saturates on the way. We measured the run with signoff's own simulators:

| run | core cycles | processor time | signoff's time-out for one run |
|---|---|---|---|
| saturation, RTL (`signoff run signoff/whydah_ecc.toml --only design,bench`) | 15.74 million | 160 s | 40 min (10 min, patience 4) |
| saturation, gate level from two random starts, on a netlist synthesized for this measurement | 15.74 million | 363 s and 378 s | 80 min (20 min, patience 4) |
| row_pattern of the ECO revision, RTL (`signoff run signoff/whydah_ecc_eco.toml --only design,bench`) | 31.5 million | 299 s | 40 min (patience 4) then; now 120 min (patience 12) |
| saturation, gate level, base 1.1's synthesized and final netlists (sign-off run of run 27, four copies each) | 15.74 million | 4.8 to 5.1 min and 38.6 to 38.8 min | 80 min (20 min, patience 4) |
| row_pattern, gate level, the ECO revision's synthesized and final netlists (first record run of run 29) | 31.5 million | 12 to 13 min, and no verdict within the time-out | 80 min (20 min, patience 4); 160 min (patience 8) in run 29, now 240 min (patience 12) |
| saturation, RTL, then gate level on base 1.1's synthesized and final netlists after the reset change (record run of run 32, on a machine about 1.9 times slower) | 15.74 million | 297 s; 9.1 to 9.6 min and 74.4 to 78.1 min | 40 and 80 min (patience 4); now 80 and 160 min (patience 8) |

The measurement netlist came from a plain Yosys run (read_slang, `synth -flatten -noabc`, ABC on the
kit's slow Liberty) with 25,193 cells, about two thirds of the flow's synthesized cells, and was
simulated by `signoff run --only gatesim` on a scratch configuration that names it. The flow's
netlists were not simulated with this run. We expected the final netlist to take well under twice these times, since the
gate-level model folds buffers and inverters. The sign-off runs showed 7.5 to 8 times the
synthesized netlist's time on the final one, so the ECO revision's row_pattern, at twice the
saturation run's length, needs about 90 to 100 minutes there, and its configuration has patience 8. The run
does lift the bench's total from 7 s to about 167 s of processor time, over the 40 s that signoff
advises, and signoff prints a note. Every surviving mutant repeats it, as do gatesim's eight
simulations of each run and coverage, so those checks take minutes longer. With it, `--only
lock,coverage -j 2` passed in 3.3 minutes at 99.1% of lines and 98.1% of branches, the same as
before.
With bit 15 of ROWS_FAILED held at 0 by a temporary edit of csr_bridge's counter input, the run
read 32 against 65,535 expected and failed, while the other eleven runs passed.

## Using it

The tools are those of the IHP SG13G2 open flow: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is
the project's sign-off and is required. The kit is found through `$PDK_ROOT` and the flow
through `$FLOW_HOME`.

The test command is `bash .ci/run`. It runs the model's self-test, `signoff run
signoff/whydah_ecc.toml --only lock,design,bench,coverage` and `--only mutants`, the four-state reset
run (`scripts/xprop.sh`), the reset-enable check of the flops without reset with its failing copies (`tests/reset_enables_test.sh`), the power-up runs with one clock stopped and their failing copies (`tests/powerup_test.sh`), the closure page generator's test (`tests/closure_page_test.sh`), and the
flow through global placement with signoff's early run and the floorplan check (`.ci/flow.sh`).

| command | what it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, power grid, scan replacement and stitching, placement |
| `make ci-flow` | synthesis through global placement, with the floorplan check |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | clock tree, global and detailed route, fill, GDS |
| `make scan-shift`, `make clock-report-cts`, `make clock-report`, `make own-checks` | own checks on a database |
| `make picture` | a picture of the routed layout from the GDS |
| `make spare-map` | doc/spare_map.png, the spare clusters over the final placement, for the integration notes |
| `make views`, `make views-eco`, `make views-eco1-metal` | hand-off views of the base, the ECO revision and the metal-only ECO 1 in build/views, read back by the view check |
| `make views-update`, `make views-eco-update`, `make views-eco1-metal-update` | the same, then the LEF and both Liberty files copied into views/ for commit |
| `make cell-sources` | placed cells of a database by the step that added them |
| `make ir-sources` | sign-off's IR feed points at the chip's TopMetal2 straps, from the power grid |
| `python3 scripts/reset_enables.py` | no enable, synchronous reset, clock-gate enable or data input of a flop without reset reaches asynchronously reset logic (*Whydah-ECC specification*, Resets) |
| `scripts/powerup.sh [RTL folder] [first seed] [runs]` | power-ups of the register handshake from random starts of its flops without reset, with one clock stopped while its domain is in reset (*Whydah-ECC specification*, Resets) |
| `make mutant-proofs`, `make mutant-proofs-test` | proofs of three surviving mutants, and their broken variants |
| `make eco1`, `make eco2`, `make eco-checks` | the ECO layouts on the routed base, and the scan shift, clock leaves and clock report on both |
| `make eco1-metal`, `make eco1-metal-timing`, `make eco1-metal-checks` | ECO 1 on the base's spare cells in the metal and via layers alone (build/flow/eco1_metal), its extracted timing, and the same three own checks on it |
| `make eco1-metal-patch` | eco/eco1_metal_patch.tcl, the proved patch in the database's names, from eco/eco1_patch.v |
| `make signoff` | every stage to GDS, both placement ECO stages and the metal-only ECO 1, the views of the three hand-off revisions, our own checks, and sign-off on the base, ECO 1, the metal-only ECO 1 and the ECO revision, each revision's as soon as its database is built: at most `SIGNOFF_JOBS` sign-off runs at once (2), with `SIGNOFF_THREADS` cores each (6), while the next revisions' layouts go on beside them (`scripts/signoff_slot.sh`) |
| `make release-runs` | after `make signoff` has ended, `signoff run --release` on the ECO revision, the base and the metal-only ECO 1 as they lie in build/, each into a folder of its own under build/release, in the same sign-off slots (two at once) |
| `make closure-page RUN="run N"` | doc/closure.rst from the sign-off reports and own-check logs of a full run: a page each for the base, ECO 1, the ECO revision and the metal-only ECO 1, the three hand-off revisions' from `CLOSURE_REPORTS` (for example their release runs' folders), with their frozen-layout items, changed cells and goals |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `make eco1-src`, `make eco2-src` | the patched copies of ECO 1 alone and of the ECO revision, with their cases, in build/eco1 and build/eco2 |

Each stage saves its database in build/flow and runs again only when the content of its inputs
changes. The hand-off views are built from the final database (`VIEWS_DB`, and `ECO_DB` for the
ECO revision, by default build/flow/eco2/6_final.odb). Only the abstract and the timing models
are committed, under views/, and sign-off holds them equal to the rebuilt ones. What the views
give the chip is in *Whydah-ECC integration notes*.

## Own checks

signoff makes every check of the block except these, which are scripts of our own. Each was run
once on a deliberately broken input and failed there.

| check | command | result | seen failing on |
|---|---|---|---|
| model self-test | `python3 model/selftest.py` | 18 of 18 | a wrong GF(256) product, the old metric rule, plain pattern order, the locator's degree in place of L |
| four-state reset run (Icarus) | `bash scripts/xprop.sh` | pass, 1,482 beats, no unknown control output | a copy of the top with u_axis_out's reset tied high |
| floorplan and scan targets, utilization at the floorplan | `make check-floorplan` | pass on run 14 (46.0%) | `make check-floorplan-test`: u_data0 turned to R0 |
| scan shift through every chain of the final netlist | `make scan-shift-test SCAN_DB=build/flow/6_final.odb` | pass on run 33, 8 chains, 984 bits each (997 on the ECO revision) | a cut SCD pin, a scan enable held low (both in the same target) |
| core_clk insertion delay and skew over every sink | `make clock-report-cts`, `make clock-report` | pass on run 33: 2.686 ns, 0.512 ns (run 18: 2.891 ns, 0.714 ns, which failed) | the tree of run 07 (3.23 ns and 1.46 ns) |
| registers on a clock leaf of csr_bridge and col_decoder, at most six | `make clock-leaves` | pass on run 33, at most 6 (run 14: 20 leaves of col_decoder carried 7) | run 14 itself; with `MAX_LEAF_SINKS=7` it passes |
| hand-off views: LEF layers, arcs of every port, clock-to-output within the insertion delay and slower at slow, port budgets through the views in a chip-style wrapper in both modes | `make views-check` | pass on run 33, worst port slack 1.947 ns setup (slow) and 0.147 ns hold (fast); ECO revision 1.940 ns and 0.147 ns, metal-only ECO 1 1.946 ns and 0.147 ns | `make views-check-test`: the slow and fast Liberty swapped |
| row decision deadline | assertion in rtl/row_decoder.sv, in every bench run | holds in every run | a tightened limit on the unit bench |
| three surviving mutants change no output | `make mutant-proofs` | 3 of 3 pass | `make mutant-proofs-test`: three broken variants, each a counterexample |
| closure page from sign-off reports | `make closure-page` | written from run 34 (the release runs' reports, ECO 1's record run) | `tests/closure_page_test.sh`: a missing figure, a missing log, an unreadable item, a missing check, a metal-only ECO's report without its count of resized cells |

`make own-checks` runs the four-state run, the scan shift, the clock report, the leaf count and
the view check on the final database, and keeps their logs in build/flow/reports/own. The utilization of any database is reported by `make utilization UTIL_DB=...`.

## ECO revisions

The ECO revision (whydah_ecc_eco) is the frozen sources with two patches, `eco/eco1.patch` (an
erasure rule that also erases unflagged symbols of reliability 0 or 1) and `eco/eco2.patch` (the
row-pattern counter ROWS_PATTERN at 0x0B). `make eco1-src` and `make eco2-src` apply them to copies
in build/, and signoff judges the copies with the block's limits. The bench, coverage, mutant and
gate-level figures below come from the `--record` runs of run 34 on each configuration.

| configuration | bench runs | line and branch coverage | mutants caught, all modules and control | gate-level items |
|---|---|---|---|---|
| signoff/whydah_ecc_eco1.toml (ECO 1) | 12 of 12 pass | 99.1% and 98.1% | 27 of 30 and 18 of 20 (90% and 90%) | 24 of 24 |
| signoff/whydah_ecc_eco.toml (ECO 1 and 2) | 12 of 12 pass | 99.1% and 98.2% | 27 of 30 and 18 of 20 (90% and 90%) | 24 of 24 |

No mutant of either draw in run 34 falls in the lines that the patches change. The survivors are
those of the base (candidate_select, reg_idle and rowbuf2 over all modules; col_erasure's limit
and chien_lanes' tag in control logic). The new tests were seen to fail on the base
RTL, on ECO 1 alone for the counter, and on copies with the phase-two mask changed, the counter's
event left out of the clock enable, or an increment or a clear lost when it meets a read.

ECO 1's bench has 12 runs, the saturation run among them, and passes 16 of 16 items. The ECO revision's
bench would have 13, one more than signoff allows, so there the row_pattern run takes the saturation
run's place. After its own checks it sends a set of 16 rows decided by a test pattern and 16 failed
rows 4,097 times, and ROWS_PATTERN and ROWS_FAILED must both read 0xFFFF. It takes 299 s on the ECO
revision's RTL (table above), and the ECO revision's bench passes 16 of 16 items. A copy whose
ROWS_PATTERN never saturates read 16 against 65,535 there and failed. Bit 15 of ROWS_FAILED is
caught by the row_pattern run. In the ECO revision's record run of run 34 the mutants check took
105 minutes and gate-level simulation 160 minutes, most of it in the four row_pattern copies on the
final netlist.

`make eco1` and `make eco2` implement each ECO on the routed database of the revision before it
by script (eco/eco1.tcl and eco/eco2.tcl, written by eco/eco_cone.py from the synthesized
netlists of the base and the ECO). Each runs two sessions of flow/eco_route.tcl: the edits with a
repair on estimated wires and an incremental route (`6_1_edit.odb`), then a timing repair on the
extracted result and a second reroute (`6_final.odb`). In the edit session the new nets, and the
kept nets whose pins the edits changed, are timed on placement estimates, repaired to a slew of
0.8 ns and buffered for setup while every other net is held. `make eco-checks` runs the scan
shift, the clock-leaf count (at most 8) and the clock report on both results. Run 33 took both
ECOs through this on base 1.1's final database (62 and 44 minutes at 8 threads), and run 34 signed
them off; their figures are in the targets table above. ECO 1 adds 600 cells, removes 138,
resizes 14 and moves 8 existing ones; the ECO revision, counted from the base, adds 1,017,
removes 350, resizes 24 and moves 14.

ECO 1 changes only col_erasure's phase-two mask and adds no register. ECO 2 adds the 16 flops of
ROWS_PATTERN on leaves of the status counters, which the frozen tree keeps, and they join the
existing scan chains (997 bits each on base 1.1). The first ECO 2 layouts missed setup because the edit
session read the old extracted wires of nets that the edits had given new loads (runs 19 and 21).

## Release 1.0

Release 1.0 is commit 8fcf43b, with two revisions. Their databases are those of run 24,
`make signoff` from a clean checkout (runs/24_clean_checkout.rst):

| revision | final database | release run | record |
|---|---|---|---|
| base, whydah_ecc | run 24, `build/flow/6_final.odb` | `signoff run signoff/whydah_ecc.toml --release`: SIGNOFF PASS, 31 passed | runs/24_clean_checkout.rst |
| ECO revision, whydah_ecc_eco | run 24, `build/flow/eco2/6_final.odb` | `signoff run signoff/whydah_ecc_eco.toml --release`: SIGNOFF PASS, 32 passed | runs/24_clean_checkout.rst |

Both release runs compared their figures with runs/signoff.csv. The base's rows were written by a
`--record` run on run 24's base, which rewrote them unchanged from run 20. The ECO revisions' rows
are run 22's: the `--record` runs of ECO 1 and the ECO revision on run 24 were stopped before they
ended, to free memory for the sign-off runs. `make signoff` compared both revisions' figures with
these rows (record: 16 of 16), and every figure of its reports equals them to the six digits that
the file keeps. The release runs leave the kit's extra DRC rules out at this size; the sign-off runs
of `make signoff` ran them (862 rules, 0 markers on every revision). Density was not checked. ECO 1
alone (whydah_ecc_eco1) gives SIGNOFF PASS in `make signoff`; no `--release` run was made for it,
since it is not handed off.

ECO 1's sign-off in `make signoff` ran at commit 51b93f7, when the ECO configurations fed the IR
drop over each rail's whole TopMetal1 pin shapes (VDD 0.048%, VSS 0.057%). Commit ba2e923 gives them
the base's feed at the chip's TopMetal2 crossings; the ECO revision's step of `make signoff` and its
release run ran on that, and ECO 1's IR drop with that feed comes from `signoff run
signoff/whydah_ecc_eco1.toml --only ir` (VDD 0.049%, VSS 0.058%). Our own checks passed on each
database (the table below), and the views that run 24 rebuilt equal the committed ones, from which the
chip integration notes take their figures (run 20's, the same files).

Release 1.0's figures are from run 24, the `make signoff` run from a clean checkout, on the final database
of each revision: its sign-off runs of signoff/whydah_ecc.toml and signoff/whydah_ecc_eco.toml,
except where a row names our own script. Runs 20 and 22, which built the same databases stage by
stage, gave the same figures.

| target | required | base (run 24) | ECO revision (run 24) |
|---|---|---|---|
| core clock setup, slow corner with OCV, routed | 8.68 ns, no negative slack | +0.017 ns (func), +3.158 ns (shift) | +0.205 ns (func), +3.575 ns (shift) |
| hold, slow / typical / fast, routed | no negative slack | func +0.204 / +0.116 / +0.063 ns; shift the same | func +0.196 / +0.112 / +0.061 ns; shift the same |
| setup at the typical and fast corners | no negative slack | +2.319 and +2.981 ns (func) | +2.316 and +2.979 ns (func) |
| throughput (bench_set_cycles) | at most 7,680 cycles a set | 7,680 | 7,680 |
| placed standard cells | about 30,000 | 49,103 (fill aside), missed, from 37,940 synthesized | 49,739 (fill aside), missed, from 38,472 synthesized |
| synthesized cells, buffers and ties aside | at most 45,000 (1.5 x cells = 30,000) | 33,795 | 34,256 |
| die outline | 2,790.24 x 1,859.76 um, 5,189,000 to 5,189,400 um2 | 5,189,177 um2 | the same (frozen) |
| utilization | 46% at the floorplan | 45.8% at the floorplan, 48.9% routed | 49.0% routed |
| core_clk insertion delay, extracted (`scripts/clock_report.tcl`) | at most 3.0 ns | 2.756 ns | 2.770 ns |
| core_clk skew over every sink, extracted (`scripts/clock_report.tcl`) | at most 0.6 ns | 0.486 ns | 0.491 ns |
| registers on a clock leaf of csr_bridge and col_decoder (`scripts/clock_leaves.tcl`) | at most 6 (base), 8 (ECO) | 6 and 6 | 7 and 6 |
| clock-pin slew at the typical corner | at most 150 ps | 143.0 ps | 141.1 ps |
| port skew at port registers | 0.5 ns (func), 1.2 ns (shift) | 0.105 ns (func), 0.270 ns (shift) | 0.097 ns (func), 0.271 ns (shift) |
| detailed-route violations, antennas | none | 0, 0 | 0, 0 |
| DRC, LVS | clean | 0 markers over 862 rules, LVS clean | 0 markers over 862 rules, LVS clean |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | at most 3% | VDD 0.049%, VSS 0.058% | VDD 0.049%, VSS 0.058% |
| power, workload run | | 53.4 mW at the typical corner (clock 12.4 mW, SRAMs 22.1 mW) | 53.5 mW at the typical corner |
| electrical (slew, capacitance, fan-out) | Liberty limits | pass; the largest SRAM DOUT load 9.3 fF of 64 | pass; the largest SRAM DOUT load 9.3 fF of 64 |
| line and branch coverage | 90% | 99.1% and 98.1% | 99.1% and 98.1% |
| mutants caught, all modules and control | 85% and 70% | 90% and 90% | 90% and 90% |
| scan shift through every chain (`scripts/scan_shift.sh`) | every bit | 8 chains, 983 bits each | 8 chains, 994 bits each |
| gate-level simulation of the final netlist | every bench run | 22 of 22 | 24 of 24 |
| existing cells moved by the ECOs, frozen tree, outline and pins | at most 300; kept | | 17 moved; clock tree, outline, pins and pin order unchanged |

To rebuild release 1.0, check out commit 8fcf43b and run `make signoff` with an empty build folder.
On a machine other than the one that built its views, the base's step then fails `rebuilt` on the
order of the slow model's timing groups, which release 1.0.1 fixes.

## Release 1.0.1

Release 1.0.1 is commit 98967ab: the views of commit f4cb4b3 with the README and run record
(runs/25_model_order.rst) that declare it. It is
release 1.0's layout with the same databases (run 24) and timing models whose groups stand in a
fixed order. Release 1.0 at 8fcf43b passes `make signoff` on the machine that built its views, but
a rebuild from a clean clone on a second machine failed `rebuilt` on the base's slow model: for
scan_en and test_mode, which have setup and hold arcs to both clocks, write_timing_model listed
the two clocks' groups in the other order. The content was the same. `flow/lib_order.py`, the
last step of the model writer, now sorts every pin's timing groups by related pin, timing type,
sense and condition, and `tests/lib_order_test.sh` (in CI) shows that the slow model with those
groups swapped comes out equal, and that it differs without the step.

| revision | views | release run on run 24's database |
|---|---|---|
| base, whydah_ecc | rebuilt from run 24 and committed in f4cb4b3 | `signoff run signoff/whydah_ecc.toml --release`: SIGNOFF PASS, 31 passed (run 25) |
| ECO revision, whydah_ecc_eco | rebuilt from run 24 and committed in f4cb4b3 | `signoff run signoff/whydah_ecc_eco.toml --release`: SIGNOFF PASS, 32 passed (run 25) |

The LEFs and every figure are unchanged; only the order of groups in the four Liberty files
moved. To rebuild release 1.0.1, check out its commit and run `make signoff` with an empty build
folder.

## Release 1.1

Release 1.1 gives the base spare cells, so that a later functional change can be made in the
metal and via layers alone, shows on them that ECO 1 can be made that way, and mends the register
port's reset crossings. The function and every target of the specification are those of release
1.0. Main carries it:

- spare cells in 16 clusters (`flow/spares.tcl`, 818 cells, 9,054 um2), sized from ECO 1's proved
  gate-level patch (`eco/eco1_patch.py`, 69 cells), and placed in free sites with no cell moved;
- region reserves on Metal2 and Metal3 and antenna diodes in free sites in the router stage, and a
  second post-route pass that repairs on the first pass's extracted wires and sizes up long clock
  leaves (`flow/clock_slew.tcl`);
- ECO 1 in the metal and via layers alone (`make eco1-metal`, `eco/eco1_metal.tcl`) with its own
  sign-off configuration, signoff/whydah_ecc_eco1_metal.toml, and views;
- a second repair pass in the placement ECOs, a bench run that takes ROWS_FAILED through its
  saturation, and a sign-off thread count and sign-off slots in `make signoff`;
- a register port whose flops without reset take no enable or decision from logic that an
  asynchronous reset changes: each side sees its own reset through a two-flop sample, the core
  decides its acknowledge three cycles after the access and carries the access out again after
  a reset that met it, and the reg side raises its request two reg_clk edges after taking it
  (*Whydah-ECC specification*, Resets; design review RR-1 and RR-2). `scripts/reset_enables.py`
  holds the RTL to that rule in CI;
- a register handshake that makes no access and no acknowledge from its power-up state, with
  either clock stopped while its domain is in reset: the request level that crosses clears at
  once with the reg reset, and the acknowledge rises only while the core reset is released
  (design review RR-3 and RR-4). `scripts/powerup.sh` runs 400 power-ups from random starts in
  CI.

Release 1.1 is the commit that declares it in this section: the sources, views, ECO scripts and
patches of commit 2f89721, on which its release runs started, with this layout's rows of
runs/signoff.csv, the closure pages, this README and the run record (runs/34_release_1_1.rst). It
supersedes release 1.0.1. All four configurations give SIGNOFF PASS on run 33's databases, and the
three hand-off revisions pass `signoff run --release`. The databases are those of run 33, built
from an empty build folder on a new machine (`make gds`, then `make eco1 eco2` and `make
eco1-metal`). The input stamps of every stage in that build folder carry the sha256 of the
committed file for all 110 sources that they list.

| revision | final database | sign-off runs on it |
|---|---|---|
| base, whydah_ecc | run 33, `build/flow/6_final.odb` | `--record`: SIGNOFF PASS, 30 passed (run 33); `--release`: SIGNOFF PASS, 31 passed (run 34) |
| ECO 1, whydah_ecc_eco1 (not handed off) | run 33, `build/flow/eco1/6_final.odb` | `--record`: SIGNOFF PASS, 30 passed (run 34) |
| ECO revision, whydah_ecc_eco | run 33, `build/flow/eco2/6_final.odb` | `--record`: SIGNOFF PASS, 31 passed (run 34); `--release`: SIGNOFF PASS, 32 passed (run 34) |
| metal-only ECO 1, whydah_ecc_eco1_metal | run 33, `build/flow/eco1_metal/6_final.odb` | `--record`: SIGNOFF PASS, 31 passed (run 33); `--release`: SIGNOFF PASS, 32 passed (run 34) |

Each release run compared its figures with this layout's rows of runs/signoff.csv, which the
`--record` runs wrote, and every figure was equal. The release runs leave the kit's extra DRC rules out at this size; the
record runs ran them (862 rules, 0 markers on every revision). Density was not checked. The
targets table above gives every revision's figures, and doc/closure.rst their margins.

`make signoff` from a clean checkout was not run on this commit. Run 30 ran it on commit 413436f
(4 h 56 min, SIGNOFF PASS on all four configurations), and run 29 showed that a rebuild from an
empty build folder gives every revision's final DEF equal byte for byte, and GDS files that differ
only in their dates. To rebuild release 1.1, check out
its commit and run `make signoff` with an empty build folder, then `make release-runs`.

The metal-only ECO 1 takes 74 spares (69 patch cells and 5 buf_4) and changes 275 nets, with no
cell changed. It meets setup by 2.5 ps at the slow corner, from many_q through the spare nor2b_1
that now drives many_q's old loads (run 33). That margin is thin: the spare assignment was not
changed.

Runs 27 to 30 laid out and signed off base 1.1 before the register-port reset changes (run 30:
`make signoff` from a clean checkout of commit 413436f, SIGNOFF PASS on all four configurations).
That layout is superseded and was never released. The ECO scripts and patches for it are those of
commit 413436f; those for run 31's layout, with the first reset change alone, are those of commit
4f2d78a. Neither runs in the build or in CI.

As in release 1.0, the placed count misses about 30,000 because that figure was estimated before
the RTL, and the 818 spare cells add to it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking bench and the four-state run |
| model/ | the bit-exact Python model and the case generator |
| tests/cases/ | generated bench inputs and expected outputs, and the view check's wrapper |
| constraints/ | one SDC for each mode |
| flow/ | synthesis settings and the Tcl stages |
| scripts/ | own checks that signoff does not make |
| formal/ | proofs for surviving mutants (SymbiYosys) |
| signoff/ | sign-off configuration, locked limits and open items |
| views/ | the committed abstract and timing models of each revision |
| eco/ | the ECO patches, applied in order to copies of the frozen sources |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
