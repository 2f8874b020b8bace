# ECO 1 in the metal and via layers alone, on the spare cells of the routed base
source flow/pnr_setup.tcl
set_thread_count [expr { [info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4 }]
set start_time [clock seconds]
set output_dir $::env(RESULTS_DIR)
set reports_dir $output_dir/reports
file mkdir $reports_dir

read_db $::env(METAL_DB)
read_timing_views
read_built_constraints
set block [ord::get_db_block]
source eco/eco1_metal_patch.tcl

# Every cell as placed, and every net's pins, to show at the end what changed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The incremental global route follows every edit from here on
routing_layers
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco1 metal: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco1 metal: no pin $name/$pin"
  }
  return $iterm
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance {a b} {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [expr { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" }]
}

# Signal loads of a net, diodes left out
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_diode [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Free spares: every input on a tie cell's net and the output open
set free_spares [dict create]
set free_diodes {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [is_tie $inst] } {
    continue
  }
  if { [is_diode $inst] } {
    if { [[$inst findITerm A] getNet] eq "NULL" } {
      lappend free_diodes $inst
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      set driver [expr { $net eq "NULL" ? "NULL" : [driver_of $net] }]
      if { $driver eq "NULL" || ![is_tie [$driver getInst]] } {
        set free 0
      }
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" } {
      set free 0
    }
  }
  if { $free } {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
puts "eco1 metal: free spares [join [lmap {master insts} $free_spares { string cat [llength $insts] " " $master }] {, }],\
 [llength $free_diodes] diodes"

# Where each patch cell's connections lie. The register output that feeds every multiplexer
# select gets its own buffers later, so it does not pull the cells together.
set broadcast [dict create]
foreach entry $patch_cells {
  lassign $entry name master pins
  dict for {pin signal} $pins {
    if { [lindex $signal 0] eq "source" } {
      dict incr broadcast [lindex $signal 1]
    }
  }
}
set net_ends [dict create]
set fixed_points [dict create]
foreach entry $patch_cells {
  lassign $entry name master pins
  set points {}
  dict for {pin signal} $pins {
    lassign $signal kind value
    switch $kind {
      source {
        if { [dict get $broadcast $value] <= 8 } {
          lassign [dict get $patch_sources $value] driver driver_pin
          lappend points [pin_point [find_iterm $driver $driver_pin]]
        }
      }
      load {
        lappend points [pin_point [find_iterm {*}$value]]
      }
      register {
        lappend points [inst_point [find_inst $value]]
      }
      net {
        dict lappend net_ends $value $name
      }
    }
  }
  dict set fixed_points $name $points
}

# Spares by cost: the distance to every connection, a patch net's other end once placed. Each
# round the cheapest cell and spare are joined. A patch net counts eight times, because its
# driver is a size-1 gate: in a first trial a nor4_1 that drove its multiplexer 220 um away took
# 1.79 ns at 1.98 ns of slew.
set chosen [dict create]
set taken [dict create]
proc spare_cost {name spare} {
  set point [inst_point $spare]
  set cost 0
  foreach other [dict get $::fixed_points $name] {
    incr cost [distance $point $other]
  }
  dict for {net ends} $::net_ends {
    if { [lsearch -exact $ends $name] < 0 } {
      continue
    }
    foreach end $ends {
      if { $end ne $name && [dict exists $::chosen $end] } {
        incr cost [expr { 8 * [distance $point [inst_point [dict get $::chosen $end]]] }]
      }
    }
  }
  return $cost
}

set logic_cells [lmap entry $patch_cells { expr { [lindex $entry 1] eq "sg13g2_tielo" ? [continue] : $entry } }]
set open_cells [lmap entry $logic_cells { lindex $entry 0 }]
set master_of [dict create]
foreach entry $patch_cells {
  dict set master_of [lindex $entry 0] [lindex $entry 1]
}
while { [llength $open_cells] > 0 } {
  set best ""
  foreach name $open_cells {
    set master [dict get $master_of $name]
    if { ![dict exists $free_spares $master] } {
      error "eco1 metal: no spare $master for $name"
    }
    foreach spare [dict get $free_spares $master] {
      if { [dict exists $taken $spare] } {
        continue
      }
      set cost [spare_cost $name $spare]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $name $spare]
      }
    }
  }
  if { $best eq "" } {
    error "eco1 metal: spares run out with [llength $open_cells] cells open"
  }
  lassign $best cost name spare
  dict set chosen $name $spare
  dict set taken $spare 1
  set open_cells [lsearch -all -inline -not -exact $open_cells $name]
}

# Liberty's fanout limit
set max_fanout 8

# Nets that the edits touch lose their wires before the reroute
set touched [dict create]
proc touch {net} {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# Spares and their tie nets are dont_touch, so that repairs pass them by. A spare that the patch
# takes, and a tie net that it leaves, are freed first.
proc free_cell {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc move_pin {iterm net} {
  free_cell [$iterm getInst]
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set net_count 0
proc new_net {} {
  while { [$::block findNet u_col_decoder/u_erasure/eco1_metal_[incr ::net_count]] ne "NULL" } {}
  return [odb::dbNet_create $::block u_col_decoder/u_erasure/eco1_metal_$::net_count]
}

# Taken spares leave their tie nets
dict for {name spare} $chosen {
  free_cell $spare
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# A register whose net passes to the patch drives a new net, with the scan input that it feeds
# and the pins that keep its value. Buffers and delay cells in front of that scan input stay on
# the scan path, so that shift hold keeps its delay.
proc scan_inputs {net} {
  set found {}
  set queue [list [list $net {}]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry current first
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set head [expr { $first eq "" ? $iterm : $first }]
      if { $pin eq "SCD" } {
        lappend found [list $iterm $head]
      } elseif { $pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend queue [list $output $head]
        }
      }
    }
  }
  return $found
}

proc scan_only {head} {
  # The first cell on the way to a scan input may move with it only if it feeds that path alone
  set inst [$head getInst]
  if { [[$head getMTerm] getName] eq "SCD" } {
    return 1
  }
  set net [[$inst findITerm X] getNet]
  set loads [signal_loads $net]
  if { [llength $loads] != 1 } {
    return 0
  }
  set next [lindex $loads 0]
  if { [[$next getMTerm] getName] eq "SCD" } {
    return 1
  }
  return [scan_only $next]
}

set register_nets [dict create]
foreach entry $patch_cells {
  dict for {pin signal} [lindex $entry 2] {
    lassign $signal kind value
    if { $kind ne "register" || [dict exists $register_nets $value] } {
      continue
    }
    set output [find_iterm $value Q]
    set old [$output getNet]
    set scan [scan_inputs $old]
    if { [llength $scan] != 1 } {
      error "eco1 metal: $value reaches [llength $scan] scan inputs"
    }
    lassign [lindex $scan 0] scan_pin head
    set net [new_net]
    move_pin $output $net
    if { ![scan_only $head] } {
      set head $scan_pin
    }
    move_pin $head $net
    puts "eco1 metal: $value drives [$net getName], and [[$head getInst] getName]/[[$head getMTerm] getName]\
 toward the scan input of [[$scan_pin getInst] getName]"
    dict set register_nets $value $old
  }
}
foreach entry $patch_kept {
  lassign $entry name pin flop
  move_pin [find_iterm $name $pin] [[find_iterm $flop Q] getNet]
}

# Tie-low cells of the patch: the loads of the register's old net join the nearest spare tie
# net with room for them. The old net goes once the route is done.
set emptied {}
foreach entry $patch_cells {
  lassign $entry name master pins
  if { $master ne "sg13g2_tielo" } {
    continue
  }
  lassign [dict get $pins L_LO] kind value
  if { $kind ne "register" } {
    error "eco1 metal: tie cell $name drives $kind"
  }
  set old [dict get $register_nets $value]
  set loads [signal_loads $old]
  set target [pin_point [lindex $loads 0]]
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master } {
      continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if { $net ne "NULL" && [llength [signal_loads $net]] + [llength $loads] > $max_fanout } {
      continue
    }
    set cost [distance [inst_point $inst] $target]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $inst]
    }
  }
  if { $best eq "" } {
    error "eco1 metal: no spare tie-low cell with room for $name"
  }
  set tie [lindex $best 1]
  free_cell $tie
  set tie_net [[$tie findITerm L_LO] getNet]
  if { $tie_net eq "NULL" } {
    set tie_net [new_net]
    [$tie findITerm L_LO] connect $tie_net
  }
  foreach iterm $loads {
    move_pin $iterm $tie_net
  }
  if { [llength [$old getITerms]] > 0 } {
    error "eco1 metal: [$old getName] keeps [llength [$old getITerms]] pins"
  }
  puts "eco1 metal: [$old getName] goes, its [llength $loads] loads tied low by [$tie getName]"
  lappend emptied $old
  dict set chosen $name $tie
}

# Base nets that the patch reads: the driver's own net, or one behind its buffers with room for a
# load, the nearest first
proc source_net {source point} {
  lassign [dict get $::patch_sources $source] driver pin
  set root [[find_iterm $driver $pin] getNet]
  set best ""
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set loads [signal_loads $net]
    if { [llength $loads] < $::max_fanout } {
      set cost [distance [pin_point [driver_of $net]] $point]
      # The driver's own net wins a tie: a buffer behind it only adds delay
      if { $net eq $root } {
        set cost [expr { $cost - 40000 }]
      }
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $net]
      }
    }
    foreach iterm $loads {
      if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if { $best eq "" } {
    return $root
  }
  return [lindex $best 1]
}

