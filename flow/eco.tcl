# Timing and electrical repair on the routed database, on extracted parasitics
source flow/pnr_setup.tcl

read_db $build_dir/5_2_route.odb
read_timing_views
read_built_constraints

# One extraction with the platform's rules, spread to the corners by about the 11% that sign-off's
# minimum and maximum rules differ from nominal. Global-route estimates read setup up to 0.6 ns
# apart from the routed wires, so the last misses are only seen here.
define_process_corner -ext_model_index 0 X
proc read_extracted {} {
  global platform_dir reports_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal $reports_dir/eco_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  if { ![string match "*\*C_UNIT 1 PF*" $text] || ![string match "*\*R_UNIT 1 OHM*" $text] } {
    error "$nominal: unexpected units"
  }
  foreach {corner scale} {slow 1.11 fast 0.89} {
    set spef $reports_dir/eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" \
      "*R_UNIT 1 OHM" "*R_UNIT $scale OHM"] $text]
    close $file
    read_spef -corner $corner $spef
  }
}

read_extracted
report_slack "route"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Where every cell stands and what every net joins, to find the nets that the repair changes
set block [ord::get_db_block]
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}
set before [layout_state]

global_route -start_incremental
repair_design
repair_timing -setup_margin 0.02 -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement

# Wires of changed nets go, and the router lays them again
set after [layout_state]
set touched [dict create]
dict for {key value} $after {
  if { [dict exists $before $key] && [dict get $before $key] eq $value } {
    continue
  }
  lassign [split $key :] kind name
  if { $kind eq "net" } {
    dict set touched $name 1
  } else {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: [dict size $touched] nets changed, $rewired wires removed"
global_route -end_incremental -allow_congestion

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_options [list -output_drc $reports_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Diodes for what the router left, as after the first detailed route
set held_nets {}
foreach net [$block getNets] {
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
check_antennas -report_file $reports_dir/eco_antennas.rpt

read_extracted
report_slack "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

save_stage 5_3_eco
