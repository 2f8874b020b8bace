# Timing and electrical repair on the routed database, on extracted parasitics
source flow/pnr_setup.tcl

read_db $build_dir/5_2_route.odb
read_timing_views
read_built_constraints

# One extraction with the platform's nominal rules, its capacitance scaled by 1.12 for the slow
# corner and 0.88 for the fast one as in sign-off. Global-route estimates read setup up to 0.6 ns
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
  if { ![string match "*\*C_UNIT 1 PF*" $text] } {
    error "$nominal: unexpected capacitance unit"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $reports_dir/eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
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

# Clock gates that drive their registers straight. sg13g2_slgcp_1 comes in one size only, and six
# registers on it see about 160 ps of clock slew at the typical corner, over sign-off's 150 ps.
# Such a gate gets a copy that takes the eastern half of its registers, which leaves their
# arrival where it was.
set cloned 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if { [llength $loads] < 5 || [llength [lsearch -all -inline -not -glob \
      [lmap load $loads { [[[lindex $load 2] getInst] getMaster] getName }] sg13g2_sdfrbpq_*]] } {
    continue
  }
  set east [lrange [lsort -integer -index 0 $loads] [expr { [llength $loads] / 2 }] end]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$net getName]_copy]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach load $east {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr { round([tcl::mathop::+ {*}[lmap load $east { lindex $load 0 }]] / [llength $east]) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap load $east { lindex $load 1 }]] / [llength $east]) }]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr cloned
}
global_connect
puts "ECO: $cloned clock gates copied"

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

# Incremental global route also gives new guides to nets nearby. The detailed router cannot take
# an old wire through new guides (DRT-1010, non-orthogonal wire), so those wires go too.
proc guide_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      dict set state [$net getName] [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
  }
  return $state
}
set guides_before [guide_state]
global_route -end_incremental -allow_congestion
set reguided 0
dict for {name guides} $guides_before {
  set net [$block findNet $name]
  set now [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if { $now ne $guides && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr reguided
  }
}
puts "ECO: $reguided more wires removed for new guides"

# The router reads the SRAM pins afresh once the netlist has changed, and a kept wire then ends
# off its pin (DRT-1010 on 11 SRAM nets that no repair touched). Every SRAM net is routed again.
set macro_nets 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr macro_nets
    }
  }
}
puts "ECO: $macro_nets SRAM nets to route again"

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
