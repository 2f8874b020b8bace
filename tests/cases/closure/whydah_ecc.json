{
 "name": "whydah_ecc",
 "verdict": "FAIL",
 "not_run": [
  "lock",
  "design",
  "bench",
  "coverage",
  "mutants",
  "gatesim",
  "size",
  "equiv",
  "rtl",
  "structure",
  "crossings",
  "frozen",
  "sdc",
  "constrained",
  "exceptions",
  "rebuilt",
  "levels",
  "goals",
  "faults",
  "record"
 ],
 "figures": {
  "placed_cells": 48186,
  "cell_area_um2": 784154.6496,
  "utilisation_pct": 48.89705295019392,
  "router_violations": 0,
  "wire_length_um": 4743723.265,
  "drc_violations": 0,
  "setup_slack_func_slow_1p08V_125C_ns": -3.001982,
  "hold_slack_func_slow_1p08V_125C_ns": -0.244732,
  "setup_slack_func_typ_1p20V_25C_ns": 1.909379,
  "hold_slack_func_typ_1p20V_25C_ns": -0.121417,
  "setup_slack_func_fast_1p32V_m40C_ns": 3.020608,
  "hold_slack_func_fast_1p32V_m40C_ns": -0.128988,
  "setup_slack_shift_slow_1p08V_125C_ns": 2.701116,
  "hold_slack_shift_slow_1p08V_125C_ns": -0.316988,
  "setup_slack_shift_typ_1p20V_25C_ns": 5.040738,
  "hold_slack_shift_typ_1p20V_25C_ns": -0.219966,
  "setup_slack_shift_fast_1p32V_m40C_ns": 6.402262,
  "hold_slack_shift_fast_1p32V_m40C_ns": -0.163822,
  "clock_arrival_core_clk_func_slow_1p08V_125C_ns": 2.8132380307389164,
  "clock_arrival_reg_clk_func_slow_1p08V_125C_ns": 0.44720265,
  "clock_arrival_core_clk_func_typ_1p20V_25C_ns": 1.8264586122167488,
  "clock_arrival_reg_clk_func_typ_1p20V_25C_ns": 0.2812216125,
  "clock_arrival_core_clk_func_fast_1p32V_m40C_ns": 1.2638808610837438,
  "clock_arrival_reg_clk_func_fast_1p32V_m40C_ns": 0.1891756875,
  "clock_arrival_core_clk_shift_slow_1p08V_125C_ns": 2.8132380307389164,
  "clock_arrival_reg_clk_shift_slow_1p08V_125C_ns": 0.44720265,
  "clock_arrival_core_clk_shift_typ_1p20V_25C_ns": 1.8264586122167488,
  "clock_arrival_reg_clk_shift_typ_1p20V_25C_ns": 0.2812216125,
  "clock_arrival_core_clk_shift_fast_1p32V_m40C_ns": 1.2638808610837438,
  "clock_arrival_reg_clk_shift_fast_1p32V_m40C_ns": 0.1891756875,
  "clock_skew_ns": 1.098531
 },
 "checks": {
  "placement": {
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "placed",
     "status": "pass",
     "text": "0 instances are not placed"
    },
    {
     "name": "inside",
     "status": "pass",
     "text": "0 cells lie outside the die"
    },
    {
     "name": "legal",
     "status": "pass",
     "text": "check_placement: clean"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:placement: remove the row"
    }
   ]
  },
  "macros": {
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "inside",
     "status": "pass",
     "text": "0 macros are not placed inside the die"
    },
    {
     "name": "on_grid",
     "status": "pass",
     "text": "0 macros lie off the manufacturing grid of 0.005 um"
    },
    {
     "name": "overlap",
     "status": "pass",
     "text": "0 overlaps"
    },
    {
     "name": "supply/RM_IHPSG13_1P_512x64_c2_bm_bist",
     "status": "pass",
     "text": "0 faults"
    },
    {
     "name": "lef/RM_IHPSG13_1P_512x64_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF that the layout was made with"
    },
    {
     "name": "liberty/RM_IHPSG13_1P_512x64_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "model/RM_IHPSG13_1P_512x64_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "supply/RM_IHPSG13_2P_256x32_c2_bm_bist",
     "status": "pass",
     "text": "0 faults"
    },
    {
     "name": "lef/RM_IHPSG13_2P_256x32_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF that the layout was made with"
    },
    {
     "name": "liberty/RM_IHPSG13_2P_256x32_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "model/RM_IHPSG13_2P_256x32_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "supply/RM_IHPSG13_2P_256x16_c2_bm_bist",
     "status": "pass",
     "text": "0 faults"
    },
    {
     "name": "lef/RM_IHPSG13_2P_256x16_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF that the layout was made with"
    },
    {
     "name": "liberty/RM_IHPSG13_2P_256x16_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "model/RM_IHPSG13_2P_256x16_c2_bm_bist",
     "status": "pass",
     "text": "0 differences from the LEF"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:macros: remove the row"
    }
   ]
  },
  "grid": {
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "nets",
     "status": "pass",
     "text": "0 kinds of supply net are missing"
    },
    {
     "name": "pins",
     "status": "pass",
     "text": "0 supply pins are on no net of their kind (global_connect ties cells that were added late)"
    },
    {
     "name": "ports",
     "status": "pass",
     "text": "0 ports have power and ground crossed"
    },
    {
     "name": "fed/VSS",
     "status": "pass",
     "text": "has a way in"
    },
    {
     "name": "connected/VSS",
     "status": "pass",
     "text": "0 pins and shapes are cut off"
    },
    {
     "name": "fed/VDD",
     "status": "pass",
     "text": "has a way in"
    },
    {
     "name": "connected/VDD",
     "status": "pass",
     "text": "0 pins and shapes are cut off"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:grid: remove the row"
    }
   ]
  },
  "routing": {
   "status": "fail",
   "notes": [
    "the router's checker skips some LEF58_ENCLOSURE rules of the LEF",
    "nets with a non-default rule were held to the LEF's spacing, not to that rule's"
   ],
   "items": [
    {
     "name": "inside",
     "status": "pass",
     "text": "0 signal nets have a wire or pin wholly outside the die"
    },
    {
     "name": "opens",
     "status": "pass",
     "text": "0 of 48824 signal nets open"
    },
    {
     "name": "rules",
     "status": "pass",
     "text": "0 violations"
    },
    {
     "name": "shorts",
     "status": "pass",
     "text": "0 shorts"
    },
    {
     "name": "top_layer",
     "status": "pass",
     "text": "0 nets above Metal5"
    },
    {
     "name": "top_supply_layer",
     "status": "pass",
     "text": "0 nets above TopMetal1"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:routing: remove the row"
    }
   ]
  },
  "antenna": {
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "nets",
     "status": "pass",
     "text": "0 nets break an antenna rule"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:antenna: remove the row"
    }
   ]
  },
  "power": {
   "status": "fail",
   "notes": [
    "activity comes from a run without cell delays, so glitch power is left out"
   ],
   "items": [
    {
     "name": "annotated",
     "status": "pass",
     "text": "100 % (at least 95), of 154453 pins"
    },
    {
     "name": "total",
     "status": "pass",
     "text": "53.53 mW on the run test=workload, mode func, corner typ_1p20V_25C"
    },
    {
     "name": "period/core_clk",
     "status": "pass",
     "text": "the workload test=workload runs core_clk at 8.68 ns, and the mode func signs it off at 8.68 ns"
    },
    {
     "name": "period/reg_clk",
     "status": "pass",
     "text": "the workload test=workload runs reg_clk at 40 ns, and the mode func signs it off at 40 ns"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:power: remove the row"
    }
   ]
  },
  "ir": {
   "status": "fail",
   "notes": [
    "static, with ideal supplies: VSS over its 111 pin shapes on TopMetal1; VDD over its 109 pin shapes on TopMetal1"
   ],
   "items": [
    {
     "name": "drop/VSS",
     "status": "pass",
     "text": "0.06725 % (at most 3), 0.807 mV at clkbuf_4_3_0_tap_N_clock11530 (1049.72, 1515.48)"
    },
    {
     "name": "drop/VDD",
     "status": "pass",
     "text": "0.06325 % (at most 3), 0.759 mV at u_data2/wire4293 (1873.03, 1307.6)"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:ir: remove the row"
    }
   ]
  },
  "drc": {
   "status": "fail",
   "notes": [
    "black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)",
    "density was not checked"
   ],
   "items": [
    {
     "name": "gds/wires",
     "status": "pass",
     "text": "0 shapes of the database are missing from the GDS"
    },
    {
     "name": "gds/cells",
     "status": "pass",
     "text": "0 cells differ between the GDS and the database"
    },
    {
     "name": "deck",
     "status": "pass",
     "text": "ran 862 KLayout rules; markers in build/signoff/whydah_ecc/drc"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:drc: remove the row"
    }
   ]
  },
  "lvs": {
   "status": "fail",
   "notes": [
    "black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)"
   ],
   "items": [
    {
     "name": "gds/wires",
     "status": "pass",
     "text": "0 shapes of the database are missing from the GDS"
    },
    {
     "name": "gds/cells",
     "status": "pass",
     "text": "0 cells differ between the GDS and the database"
    },
    {
     "name": "gds/macros",
     "status": "pass",
     "text": "0 macros differ from their own GDS files"
    },
    {
     "name": "macro/RM_IHPSG13_1P_512x64_c2_bm_bist",
     "status": "pass",
     "text": "0 faults at the macro's edge"
    },
    {
     "name": "macro/RM_IHPSG13_2P_256x16_c2_bm_bist",
     "status": "pass",
     "text": "0 faults at the macro's edge"
    },
    {
     "name": "macro/RM_IHPSG13_2P_256x32_c2_bm_bist",
     "status": "pass",
     "text": "0 faults at the macro's edge"
    },
    {
     "name": "opens",
     "status": "pass",
     "text": "0 opens"
    },
    {
     "name": "shorts",
     "status": "pass",
     "text": "0 shorts"
    },
    {
     "name": "cell_pins",
     "status": "pass",
     "text": "0 LEF pins have no label in their cell's layout"
    },
    {
     "name": "ports",
     "status": "pass",
     "text": "0 port faults"
    },
    {
     "name": "devices",
     "status": "pass",
     "text": "0 devices or device layers are drawn outside the netlist's cells"
    },
    {
     "name": "top/whydah_ecc",
     "status": "pass",
     "text": "compared 241149 instances, 48826 nets and 163 ports"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:lvs: remove the row"
    }
   ]
  },
  "corners": {
   "status": "fail",
   "notes": [
    "IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88"
   ],
   "items": [
    {
     "name": "typical",
     "status": "pass",
     "text": "a typical corner is needed for power and clock slew"
    },
    {
     "name": "used",
     "status": "pass",
     "text": "0 corners are in no mode"
    },
    {
     "name": "supply",
     "status": "pass",
     "text": "1.08 V (at most 1.2), the lowest slow corner's, against the first typical one's"
    },
    {
     "name": "files/slow_1p08V_125C",
     "status": "pass",
     "text": "0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)"
    },
    {
     "name": "files/typ_1p20V_25C",
     "status": "pass",
     "text": "0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)"
    },
    {
     "name": "files/fast_1p32V_m40C",
     "status": "pass",
     "text": "0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)"
    },
    {
     "name": "span/func",
     "status": "pass",
     "text": "1 slow corners with max RC and 1 fast ones with min RC (one of each at least)"
    },
    {
     "name": "cells/func",
     "status": "pass",
     "text": "cells take 2.27 times as long at slow as at fast (over 1)"
    },
    {
     "name": "wires/func",
     "status": "pass",
     "text": "wire capacitance is 939.7 pF at slow and 738.3 pF at fast"
    },
    {
     "name": "span/shift",
     "status": "pass",
     "text": "1 slow corners with max RC and 1 fast ones with min RC (one of each at least)"
    },
    {
     "name": "cells/shift",
     "status": "pass",
     "text": "cells take 2.27 times as long at slow as at fast (over 1)"
    },
    {
     "name": "wires/shift",
     "status": "pass",
     "text": "wire capacitance is 939.7 pF at slow and 738.3 pF at fast"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:corners: remove the row"
    }
   ]
  },
  "parasitics": {
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "slow_1p08V_125C",
     "status": "pass",
     "text": "0 of 48816 loaded nets have no or partial parasitics (unrouted or open?)"
    },
    {
     "name": "typ_1p20V_25C",
     "status": "pass",
     "text": "0 of 48816 loaded nets have no or partial parasitics (unrouted or open?)"
    },
    {
     "name": "fast_1p32V_m40C",
     "status": "pass",
     "text": "0 of 48816 loaded nets have no or partial parasitics (unrouted or open?)"
    },
    {
     "name": "pending/*",
     "status": "fail",
     "text": "nothing fails under the pending row whydah_ecc:parasitics: remove the row"
    }
   ]
  },
  "slack": {
   "status": "open",
   "notes": [
    "the worst paths are in build/signoff/whydah_ecc/timing/MODE/CORNER/setup.rpt and hold.rpt"
   ],
   "items": [
    {
     "name": "recovery/func/slow_1p08V_125C",
     "status": "pass",
     "text": "1.9576 ns (at least 0), u_core_rst_sync/stage2_q$_DFF_PN0_/Q to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/func/slow_1p08V_125C",
     "status": "fail",
     "text": "-3.002 ns (at least 0), u_set_bank/pair_state[3]$_DFFE_PN0P_/Q to u_data3/u_macro/A_DIN[42]; 162 of 11826 endpoints miss, by 90.04 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_setup/func/slow_1p08V_125C",
     "status": "pass",
     "text": "3.253 ns (at least 0), u_axis_out/m_axis_tvalid$_DFFE_PN0P_/Q to m_axis_tvalid"
    },
    {
     "name": "removal/func/slow_1p08V_125C",
     "status": "pass",
     "text": "0.89184 ns (at least 0), u_reg_rst_sync/stage2_q$_DFF_PN0_/Q to u_csr_bridge/csr_rdata[31]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "hold/func/slow_1p08V_125C",
     "status": "fail",
     "text": "-0.24473 ns (at least 0), u_csyn_lo0/b_rdata[12]$_DFF_PN0_/Q to u_col_decoder/u_erasure/erasure_count[1]$_DFFE_PN0P_/SCD; 3 of 11790 endpoints miss, by 0.3154 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/func/slow_1p08V_125C",
     "status": "pass",
     "text": "0.41079 ns (at least 0), u_csr_bridge/csr_rdata[24]$_DFFE_PN0P_/Q to csr_rdata[24]"
    },
    {
     "name": "pulse_width/func/slow_1p08V_125C",
     "status": "pass",
     "text": "2.3868 ns (at least 0), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK"
    },
    {
     "name": "recovery/func/typ_1p20V_25C",
     "status": "pass",
     "text": "4.4721 ns (at least 0), u_core_rst_sync/stage2_q$_DFF_PN0_/Q to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/func/typ_1p20V_25C",
     "status": "pass",
     "text": "1.9094 ns (at least 0), u_set_bank/pair_state[3]$_DFFE_PN0P_/Q to u_data3/u_macro/A_DIN[42]"
    },
    {
     "name": "output_setup/func/typ_1p20V_25C",
     "status": "pass",
     "text": "3.5867 ns (at least 0), u_axis_out/m_axis_tvalid$_DFFE_PN0P_/Q to m_axis_tvalid"
    },
    {
     "name": "removal/func/typ_1p20V_25C",
     "status": "pass",
     "text": "0.51109 ns (at least 0), u_reg_rst_sync/stage2_q$_DFF_PN0_/Q to u_csr_bridge/csr_rdata[31]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "hold/func/typ_1p20V_25C",
     "status": "fail",
     "text": "-0.12142 ns (at least 0), u_csyn_lo0/b_rdata[12]$_DFF_PN0_/Q to u_col_decoder/u_erasure/erasure_count[1]$_DFFE_PN0P_/SCD; 7 of 11790 endpoints miss, by 0.4 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/func/typ_1p20V_25C",
     "status": "pass",
     "text": "0.23997 ns (at least 0), u_csr_bridge/csr_rdata[24]$_DFFE_PN0P_/Q to csr_rdata[24]"
    },
    {
     "name": "pulse_width/func/typ_1p20V_25C",
     "status": "pass",
     "text": "3.2019 ns (at least 0), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK"
    },
    {
     "name": "recovery/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "5.902 ns (at least 0), u_core_rst_sync/stage2_q$_DFF_PN0_/Q to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "3.0206 ns (at least 0), m_axis_tready to u_axis_out/m_axis_tdata[25]$_DFFE_PN0P_/D"
    },
    {
     "name": "output_setup/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "3.7682 ns (at least 0), u_axis_out/m_axis_tvalid$_DFFE_PN0P_/Q to m_axis_tvalid"
    },
    {
     "name": "removal/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "0.30962 ns (at least 0), u_reg_rst_sync/stage2_q$_DFF_PN0_/Q to u_csr_bridge/csr_rdata[31]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "hold/func/fast_1p32V_m40C",
     "status": "fail",
     "text": "-0.12899 ns (at least 0), u_csr_bridge/u_scratch/g_leaf[4].leaf_q[29]$_DFFE_PN0P_/Q to u_core_rst_sync/stage1_q$_DFF_PN0_/SCD; 10 of 11790 endpoints miss, by 0.6752 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "0.14282 ns (at least 0), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/Q to csr_rdata[7]"
    },
    {
     "name": "pulse_width/func/fast_1p32V_m40C",
     "status": "pass",
     "text": "3.5808 ns (at least 0), u_row_drain/data_wdata[20]$_DFFE_PN0P_/CLK"
    },
    {
     "name": "recovery/shift/slow_1p08V_125C",
     "status": "pass",
     "text": "17.92 ns (at least 0), core_rst_n to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/shift/slow_1p08V_125C",
     "status": "pass",
     "text": "2.7011 ns (at least 0), u_csr_bridge/req_addr_q[5]$_DFFE_PP_/Q to u_csr_bridge/g_counter[1].u_count/g_leaf[2].leaf_q[15]$_DFFE_PN0P_/D"
    },
    {
     "name": "output_setup/shift/slow_1p08V_125C",
     "status": "pass",
     "text": "21.727 ns (at least 0), u_csr_bridge/csr_rdata[2]$_DFFE_PN0P_/Q to scan_out[7]"
    },
    {
     "name": "removal/shift/slow_1p08V_125C",
     "status": "fail",
     "text": "-0.31699 ns (at least 0), core_rst_n to u_core_rst_sync/stage1_q$_DFF_PN0_/RESET_B; 2 of 5084 endpoints miss, by 0.6336 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "hold/shift/slow_1p08V_125C",
     "status": "fail",
     "text": "-0.24473 ns (at least 0), u_csyn_lo0/b_rdata[12]$_DFF_PN0_/Q to u_col_decoder/u_erasure/erasure_count[1]$_DFFE_PN0P_/SCD; 5 of 11798 endpoints miss, by 0.4356 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/shift/slow_1p08V_125C",
     "status": "pass",
     "text": "0.41084 ns (at least 0), u_csr_bridge/csr_rdata[24]$_DFFE_PN0P_/Q to csr_rdata[24]"
    },
    {
     "name": "pulse_width/shift/slow_1p08V_125C",
     "status": "pass",
     "text": "18.047 ns (at least 0), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK"
    },
    {
     "name": "recovery/shift/typ_1p20V_25C",
     "status": "pass",
     "text": "20.172 ns (at least 0), core_rst_n to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/shift/typ_1p20V_25C",
     "status": "pass",
     "text": "5.0407 ns (at least 0), u_csr_bridge/req_addr_q[5]$_DFFE_PP_/Q to u_csr_bridge/g_counter[1].u_count/g_leaf[2].leaf_q[15]$_DFFE_PN0P_/D"
    },
    {
     "name": "output_setup/shift/typ_1p20V_25C",
     "status": "pass",
     "text": "22.433 ns (at least 0), u_csr_bridge/csr_rdata[2]$_DFFE_PN0P_/Q to scan_out[7]"
    },
    {
     "name": "removal/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "-0.21997 ns (at least 0), core_rst_n to u_core_rst_sync/stage1_q$_DFF_PN0_/RESET_B; 2 of 5084 endpoints miss, by 0.4396 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "hold/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "-0.12148 ns (at least 0), u_csyn_lo0/b_rdata[12]$_DFF_PN0_/Q to u_col_decoder/u_erasure/erasure_count[1]$_DFFE_PN0P_/SCD; 11 of 11798 endpoints miss, by 0.5516 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/shift/typ_1p20V_25C",
     "status": "pass",
     "text": "0.23991 ns (at least 0), u_csr_bridge/csr_rdata[24]$_DFFE_PN0P_/Q to csr_rdata[24]"
    },
    {
     "name": "pulse_width/shift/typ_1p20V_25C",
     "status": "pass",
     "text": "18.862 ns (at least 0), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK"
    },
    {
     "name": "recovery/shift/fast_1p32V_m40C",
     "status": "pass",
     "text": "21.46 ns (at least 0), core_rst_n to u_set_bank/col_failed_q[210]$_DFFE_PN0P_/RESET_B"
    },
    {
     "name": "setup/shift/fast_1p32V_m40C",
     "status": "pass",
     "text": "6.4023 ns (at least 0), u_csr_bridge/req_addr_q[5]$_DFFE_PP_/Q to u_csr_bridge/g_counter[1].u_count/g_leaf[2].leaf_q[15]$_DFFE_PN0P_/D"
    },
    {
     "name": "output_setup/shift/fast_1p32V_m40C",
     "status": "pass",
     "text": "22.838 ns (at least 0), u_csr_bridge/csr_rdata[2]$_DFFE_PN0P_/Q to scan_out[7]"
    },
    {
     "name": "removal/shift/fast_1p32V_m40C",
     "status": "fail",
     "text": "-0.16382 ns (at least 0), core_rst_n to u_core_rst_sync/stage1_q$_DFF_PN0_/RESET_B; 2 of 5084 endpoints miss, by 0.3273 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "hold/shift/fast_1p32V_m40C",
     "status": "fail",
     "text": "-0.12899 ns (at least 0), u_csr_bridge/u_scratch/g_leaf[4].leaf_q[29]$_DFFE_PN0P_/Q to u_core_rst_sync/stage1_q$_DFF_PN0_/SCD; 16 of 11798 endpoints miss, by 0.8847 ns in all",
     "pending": "timing needs the routed database; after global route setup is +0.052 ns at slow, hold -0.335 ns on a scan shift path (run 07)"
    },
    {
     "name": "output_hold/shift/fast_1p32V_m40C",
     "status": "pass",
     "text": "0.14282 ns (at least 0), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/Q to csr_rdata[7]"
    },
    {
     "name": "pulse_width/shift/fast_1p32V_m40C",
     "status": "pass",
     "text": "19.241 ns (at least 0), u_row_drain/data_wdata[20]$_DFFE_PN0P_/CLK"
    }
   ]
  },
  "clocks": {
   "status": "open",
   "notes": [],
   "items": [
    {
     "name": "tree/func",
     "status": "pass",
     "text": "5177 clock pins"
    },
    {
     "name": "port_skew/func/slow_1p08V_125C/core_clk",
     "status": "pass",
     "text": "0.046326 ns (at most 0.5), u_rc_frontend/set_marker_q$_DFF_PN0_/CLK at 2.86, mean 2.813; 0 of 107 port registers over"
    },
    {
     "name": "port_skew/func/slow_1p08V_125C/reg_clk",
     "status": "pass",
     "text": "0.0063726 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.4408, mean 0.4472; 0 of 73 port registers over"
    },
    {
     "name": "slew/func/typ_1p20V_25C",
     "status": "fail",
     "text": "741.88 ps (at most 150), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK; 29 of 5155 pins over",
     "pending": "timing needs the routed database; the current tree meets the caps on estimated wires (2.607 ns insertion, 0.556 ns skew, run 10)"
    },
    {
     "name": "port_skew/func/typ_1p20V_25C/core_clk",
     "status": "pass",
     "text": "0.030957 ns (at most 0.5), u_rc_frontend/set_marker_q$_DFF_PN0_/CLK at 1.857, mean 1.826; 0 of 107 port registers over"
    },
    {
     "name": "port_skew/func/typ_1p20V_25C/reg_clk",
     "status": "pass",
     "text": "0.0046716 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.2766, mean 0.2812; 0 of 73 port registers over"
    },
    {
     "name": "port_skew/func/fast_1p32V_m40C/core_clk",
     "status": "pass",
     "text": "0.026106 ns (at most 0.5), u_rc_frontend/set_marker_q$_DFF_PN0_/CLK at 1.29, mean 1.264; 0 of 107 port registers over"
    },
    {
     "name": "port_skew/func/fast_1p32V_m40C/reg_clk",
     "status": "pass",
     "text": "0.0036467 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.1855, mean 0.1892; 0 of 73 port registers over"
    },
    {
     "name": "tree/shift",
     "status": "pass",
     "text": "5177 clock pins"
    },
    {
     "name": "port_skew/shift/slow_1p08V_125C/core_clk",
     "status": "pass",
     "text": "0.65471 ns (at most 1.2), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK at 3.468, mean 2.813; 0 of 5043 port registers over"
    },
    {
     "name": "port_skew/shift/slow_1p08V_125C/reg_clk",
     "status": "pass",
     "text": "0.0063726 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.4408, mean 0.4472; 0 of 80 port registers over"
    },
    {
     "name": "slew/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "741.88 ps (at most 150), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK; 29 of 5155 pins over",
     "pending": "timing needs the routed database; the current tree meets the caps on estimated wires (2.607 ns insertion, 0.556 ns skew, run 10)"
    },
    {
     "name": "port_skew/shift/typ_1p20V_25C/core_clk",
     "status": "pass",
     "text": "0.40132 ns (at most 1.2), u_col_decoder/u_erasure/erasure_count[2]$_DFFE_PN0P_/CLK at 2.228, mean 1.826; 0 of 5043 port registers over"
    },
    {
     "name": "port_skew/shift/typ_1p20V_25C/reg_clk",
     "status": "pass",
     "text": "0.0046716 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.2766, mean 0.2812; 0 of 80 port registers over"
    },
    {
     "name": "port_skew/shift/fast_1p32V_m40C/core_clk",
     "status": "pass",
     "text": "0.24307 ns (at most 1.2), u_csr_bridge/g_counter[6].u_count/g_leaf[1].leaf_q[11]$_DFFE_PN0P_/CLK at 1.021, mean 1.264; 0 of 5043 port registers over"
    },
    {
     "name": "port_skew/shift/fast_1p32V_m40C/reg_clk",
     "status": "pass",
     "text": "0.0036467 ns (at most 1.2), u_csr_bridge/csr_rdata[7]$_DFFE_PN0P_/CLK at 0.1855, mean 0.1892; 0 of 80 port registers over"
    }
   ]
  },
  "electrical": {
   "status": "open",
   "notes": [
    "antenna diodes count as capacitance, and not as fanout"
   ],
   "items": [
    {
     "name": "slew/func/slow_1p08V_125C",
     "status": "fail",
     "text": "492 pins over; worst u_data2/u_macro/A_BM[18] 4.448 ns (at most 0.5952), u_data3/u_macro/A_BM[53] 3.947 ns (at most 0.5952)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/func/slow_1p08V_125C",
     "status": "fail",
     "text": "39 pins over; worst u_data2/hold_A_BM_18_2920/X 518 fF (at most 300), u_data3/hold_A_BM_53_3091/X 456.7 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/func/slow_1p08V_125C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "slew/func/typ_1p20V_25C",
     "status": "fail",
     "text": "400 pins over; worst u_data2/u_macro/A_BM[18] 2.651 ns (at most 0.476), u_data3/u_macro/A_BM[53] 2.368 ns (at most 0.476)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/func/typ_1p20V_25C",
     "status": "fail",
     "text": "23 pins over; worst u_data2/hold_A_BM_18_2920/X 463 fF (at most 300), u_data3/hold_A_BM_53_3091/X 408.3 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/func/typ_1p20V_25C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "slew/func/fast_1p32V_m40C",
     "status": "fail",
     "text": "357 pins over; worst u_data2/u_macro/A_BM[18] 1.588 ns (at most 0.38), u_data3/u_macro/A_BM[53] 1.436 ns (at most 0.38)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/func/fast_1p32V_m40C",
     "status": "fail",
     "text": "8 pins over; worst u_data2/hold_A_BM_18_2920/X 408 fF (at most 300), u_data3/hold_A_BM_53_3091/X 359.9 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/func/fast_1p32V_m40C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "slew/shift/slow_1p08V_125C",
     "status": "fail",
     "text": "492 pins over; worst u_data2/u_macro/A_BM[18] 4.448 ns (at most 0.5952), u_data3/u_macro/A_BM[53] 3.947 ns (at most 0.5952)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/shift/slow_1p08V_125C",
     "status": "fail",
     "text": "39 pins over; worst u_data2/hold_A_BM_18_2920/X 518 fF (at most 300), u_data3/hold_A_BM_53_3091/X 456.7 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/shift/slow_1p08V_125C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "slew/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "400 pins over; worst u_data2/u_macro/A_BM[18] 2.651 ns (at most 0.476), u_data3/u_macro/A_BM[53] 2.368 ns (at most 0.476)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "23 pins over; worst u_data2/hold_A_BM_18_2920/X 463 fF (at most 300), u_data3/hold_A_BM_53_3091/X 408.3 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/shift/typ_1p20V_25C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "slew/shift/fast_1p32V_m40C",
     "status": "fail",
     "text": "357 pins over; worst u_data2/u_macro/A_BM[18] 1.588 ns (at most 0.38), u_data3/u_macro/A_BM[53] 1.436 ns (at most 0.38)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "capacitance/shift/fast_1p32V_m40C",
     "status": "fail",
     "text": "8 pins over; worst u_data2/hold_A_BM_18_2920/X 408 fF (at most 300), u_data3/hold_A_BM_53_3091/X 359.9 fF (at most 300)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "fanout/shift/fast_1p32V_m40C",
     "status": "fail",
     "text": "8 pins over; worst u_rel0/hold_A_DIN_30_3430/X 16 (at most 8), u_rel0/hold_A_DIN_31_3426/X 16 (at most 8)",
     "pending": "timing needs the routed database"
    },
    {
     "name": "port_buffers",
     "status": "pass",
     "text": "0 ports meet logic with no buffer or pad between"
    }
   ]
  }
 }
}
