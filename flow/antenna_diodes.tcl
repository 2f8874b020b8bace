# Antenna diodes in free sites beside the violating gates
#
# repair_antennas places its diodes against the gate and legalizes them, which shifts routed
# neighbours: after the first pass of run 24 its 88 diodes left 2,984 routing violations and two
# rounds of over an hour each. Here each diode takes the nearest free sites of the gate's row or the
# rows next to it, and no other cell moves. On run 24's routed base such a round took 17 minutes
# and cleared 8 of 15 nets. Rerouting the diodes' nets from an incremental global route left clock
# trunks open (DRT-0206), so the nets keep their wires and the router joins the diodes to them.

proc violating_antenna_pins {report} {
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

# Occupied spans of every row, keyed by the row's bottom edge
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getBBox] dy]
  set base [[[lindex $rows 0] getBBox] yMin]
  set ::row_spans [dict create]
  foreach row $rows {
    set bottom [[$row getBBox] yMin]
    set base [expr { min($base, $bottom) }]
    dict set ::row_spans $bottom {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set first [expr { ([$box yMin] - $base) / $row_height }]
    set last [expr { ([$box yMax] - $base - 1) / $row_height }]
    for {set index $first} {$index <= $last} {incr index} {
      set bottom [expr { $base + $index * $row_height }]
      if { [dict exists $::row_spans $bottom] } {
        dict lappend ::row_spans $bottom [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Left edge of the free place nearest to x in the row, or an empty string
proc free_place {row x width reach} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set low [expr { max($origin, $x - $reach) }]
  set high [expr { min([$box xMax], $x + $reach) }]
  set taken {}
  foreach span [dict get $::row_spans [$box yMin]] {
    if { [lindex $span 1] > $low && [lindex $span 0] < $high } {
      lappend taken $span
    }
  }
  lappend taken [list $high $high]

  set best ""
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    set first [expr { $origin + (($start - $origin + $site - 1) / $site) * $site }]
    set last [expr { $origin + (($from - $width - $origin) / $site) * $site }]
    if { $from - $width >= $origin && $last >= $first } {
      set place [expr { $origin + (($x - $width / 2 - $origin) / $site) * $site }]
      set place [expr { min(max($place, $first), $last) }]
      if { $best eq "" || abs($place - $x) < abs($best - $x) } {
        set best $place
      }
    }
    set start [expr { max($start, $to) }]
  }
  return $best
}

proc place_antenna_diodes {pins reach_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set reach [expr { int($reach_um * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  row_occupancy
  set placed 0
  set missed {}
  dict for {pin_name net_name} $pins {
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    if { $iterm eq "NULL" || $net eq "NULL" } {
      error "antenna diodes: no pin $pin_name on net $net_name"
    }
    set gate [[$iterm getInst] getBBox]
    set x [expr { ([$gate xMin] + [$gate xMax]) / 2 }]
    set y [$gate yMin]

    # The gate's row and the two rows on each side
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set distance [expr { abs([$row_box yMin] - $y) }]
      if { $distance > 2 * [$row_box dy] || [$row_box xMax] < $x - $reach || [$row_box xMin] > $x + $reach } {
        continue
      }
      set place [free_place $row $x $width $reach]
      if { $place eq "" } {
        continue
      }
      set cost [expr { abs($place + $width / 2 - $x) + $distance }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $place [$row_box yMin] [$row getOrient]]
      }
    }
    if { $best eq "" } {
      lappend missed $pin_name
      continue
    }
    lassign $best cost diode_x diode_y orient
    # Numbers go on from the diodes of earlier sessions, whose names are taken
    while { [$block findInst ANTENNA_FREE_[incr ::antenna_diode_count]] ne "NULL" } {}
    set diode [odb::dbInst_create $block $master ANTENNA_FREE_$::antenna_diode_count]
    $diode setOrient $orient
    $diode setLocation $diode_x $diode_y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    dict lappend ::row_spans $diode_y [list $diode_x [expr { $diode_x + $width }]]
    incr placed
  }
  global_connect
  puts "antenna diodes: $placed placed in free sites, [llength $missed] without a free site within $reach_um um"
  return $missed
}

# One round on a routed block: a diode for every violating gate
proc antenna_round {report reach_um} {
  set pins [violating_antenna_pins $report]
  if { [dict size $pins] == 0 } {
    return 0
  }
  set block [ord::get_db_block]
  set held {}
  foreach net_name [lsort -unique [dict values $pins]] {
    set net [$block findNet $net_name]
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  place_antenna_diodes $pins $reach_um
  foreach net $held {
    $net setDoNotTouch 1
  }
  return [dict size $pins]
}