# Patch connections
set patch_nets [dict create]
foreach entry $patch_cells {
  lassign $entry name master pins
  if { $master eq "sg13g2_tielo" } {
    continue
  }
  set spare [dict get $chosen $name]
  dict for {pin signal} $pins {
    lassign $signal kind value
    set iterm [$spare findITerm $pin]
    switch $kind {
      source {
        set net [source_net $value [pin_point $iterm]]
      }
      net {
        if { ![dict exists $patch_nets $value] } {
          dict set patch_nets $value [new_net]
        }
        set net [dict get $patch_nets $value]
      }
      load {
        set net [new_net]
        move_pin [find_iterm {*}$value] $net
      }
      register {
        set net [dict get $register_nets $value]
      }
    }
    move_pin $iterm $net
  }
}

# Nets over the fanout limit get spare buffers. The loads with the least setup slack stay on the
# driver, and the rest go in groups of neighbours, the farthest first, each behind the spare
# buffer nearest to it. Slack comes from placement estimates here, which serve to rank the loads.
proc setup_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [expr { $pin eq "" ? "" : [get_property $pin slack_max] }]
  return [expr { [string is double -strict $slack] ? $slack : 1e30 }]
}

set critical_slack 0.5
proc split_fanout {net} {
  set loads [signal_loads $net]
  if { [llength $loads] <= $::max_fanout } {
    return
  }
  set origin [pin_point [driver_of $net]]
  set most_buffers [expr { int(ceil(([llength $loads] - $::max_fanout) / double($::max_fanout - 1))) }]
  estimate_parasitics -placement
  set by_slack [lsort -real -index 0 [lmap iterm $loads { list [setup_slack $iterm] $iterm }]]
  set kept {}
  foreach entry [lrange $by_slack 0 [expr { $::max_fanout - $most_buffers - 1 }]] {
    if { [lindex $entry 0] < $::critical_slack } {
      lappend kept $entry
    }
  }
  foreach entry $kept {
    puts [format "eco1 metal: %s/%s stays on %s, setup slack %.3f ns on placement estimates" \
      [[[lindex $entry 1] getInst] getName] [[[lindex $entry 1] getMTerm] getName] [$net getName] [lindex $entry 0]]
  }
  set loads [lmap entry [lrange $by_slack [llength $kept] end] { lindex $entry 1 }]
  while { [llength $loads] > 0 } {
    set far_load [lindex [lsort -integer -decreasing -index 0 [lmap iterm $loads {
      list [distance [pin_point $iterm] $origin] $iterm
    }]] 0 1]
    set far [pin_point $far_load]
    set by_distance [lsort -integer -index 0 [lmap iterm $loads { list [distance [pin_point $iterm] $far] $iterm }]]
    set group [lmap entry [lrange $by_distance 0 [expr { $::max_fanout - 1 }]] { lindex $entry 1 }]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_point $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set centre [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
    set best ""
    foreach spare [dict get $::free_spares sg13g2_buf_4] {
      if { [dict exists $::taken $spare] } {
        continue
      }
      set cost [expr { [distance [inst_point $spare] $centre] + [distance [inst_point $spare] $origin] }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $spare]
      }
    }
    if { $best eq "" } {
      error "eco1 metal: no spare buffer left for [$net getName]"
    }
    set buffer [lindex $best 1]
    dict set ::taken $buffer 1
    set input [$buffer findITerm A]
    free_cell $buffer
    touch [$input getNet]
    $input disconnect
    $input connect $net
    set branch [new_net]
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      move_pin $iterm $branch
    }
    touch $branch
    lappend ::buffered [list [$net getName] [$buffer getName] [llength $group]]
    set loads [lrange [lmap entry $by_distance { lindex $entry 1 }] [llength $group] end]
  }
}
set buffered {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [driver_of $net] ne "NULL" && ![is_tie [[driver_of $net] getInst]] } {
    split_fanout $net
  }
}
foreach entry $buffered {
  puts "eco1 metal: [lindex $entry 0] gets spare buffer [lindex $entry 1] for [lindex $entry 2] loads"
}

