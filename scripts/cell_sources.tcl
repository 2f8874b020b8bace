# Placed standard cells of a database by the step that added them, fill and decap left out
read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# Buffers inserted by OpenROAD carry the resizer's prefix, the flow's own cells their script's
proc source_of {inst} {
  set master [[$inst getMaster] getName]
  set name [lindex [split [$inst getName] /] end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && $master ne "sg13g2_slgcp_1" } {
      return "clock tree"
    }
  }
  if { [string match spare_* $name] } {
    return "spare cells"
  }
  switch -glob $master {
    sg13g2_antennanp* { return "antenna diodes" }
    sg13g2_tie* { return "constant ties" }
  }
  if { [regexp {^hold_} $name] && [string match sg13g2_dlygate* $master] } {
    return "SRAM hold delays"
  }
  if { [regexp {^(input|output)[_0-9]} $name] } {
    return "port buffers"
  }
  if { [regexp {^fanout[0-9]} $name] } {
    return "fan-out repair"
  }
  if { [regexp {^(wire|load_slew|max_cap|max_length)[0-9]} $name] } {
    return "wire, slew and capacitance repair"
  }
  if { [regexp {^(rebuffer|split|clone|hold)[0-9]} $name] } {
    return "setup and hold repair"
  }
  if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
    error "buffer of unknown source: [$inst getName] ($master)"
  }
  return "synthesis"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
    continue
  }
  dict incr counts [source_of $inst]
  incr total
}

foreach source {synthesis "constant ties" "fan-out repair" "wire, slew and capacitance repair"
                "setup and hold repair" "port buffers" "SRAM hold delays" "clock tree" "antenna diodes" "spare cells"} {
  set count [expr { [dict exists $counts $source] ? [dict get $counts $source] : 0 }]
  puts [format "%-34s %6d" $source $count]
}
puts [format "%-34s %6d" total $total]
