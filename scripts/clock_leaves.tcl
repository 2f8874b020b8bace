# Registers on each clock leaf of the register file and col_decoder, against the ECO allowance
set max_sinks [expr { [info exists ::env(MAX_LEAF_SINKS)] ? $::env(MAX_LEAF_SINKS) : 6 }]
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# A leaf that carries a spare flop is held to the same allowance, whichever unit it clocks
set units {u_csr_bridge u_csr_bridge/* u_col_decoder u_col_decoder/* spare spare_*}
set largest [dict create]
set over [dict create]
foreach {unit pattern} $units {
  dict set largest $unit {0 -}
  dict set over $unit 0
}

foreach net [$block getNets] {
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
  foreach {unit pattern} $units {
    if { ![llength [lsearch -all -glob $registers $pattern]] } {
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

# Registers on no clock net. An unused spare flop has its clock pin on a tie cell; any other
# register there fails.
set spare_count 0
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
    continue
  }
  set tied 0
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { $tied && [string match spare_* [$inst getName]] } {
    incr spare_count
  } else {
    lappend unclocked [$inst getName]
  }
}

set failed 0
foreach {unit pattern} $units {
  lassign [dict get $largest $unit] count net
  puts [format "%s: largest leaf %d registers (%s), %d leaves over %d" $unit $count $net \
    [dict get $over $unit] $max_sinks]
  if { $count == 0 && $unit ne "spare" } {
    puts "$unit: no clock leaf found"
    set failed 1
  }
  if { [dict get $over $unit] } {
    set failed 1
  }
}
puts "spare flops with a tied clock pin: $spare_count"
if { [llength $unclocked] } {
  puts "[llength $unclocked] registers on no clock net, among them [join [lrange [lsort $unclocked] 0 4] {, }]"
  set failed 1
}
if { $failed } {
  puts "clock leaves: FAIL"
  exit 1
}
puts "clock leaves: PASS"
