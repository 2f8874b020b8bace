# Scan chains traced through a flat netlist; usage: tclsh scripts/scan_chains.tcl NETLIST FOLDER

lassign $argv netlist_file out_dir
set chain_count 8
set output_pins {Q X Y GCLK L_HI L_LO}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

proc pin_net {inst pin} {
  if {![dict exists $::pins($inst) $pin]} {
    return ""
  }
  return [dict get $::pins($inst) $pin]
}

proc is_buffer {master} {
  return [expr {$master eq "assign" || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Ports, instances and assignments
set handle [open $netlist_file]
set text [read $handle]
close $handle

set assign_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  set keyword [lindex [split $statement " \t\n"] 0]
  switch -- $keyword {
    input {
      if {[regexp {^input\s+\[(\d+):(\d+)\]\s+(\S+)$} $statement -> high low name]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set port($name\[$bit\]) 1
        }
      } elseif {[regexp {^input\s+(\S+)$} $statement -> name]} {
        set port([net_name $name]) 1
      }
      continue
    }
    assign {
      regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source
      set inst "assign[incr assign_count]"
      set master($inst) assign
      set pins($inst) [dict create A [net_name $source] X [net_name $target]]
    }
    module - endmodule - output - inout - wire - "" {
      continue
    }
    default {
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
        error "unreadable statement in $netlist_file: [string range $statement 0 80]"
      }
      set inst [net_name $inst]
      set master($inst) $cell
      set pins($inst) [dict create]
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        dict set pins($inst) $pin [net_name $net]
      }
    }
  }
  dict for {pin net} $pins($inst) {
    if {$net eq ""} {
      continue
    }
    if {$pin in $output_pins} {
      set driver($net) [list $inst $pin]
    } else {
      lappend loads($net) [list $inst $pin]
    }
  }
}
unset text

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  while {![info exists ::port($net)]} {
    if {![info exists ::driver($net)]} {
      return "undriven net $net"
    }
    set inst [lindex $::driver($net) 0]
    set master $::master($inst)
    if {[is_buffer $master]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [pin_net $inst CLK]
    } else {
      return "$master $inst"
    }
  }
  return [expr {$inverted ? "inverted $net" : $net}]
}

# Scan inputs and scan-out gates that a net reaches through buffers and delay cells
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach load $::loads($net) {
      lassign $load inst pin
      set master $::master($inst)
      if {$pin eq "SCD" && [string match sg13g2_sdfrbpq_* $master]} {
        lappend found $inst
      } elseif {$pin eq "B" && [string match u_scan_out_gate_* $inst]} {
        lappend found $inst
      } elseif {$pin eq "A" && [is_buffer $master] && [pin_net $inst X] ne ""} {
        lappend queue [pin_net $inst X]
      }
    }
  }
  return $found
}

# Chains from scan_in to the scan-out gates
set problems {}
set chains {}
set complete {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set net scan_in\[$chain\]
  while 1 {
    set from [expr {[llength $flops] == 0 ? "scan_in\[$chain\]" : "Q of [lindex $flops end]"}]
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      lappend problems "chain $chain breaks after [llength $flops] flops: $from reaches no scan input"
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after [llength $flops] flops: $from reaches [join [lrange $next 0 3] {, }]"
      break
    }
    set inst [lindex $next 0]
    if {[string match u_scan_out_gate_* $inst]} {
      if {$inst eq "u_scan_out_gate_$chain"} {
        lappend complete $chain
      } else {
        lappend problems "chain $chain ends on $inst"
      }
      break
    }
    if {[info exists on_chain($inst)]} {
      lappend problems "chain $chain: $inst is reached a second time (chain $on_chain($inst))"
      break
    }
    set on_chain($inst) $chain
    lappend flops $inst
    set net [pin_net $inst Q]
  }
  lappend chains $flops
}

# Length, clock and tail of each chain
set chain 0
foreach flops $chains {
  set clocks [dict create]
  foreach flop $flops {
    dict incr clocks [clock_source [pin_net $flop CLK]]
  }
  set clock_names [dict keys $clocks]
  puts [format "chain %d: %5d flops on %s, %s to %s" $chain [llength $flops] [join $clock_names " and "] \
    [lindex $flops 0] [lindex $flops end]]
  if {[llength $clock_names] > 1} {
    lappend problems "chain $chain mixes clocks: [join [lmap {clock count} $clocks {string cat "$count flops on $clock"}] {, }]"
  }
  if {$chain in $complete && [string match */stage1_q* [lindex $flops end]]} {
    lappend problems "chain $chain ends on a synchronizer's first stage, [lindex $flops end]"
  }
  incr chain
}

# Scan flops outside every chain. An unused spare flop (named spare_*, its clock pin on a tie
# cell) stays off the chains, and once an ECO clocks it, it must join one like any other flop.
proc tied {net} {
  if {$net eq "" || ![info exists ::driver($net)]} {
    return 0
  }
  return [string match sg13g2_tie* $::master([lindex $::driver($net) 0])]
}

set stray {}
set spare_count 0
foreach inst [array names master] {
  if {![string match sg13g2_sdfrbpq_* $master($inst)] || [info exists on_chain($inst)]} {
    continue
  }
  if {[string match spare_* $inst] && [tied [pin_net $inst CLK]]} {
    incr spare_count
  } else {
    lappend stray $inst
  }
}
puts "spare scan flops off the chains, clock pin tied: $spare_count"
if {[llength $stray] > 0} {
  lappend problems "[llength $stray] scan flops are on no chain, among them [join [lrange [lsort $stray] 0 4] {, }]"
}

# Flop order for later edits, lengths for the testbench
file mkdir $out_dir
set handle [open $out_dir/chains.txt w]
set chain 0
foreach flops $chains {
  set position 0
  foreach flop $flops {
    puts $handle "$chain $position $flop"
    incr position
  }
  incr chain
}
close $handle

set handle [open $out_dir/chains.svh w]
puts $handle "localparam int CHAIN_COUNT = $chain_count;"
puts $handle "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap flops $chains {llength $flops}] {, }]};"
close $handle

foreach problem $problems {
  puts "SCAN CHAIN ERROR: $problem"
}
exit [expr {[llength $problems] > 0}]
