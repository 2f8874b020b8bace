# Registers on each clock leaf of the register file and col_decoder, against the ECO allowance
set max_sinks [expr { [info exists ::env(MAX_LEAF_SINKS)] ? $::env(MAX_LEAF_SINKS) : 6 }]
read_db $::env(CLOCK_DB)

set units {u_csr_bridge u_col_decoder}
set largest [dict create]
set over [dict create]
foreach unit $units {
  dict set largest $unit {0 -}
  dict set over $unit 0
}

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      lappend registers [$inst getName]
    }
  }
  foreach unit $units {
    if { ![llength [lsearch -all -glob $registers $unit/*]] } {
      continue
    }
    if { [llength $registers] > [lindex [dict get $largest $unit] 0] } {
      dict set largest $unit [list [llength $registers] [$net getName]]
    }
    if { [llength $registers] > $max_sinks } {
      dict incr over $unit
    }
  }
}

set failed 0
foreach unit $units {
  lassign [dict get $largest $unit] count net
  puts [format "%s: largest leaf %d registers (%s), %d leaves over %d" $unit $count $net \
    [dict get $over $unit] $max_sinks]
  if { $count == 0 } {
    puts "$unit: no clock leaf found"
    set failed 1
  }
  if { [dict get $over $unit] } {
    set failed 1
  }
}
if { $failed } {
  puts "clock leaves: FAIL"
  exit 1
}
puts "clock leaves: PASS"
