# Post-route ECO: edits and timing repair on extracted parasitics, then an incremental reroute and fill
source flow/pnr_setup.tcl
source flow/antenna_diodes.tcl
set_thread_count [expr { [info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4 }]
set start_time [clock seconds]
set eco_name [expr { [info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco" }]
set block_edits [expr { [info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "" }]
set repair [expr { [info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1 }]

read_db $::env(ECO_DB)
read_timing_views
read_built_constraints
set block [ord::get_db_block]

# Fill out, routing settings as at global route
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fill_count
  }
}
if { $fill_count > 0 } {
  remove_fillers
}
puts "eco: $fill_count fill cells removed"
routing_layers

# Where every cell stands and what every net joins, to find what the edits and repairs change
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}
set before [layout_state]

# Only new and resized cells are legalized. A cell moved under wires that stay would short them.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key inst:[$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $key]
         && [dict get $::before $key] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}


global_route -start_incremental

# Functional edits: a Tcl file that adds, removes or reconnects cells. A new cell needs a
# location near its loads and the status PLACED.
if { $block_edits ne "" } {
  puts "eco: edits from $block_edits"
  source $block_edits
  global_connect

  # New cells stand where legalization puts them before the repair estimates their wires. The
  # estimate still reads short of the routes: the timing repair after extraction (make eco1,
  # make eco2) closes the difference.
  legalize_changed
}

# Extracted parasitics, from eco_extract.tcl in a session of its own: extracting here would
# rewrite the kept wires into a form that the detailed router misreads (DRT-1010). The placement
# estimate goes first and the extracted values over it, so that the kept nets have their
# extracted values and only the nets that the edits made keep an estimate. Without one, a new
# net had no wire (EST-0027): ECO 1 on run 16 left a size-1 gate driving 200 um at 6.3 ns of
# slew, and setup at -10.4 ns, which the repair never saw. The post-route stage of the base flow
# has no edits and no estimate, so a resized cell's nets keep their extracted values there.
#
# A kept net whose pins the edits changed keeps its estimate too: its extracted network lacks
# the new pins, and read over the estimate it hid their load. In ECO 2 on run 16 such a net
# (u_set_bank/pair_state[6], now with a load across the die) read as light in the edit session
# and 0.280 pF at 1.758 ns of slew once extracted, and setup fell from +0.214 to -0.945 ns.
set spef_suffix ""
if { $block_edits ne "" } {
  estimate_parasitics -placement
  set changed_nets {}
  foreach net [$block getNets] {
    set key net:[$net getName]
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [dict exists $before $key]
         && [dict get $before $key] ne [lsort [lmap iterm [$net getITerms] {
           list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] } {
      lappend changed_nets [$net getName]
    }
  }
  set file [open $::env(ECO_SPEF)_changed.txt w]
  puts $file [join $changed_nets \n]
  close $file
  foreach corner {slow fast} {
    puts [exec python3 flow/spef_drop.py $::env(ECO_SPEF)_$corner.spef $::env(ECO_SPEF)_${corner}_edited.spef \
      $::env(ECO_SPEF)_changed.txt]
  }
  puts "eco: [llength $changed_nets] kept nets with changed pins keep their placement estimate"
  set spef_suffix _edited
}
read_spef -corner slow $::env(ECO_SPEF)_slow$spef_suffix.spef
read_spef -corner fast $::env(ECO_SPEF)_fast$spef_suffix.spef

# Sign-off holds slew to the Liberty limit of 2.5 ns. The flow's 0.8 ns would add about 900
# repairs on the extracted wires of run 14.
set_max_transition 2.5 [current_design]
report_slack "eco input"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# The base's post-route stage balances the clock on the extracted tree first (CLOCK_BALANCE=1).
# The ECO stages keep the tree as it is.
if { [info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) } {
  source flow/clock_balance.tcl
  report_slack "eco after clock balance"
}

if { [info exists ::env(CLOCK_SLEW)] && $::env(CLOCK_SLEW) } {
  source flow/clock_slew.tcl
}

if { $repair } {
  # A driver over its capacitance limit gets a buffer at its pin. repair_design put its buffer
  # near the far load, where it does not unload the pin, and rebuilt nets whose only excess
  # loads were antenna diodes, which the timer counts and sign-off does not.
  tee -quiet -variable capacitance_report { report_check_types -max_capacitance -violators }
  set unloaded 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $capacitance_report] {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_unload -net_name eco_unload_net
    incr unloaded
  }
  puts "eco: $unloaded drivers unloaded"

  # Slew and capacitance of the nets that the edits made or changed. Every other net is held,
  # so that repair_design leaves the routed block alone. Nets held already (the SRAM inputs)
  # stay held.
  if { $block_edits ne "" } {
    set held_nets {}
    foreach net [$block getNets] {
      set key net:[$net getName]
      if { ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK} && [dict exists $before $key]
           && [dict get $before $key] eq [lsort [lmap iterm [$net getITerms] {
             list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] } {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
    # The new nets take the flow's slew target of 0.8 ns, since the held nets cannot break it. At
    # sign-off's 2.5 ns, ECO 2 on run 16 left a size-1 gate driving its counter event 1 mm across
    # the die, at 4.03 ns of slew once extracted and setup at -0.863 ns.
    set_max_transition 0.8 [current_design]
    repair_design -verbose
    set_max_transition 2.5 [current_design]
    report_slack "eco after design repair"

    # Setup on the new nets with buffering: the held nets take no buffer, so the repair stays
    # inside the edits' cones, apart from resizing their neighbours. Pin swaps and load splits
    # reconnect pins of held nets, which stops the session (ODB-0372, ECO 1 on run 20).
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -sequence "sizeup,buffer" -verbose
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    report_slack "eco after repair of the new nets"
  }

  # Setup repair only resizes and swaps pins. A new buffer tree needs the global route of a
  # kept net, which this session does not have (RSZ-0074), and a resized cell keeps its
  # routes nearly as they were. The margin of 0.2 ns covers the reroute: in a first trial a
  # path that the repair left at +0.063 ns came out at -0.032 ns, and in run 16 one left at
  # +0.100 ns (the margin then) came out at -0.024 ns.
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  # Shift mode next, read over the functional constraints. Both files set the same clocks and
  # ports, and shift mode's input delays on scan_in need the functional case analysis lifted.
  # Its scan inputs at the fast corner are paths that the functional mode never times.
  unset_case_analysis [get_ports {scan_in[*]}]
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  report_slack "eco shift before hold repair"
  repair_timing -hold -hold_margin 0.05 -verbose
  report_slack "eco shift after hold repair"
}

legalize_changed

# Changed cells and nets. A net whose pins changed or moved loses its wire.
set after [layout_state]
set added 0
set removed 0
set resized 0
set moved 0
set touched [dict create]
dict for {key value} $after {
  lassign [split $key :] kind name
  if { $kind eq "net" } {
    if { ![dict exists $before $key] || [dict get $before $key] ne $value } {
      dict set touched $name 1
    }
    continue
  }
  if { ![dict exists $before $key] } {
    incr added
  } elseif { [dict get $before $key] ne $value } {
    if { [lindex [dict get $before $key] 3] ne [lindex $value 3] } {
      incr resized
    } else {
      incr moved
    }
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {key value} $before {
  if { [string match inst:* $key] && ![dict exists $after $key] } {
    incr removed
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "eco: [dict size $touched] nets changed, $destroyed wires removed"

# The detailed router reads a kept wire of a net with a non-default rule at the default width.
# Reworking such wires on that reading, it left six clock trunk nets open in a first trial
# (sign-off routing), so these nets are routed again whole, within their old guides.
set rule_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rule_nets
  }
}
puts "eco: $rule_nets wires of nets with a non-default rule removed"

global_route -end_incremental -allow_congestion

# The router stops at once on a pin that has lost its access (DRT-1231) or on a kept wire that
# it misreads (DRT-1010). Those nets lose their wires too, and the route starts again.
set route_options [list -output_drc $reports_dir/${eco_name}_drc.rpt -verbose 1]
proc route_to_end {} {
  global route_options block
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if { ![catch { tee -variable route_log [list detailed_route {*}$route_options] } message] } {
      return
    }
    set nets {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
      lappend nets [$block findNet $name]
    }
    foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $route_log] {
      lappend nets [$block findNet $name]
    }
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
      set term [string range $pin [expr { $split + 1 }] end]
      if { $inst ne "NULL" } {
        lappend nets [[$inst findITerm $term] getNet]
      } elseif { [$block findBTerm $term] ne "NULL" } {
        lappend nets [[$block findBTerm $term] getNet]
      }
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if { $cleared == 0 } {
      error "detailed route: $message"
    }
    puts "eco: route attempt $attempt stopped, $cleared more wires removed"
  }
  error "detailed route still stops after six attempts"
}

set unrouted 0
foreach net [$block getNets] {
  if { [$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
route_to_end

# Antennas: diodes in up to three rounds. Long Metal2 wires in the channels beside the data macros
# keep their ratio whatever diodes they get (run 16: four nets at 337 to 377 into size-2 buffers),
# so the size-1 to size-4 buffers that a net still over the ratio drives then become size 8, whose
# gate is 1.7 to 3.4 times larger, and two more diode rounds follow. Combining both in one round
# left a rerouted net open (DRT-0206). The global router of this session knows
# only the rerouted nets, and a few of them overflow edges at macro pins. Without
# -allow_congestion it marks the diode nets' guides congested, and the next detailed route
# refuses them (DRT-0352).
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  }
}
# The first round puts the diodes in free sites and moves no cell (flow/antenna_diodes.tcl)
proc diode_rounds {count} {
  global held_nets reports_dir eco_name
  set antenna_nets [check_antennas -report_file $reports_dir/${eco_name}_antennas.rpt]
  for {set round 0} {$round < $count && $antenna_nets > 0} {incr round} {
    if { $round == 0 } {
      antenna_round $reports_dir/${eco_name}_antenna_round.rpt 20
    } else {
      foreach net $held_nets {
        $net setDoNotTouch 0
      }
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
      foreach net $held_nets {
        $net setDoNotTouch 1
      }
    }
    route_to_end
    set antenna_nets [check_antennas -report_file $reports_dir/${eco_name}_antennas.rpt]
    puts "eco: diode round $round, $antenna_nets nets left"
  }
  return $antenna_nets
}

set antenna_nets [diode_rounds 3]
if { $antenna_nets > 0 } {
  set file [open $reports_dir/${eco_name}_antennas.rpt]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  set before [layout_state]
  set swapped {}
  foreach {line name} $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![$inst isDoNotTouch] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        lappend swapped $inst
      }
    }
  }
  puts "eco: [llength $swapped] antenna loads made size 8"
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {key value} [layout_state] {
    if { [string match inst:* $key] && [dict exists $before $key] && [dict get $before $key] ne $value } {
      foreach iterm [[$block findInst [string range $key 5 end]] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion
  route_to_end
  set antenna_nets [diode_rounds 2]
}

# The stage fails on anything that the router or the antenna check left
set file [open $reports_dir/${eco_name}_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "eco: $violations router violations, $antenna_nets nets over the antenna ratio"
if { $violations > 0 || $antenna_nets > 0 } {
  write_db $build_dir/${eco_name}_unclean.odb
  error "eco route is not clean, see $reports_dir/${eco_name}_drc.rpt and ${eco_name}_antennas.rpt"
}

# Fill and supply connections as at the finish stage
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

write_db $build_dir/$eco_name.odb
write_def $build_dir/$eco_name.def
write_verilog $build_dir/$eco_name.v
puts [format "eco: %.1f minutes" [expr { ([clock seconds] - $start_time) / 60.0 }]]