# Patch cells and the spares they take
set used [dict create]
foreach entry $patch_cells {
  set name [lindex $entry 0]
  set spare [dict get $chosen $name]
  dict incr used [[$spare getMaster] getName]
  lassign [inst_point $spare] x y
  puts [format "eco1 metal: %-4s %-16s on %-32s at (%.1f, %.1f) um" $name [lindex $entry 1] [$spare getName] [um $x] [um $y]]
}
foreach entry $buffered {
  dict incr used sg13g2_buf_4
}
puts "eco1 metal: spares used [join [lmap {master count} $used { string cat $count " " $master }] {, }]"

# Timing of the patched netlist: the base's extracted parasitics, with placement estimates for the
# nets that the edits made or changed, whose extracted networks lack their new pins
file mkdir $output_dir/parasitics
proc read_parasitics {stage} {
  global block pins_before touched output_dir
  estimate_parasitics -placement
  set changed {}
  foreach name [dict keys $touched] {
    if { [dict exists $pins_before $name] && [$block findNet $name] ne "NULL" } {
      lappend changed $name
    }
  }
  set file [open $output_dir/parasitics/changed.txt w]
  puts $file [join $changed \n]
  close $file
  foreach corner {slow fast} {
    exec python3 flow/spef_drop.py $::env(METAL_SPEF)_$corner.spef $output_dir/parasitics/edited_$corner.spef \
      $output_dir/parasitics/changed.txt
    read_spef -corner $corner $output_dir/parasitics/edited_$corner.spef
  }
  # Sign-off holds slew to the Liberty limit
  set_max_transition 2.5 [current_design]
  report_slack $stage
}
read_parasitics "eco1 metal after the edits"

