# ECO revision (erasure rule and row-pattern counter), on the copy that make eco2-src builds
include = ["signoff/whydah_ecc.limits.toml", "signoff/whydah_ecc.sources.toml"]
design = "build/eco2/design.json"
# The gate-level row_pattern run (31.5 million core cycles, ROWS_PATTERN and ROWS_FAILED through
# saturation) took 80 to 89 minutes on the final netlist on the machine of runs 27 to 30, where the
# base's saturation run of half its length took 39. The machine of runs 31 and 32 runs the RTL bench
# 1.9 times slower, which puts it near 170 minutes. Patience 12 gives it 240 minutes.
patience = 12

# Hand-off views of the ECO revision (make views-eco-update), held equal to the rebuilt ones
[[rebuilt]]
committed = "views/whydah_ecc_eco.lef"
built = "build/views/whydah_ecc_eco/whydah_ecc_eco.lef"

[[rebuilt]]
committed = "views/whydah_ecc_eco_slow.lib"
built = "build/views/whydah_ecc_eco/whydah_ecc_eco_slow.lib"

[[rebuilt]]
committed = "views/whydah_ecc_eco_fast.lib"
built = "build/views/whydah_ecc_eco/whydah_ecc_eco_fast.lib"

# Layout: the ECO scripts on the base's routed database (make eco2)
[files]
synth = "build/flow/eco2/1_synth.v"
odb = "build/flow/eco2/6_final.odb"
gds = "build/flow/eco2/6_final.gds"

# The base's clock tree, outline and pins stay as they are. The 16 flops of ROWS_PATTERN are the
# only new sinks of the tree, on leaves of the status counters.
[frozen]
start = "build/flow/6_final.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
except = ["u_csr_bridge.g_pattern_bit*"]
reason = "ECO 2 adds the row-pattern counter's 16 flops to existing clock leaves of the status counters"

[[goal]]
figure = "cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the reset pins directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis; scan_out is gated by scan_en"

[power]
workload = "test=workload,cases=cases"

# Register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.req_level_q", "u_csr_bridge.ack_q"]
reason = "request and acknowledge levels of the four-phase register port, each through its sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.req_write_q*", "u_csr_bridge.req_addr_q*", "u_csr_bridge.req_wdata_q*", "u_csr_bridge.core_rdata_q*"]
reason = "held while the request or acknowledge level that the synchronizer passes is high, and read only then"
