# ECO 1 (erasure rule) made in the metal and via layers alone, on the copy that make eco1-src builds
include = ["signoff/whydah_ecc.limits.toml", "signoff/whydah_ecc.sources.toml"]
design = "build/eco1/design.json"
# The gate-level saturation run (15.74 million core cycles) took 39 minutes of processor time on the
# final netlist on the machine of runs 27 to 30 and about 75 on that of runs 31 and 32, which runs
# the RTL bench 1.9 times slower. Patience 8 gives it 160 minutes.
patience = 8

# Hand-off views of the metal-only revision (make views-eco1-metal-update), held equal to the rebuilt ones
[[rebuilt]]
committed = "views/whydah_ecc_eco1_metal.lef"
built = "build/views/whydah_ecc_eco1_metal/whydah_ecc_eco1_metal.lef"

[[rebuilt]]
committed = "views/whydah_ecc_eco1_metal_slow.lib"
built = "build/views/whydah_ecc_eco1_metal/whydah_ecc_eco1_metal_slow.lib"

[[rebuilt]]
committed = "views/whydah_ecc_eco1_metal_fast.lib"
built = "build/views/whydah_ecc_eco1_metal/whydah_ecc_eco1_metal_fast.lib"

# Layout: the patch on the base's spare cells, the changed nets routed again (make eco1-metal)
[files]
synth = "build/flow/eco1/1_synth.v"
odb = "build/flow/eco1_metal/6_final.odb"
gds = "build/flow/eco1_metal/6_final.gds"

# Every cell, fill included, stays where the base put it, and so do the clock tree, outline and pins
[frozen]
start = "build/flow/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "outline", "pins", "pin_order"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
