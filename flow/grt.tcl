# Global route, antenna repair and timing repair on the routed estimate
source flow/pnr_setup.tcl

read_db $build_dir/4_cts.odb
read_timing_views
read_built_constraints

routing_layers

file delete $reports_dir/congestion.rpt
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose

# Congestion map, drawn by the GUI without a window
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  save_image -width 1500 $reports_dir/congestion.png
" false

# Overflow, summed over the congested edges that the router reports
proc report_overflow {report} {
  set overflow 0
  if { [file exists $report] } {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if { [regexp {overflow:(\d+)} $line -> count] } {
        incr overflow $count
      }
    }
    close $file
  }
  puts "global route overflow: $overflow"
  return $overflow
}

set overflow [report_overflow $reports_dir/congestion.rpt]
if { $overflow > 0 } {
  error "global route left $overflow overflow, see $reports_dir/congestion.png"
}

# Repair on global-route parasitics, in two rounds. Legalizing and rerouting the first round's
# buffers lengthened other wires and left setup and slew misses of up to 0.3 ns.
estimate_parasitics -global_routing
report_slack "grt before repair"
report_checks -path_delay min_max -fields {slew cap fanout} -digits 3
# Sign-off's extraction took up to 0.04 ns of hold from the estimate, so hold is repaired to 0.1 ns.
for {set round 1} {$round <= 2} {incr round} {
  repair_design
  repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 -verbose

  # The repair buffers are routed incrementally. A few edges left over there go to the detailed router.
  file delete $reports_dir/congestion.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_slack "grt repair round $round"
}
report_overflow $reports_dir/congestion.rpt

estimate_parasitics -global_routing
report_slack "grt"
report_design_area

save_stage 5_1_grt_func