# Setup repair in metal alone: on a path below the margin, a load that sits behind a buffer moves
# up to the buffer's input net, where that net has room and the buffer keeps another load, so that
# the path skips the buffer. Each round judges its moves on fresh parasitics, and a move that did
# not pay goes back, as does a round that costs hold. Paths of the base are repaired too: a first
# final database of base 1.1 came with one chien_lanes endpoint at -0.092 ns on our extraction.
set repair_margin 0.1
proc bypass_candidates {} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $::repair_margin -group_path_count 100 -endpoint_path_count 1] {
    set found {}
    set previous ""
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm eq "NULL" } {
        set previous ""
        continue
      }
      if { $previous ne "" && [$iterm isInputSignal] && [$iterm getInst] ne $previous } {
        set input_net [[$previous findITerm A] getNet]
        if { [$input_net getSigType] ne "CLOCK" && [[$iterm getNet] getSigType] ne "CLOCK"
             && [llength [signal_loads $input_net]] < $::max_fanout && [llength [signal_loads [$iterm getNet]]] > 1 } {
          lappend found $iterm $previous
        }
      }
      set previous [expr { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
                           ? [$iterm getInst] : "" }]
    }
    foreach {iterm buffer} $found {
      dict set candidates $iterm [list $buffer [get_property $path endpoint]]
    }
  }
  return $candidates
}

proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

proc worst_hold {} {
  set worst 1e30
  foreach corner [sta::scenes] {
    set worst [expr { min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9) }]
  }
  return $worst
}

set bypassed {}
for {set round 1} {$round <= 3} {incr round} {
  set candidates [bypass_candidates]
  if { [dict size $candidates] == 0 } {
    break
  }
  set hold_before [worst_hold]
  set moves {}
  set used_nets {}
  dict for {iterm entry} $candidates {
    lassign $entry buffer endpoint
    set input_net [[$buffer findITerm A] getNet]
    # One move a net in a round, so that no net passes the fanout limit
    if { [lsearch -exact $used_nets $input_net] >= 0 || [lsearch -exact $used_nets [$iterm getNet]] >= 0 } {
      continue
    }
    lappend used_nets $input_net [$iterm getNet]
    lappend moves [list $iterm [$iterm getNet] $input_net $endpoint [endpoint_slack $endpoint]]
    move_pin $iterm $input_net
  }
  read_parasitics "eco1 metal after bypass round $round"
  set undo {}
  if { [worst_hold] < min($hold_before, 0.05) } {
    puts [format "eco1 metal: bypass round %d takes hold from %.3f to %.3f ns, undone" $round $hold_before [worst_hold]]
    set undo $moves
  } else {
    foreach move $moves {
      lassign $move iterm old_net new_net endpoint before
      set after [endpoint_slack $endpoint]
      if { $after < $before + 0.005 } {
        lappend undo $move
      } else {
        lappend bypassed [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$new_net getName] \
          [get_full_name $endpoint] $before $after]
      }
    }
  }
  foreach move $undo {
    lassign $move iterm old_net
    move_pin $iterm $old_net
  }
  puts "eco1 metal: bypass round $round, [llength $moves] moves tried, [expr { [llength $moves] - [llength $undo] }] kept"
  if { [llength $undo] > 0 } {
    read_parasitics "eco1 metal after bypass round $round, failed moves undone"
  }
  if { [llength $undo] == [llength $moves] } {
    break
  }
}
foreach entry $bypassed {
  lassign $entry pin net endpoint before after
  puts [format "eco1 metal: %s moved to %s, %s from %.3f to %.3f ns" $pin $net $endpoint $before $after]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# No cell of the base may be added, removed, moved, turned or resized
proc placement_changes {} {
  set changes {}
  dict for {name before} $::placed_before {
    set inst [$::block findInst $name]
    if { $inst eq "NULL" } {
      lappend changes "$name removed"
    } elseif { [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $before } {
      lappend changes "$name changed from $before"
    }
  }
  foreach inst [$::block getInsts] {
    if { ![dict exists $::placed_before [$inst getName]] } {
      lappend changes "[$inst getName] added"
    }
  }
  return $changes
}

proc stop_on_placement_changes {stage} {
  set changes [placement_changes]
  if { [llength $changes] > 0 } {
    puts [join [lrange $changes 0 19] \n]
    error "eco1 metal: $stage changed [llength $changes] cells"
  }
  puts "eco1 metal: $stage left every cell as it was"
}
stop_on_placement_changes "the edits"

# Nets whose pins changed, new nets and emptied nets
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    touch $net
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco1 metal: [dict size $touched] nets changed, $destroyed wires removed"

# The detailed router reads a kept wire of a net with a non-default rule at the default width, and
# reworking such wires left clock trunks open in the placement ECO's trials. These nets are routed
# again whole, within their old guides.
set rule_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rule_nets
  }
}
puts "eco1 metal: $rule_nets wires of nets with a non-default rule removed"
global_route -end_incremental -allow_congestion

