# Hold repair in scan shift, on the global-route estimate
# The functional constraints hold scan_in low and leave the tester's input timing out, so hold
# from scan_in to the first scan flop of each chain is only seen here. The global route is run
# again in full, since repair after an incremental reload of the routes stopped with a heap
# underflow in the maze router (GRT-0183). Antennas are repaired here, on the routes that the
# detailed router takes: repaired on the first stage's routes, 252 nets still broke the rule after
# detailed routing (run 16).
source flow/pnr_setup.tcl

read_db $build_dir/5_1_grt_func.odb
read_timing_views
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]

routing_layers
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_slack "shift before hold repair"
report_checks -path_delay min -fields {slew cap} -digits 3

repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "shift"
report_checks -path_delay min -fields {slew cap} -digits 3

# Antennas, SRAM inputs included: their LEF gives gate areas. The nets into the SRAMs are held
# dont_touch against the resizer, which would also refuse their diodes, so they are freed meanwhile.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_antennas -report_file $reports_dir/grt_antennas.rpt

check_placement -verbose
report_design_area

save_stage 5_1_grt
