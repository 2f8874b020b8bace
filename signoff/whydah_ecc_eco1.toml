# Revision with ECO 1 (erasure rule), on the copy that make eco1-src builds
include = ["signoff/whydah_ecc.limits.toml", "signoff/whydah_ecc.sources.toml"]
design = "build/eco1/design.json"
# The gate-level saturation run (15.74 million core cycles) took 39 minutes of processor time on the
# final netlist on the machine of runs 27 to 30 and about 75 on that of runs 31 and 32, which runs
# the RTL bench 1.9 times slower. Patience 8 gives it 160 minutes.
patience = 8

# Layout: the ECO scripts on the base's routed database (make eco1)
[files]
synth = "build/flow/eco1/1_synth.v"
odb = "build/flow/eco1/6_final.odb"
gds = "build/flow/eco1/6_final.gds"

# The base's clock tree, outline and pins stay as they are
[frozen]
start = "build/flow/6_final.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]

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