# The router stops on a pin that has lost its access (DRT-1231) or on a kept wire that it misreads
# (DRT-1010). Those nets lose their wires too, and the route starts again.
set route_options [list -output_drc $reports_dir/eco1_metal_drc.rpt -verbose 1]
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
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
      if { $inst ne "NULL" } {
        lappend nets [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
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
    puts "eco1 metal: route attempt $attempt stopped, $cleared more wires removed"
  }
  error "detailed route still stops after six attempts"
}
route_to_end

# Antennas: a spare diode beside each gate over the ratio, then the net is routed again
proc violating_pins {report} {
  check_antennas -report_violating_nets -report_file $report
  set pins {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      dict set pins $pin $net
    }
  }
  close $handle
  return $pins
}

# A changed pin can lie far from every cluster: on the base with the reset change the nearest free
# diode to one of them was 195 um away
set diode_reach [ord::microns_to_dbu 250]
set diodes_used {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [violating_pins $reports_dir/eco1_metal_antennas.rpt]
  puts "eco1 metal: antenna round $round, [dict size $pins] pins over the ratio"
  if { [dict size $pins] == 0 } {
    break
  }
  global_route -start_incremental
  set joined 0
  dict for {pin_name net_name} $pins {
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    set point [pin_point $iterm]
    set best ""
    foreach diode $free_diodes {
      set cost [distance [inst_point $diode] $point]
      if { $cost <= $diode_reach && ($best eq "" || $cost < [lindex $best 0]) } {
        set best [list $cost $diode]
      }
    }
    if { $best eq "" } {
      puts "eco1 metal: no spare diode within [um $diode_reach] um of $pin_name"
      continue
    }
    set diode [lindex $best 1]
    set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
    free_cell $diode
    [$diode findITerm A] connect $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend diodes_used [list [$diode getName] $net_name $pin_name [um [lindex $best 0]]]
    incr joined
  }
  global_route -end_incremental -allow_congestion
  if { $joined == 0 } {
    break
  }
  route_to_end
}
foreach entry $diodes_used {
  puts "eco1 metal: spare diode [lindex $entry 0] on [lindex $entry 1] for [lindex $entry 2], [lindex $entry 3] um away"
}

# Rerouted nets stay out of the channels beside the data macros
set data_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_data* [$inst getName]] } {
    lappend data_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set data_low [tcl::mathfunc::min {*}[lmap box $data_boxes { lindex $box 1 }]]
set data_high [tcl::mathfunc::max {*}[lmap box $data_boxes { lindex $box 3 }]]
set core [$block getCoreArea]
set channels {}
set reach [$core xMin]
foreach box [lsort -integer -index 0 $data_boxes] {
  if { [lindex $box 0] > $reach } {
    lappend channels [list $reach [lindex $box 0]]
  }
  set reach [expr { max($reach, [lindex $box 2]) }]
}
lappend channels [list $reach [$core xMax]]
set in_channels {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach channel $channels {
      if { [$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]
           && [$box yMax] > $data_low && [$box yMin] < $data_high } {
        lappend in_channels $name
      }
    }
  }
}
set in_channels [lsort -unique $in_channels]
puts "eco1 metal: [llength $in_channels] changed nets routed through the macro channels"

# The result is written only if it is clean and every cell stands as it stood
set file [open $reports_dir/eco1_metal_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $reports_dir/eco1_metal_antennas.rpt]
puts "eco1 metal: $violations router violations, $antenna_nets nets over the antenna ratio"
stop_on_placement_changes "the route"
if { $violations > 0 || $antenna_nets > 0 || [llength $in_channels] > 0 } {
  write_db $output_dir/6_final_unclean.odb
  error "eco1 metal: the route is not clean, see $reports_dir"
}

foreach net $emptied {
  odb::dbNet_destroy $net
}
global_connect
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v
puts [format "eco1 metal: %.1f minutes" [expr { ([clock seconds] - $start_time) / 60.0 }]]
