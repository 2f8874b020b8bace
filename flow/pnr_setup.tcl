# Settings of the stages from the clock tree on, over the shared views and constraints
source flow/common.tcl
set_thread_count 8

# A trial run keeps its databases apart from the flow's
if { [info exists ::env(RESULTS_DIR)] } {
  set build_dir $::env(RESULTS_DIR)
}
set reports_dir $build_dir/reports
file mkdir $reports_dir

# Layers and global-route reserves of every routing stage. Reserves of 0.65 and 0.5 on Metal2 and
# Metal3 shorten detailed routing among the cells, but left 3,872 overflow in the channels between
# the data macros, where only Metal5 crosses a macro. So the whole core keeps 0.3, and the bands
# between the macro rows get a region reserve on top, which the router applies to the capacity that
# the layer reserve leaves: 0.7 x 0.5 = 0.35 of Metal2 and 0.7 x 0.714 = 0.5 of Metal3.
# A region's edge tiles are reduced by the part of the tile it covers, which wraps round on an edge
# of no capacity (GRT-0114), so the regions keep 15 um off every macro and the core's sides.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend spans [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set margin 15
  set bottom [um [$core yMin]]
  foreach span [concat [lsort -real -index 0 $spans] [list [list [um [$core yMax]] [um [$core yMax]]]]] {
    lassign $span low high
    if { $low - $bottom > 4 * $margin } {
      set box [list [expr { [um [$core xMin]] + $margin }] [expr { $bottom + $margin }] \
        [expr { [um [$core xMax]] - $margin }] [expr { $low - $margin }]]
      set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.5
      set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.286
      puts "routing reserve band: $box"
    }
    set bottom [expr { max($bottom, $high) }]
  }
}

# Once the tree is built, the SDC measures port budgets from the mean clock arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Worst and total slack in ns, one line a corner
proc report_slack {stage} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e9 }]
    set setup_tns [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e9 }]
    set hold_tns [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]
    puts [format "%s %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" \
      $stage $corner $setup $setup_tns $hold $hold_tns]
  }
}
