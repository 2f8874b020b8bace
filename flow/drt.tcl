# Detailed route, then antenna diodes and reroute until clean
source flow/pnr_setup.tcl
source flow/antenna_diodes.tcl

read_db $build_dir/5_1_grt.odb
read_timing_views
read_built_constraints

routing_layers
set route_options [list -output_drc $reports_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Diodes in free sites for what the router left
if { [antenna_round $reports_dir/route_antennas_free.rpt 20] > 0 } {
  detailed_route {*}$route_options
}

# Diodes against the gates for anything left, the SRAM input nets freed from dont_touch meanwhile
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  }
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  detailed_route {*}$route_options
}
check_antennas -report_file $reports_dir/route_antennas.rpt
report_design_area

save_stage 5_2_route
