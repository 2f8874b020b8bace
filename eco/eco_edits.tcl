# Netlist edits of the ECO scripts: cells and nets by name, reconnection, scan, dead logic, placement
set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_old_nets {}
set eco_max_fanout 8

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set bterm [$::eco_block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "eco: no port $name"
  }
  return [$bterm getNet]
}

proc eco_new_net {name} {
  if { [$::eco_block findNet $name] ne "NULL" } {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::eco_block $name]
}

# eco_cell NAME MASTER PIN NET ...
proc eco_cell {name master_name args} {
  if { [$::eco_block findInst $name] ne "NULL" } {
    error "eco: instance $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_reconnect {name pin net} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::eco_old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# A new register takes the clock leaf, reset and scan enable of the register beside it
proc eco_join_leaf {name partner} {
  set inst [eco_inst $name]
  foreach pin {CLK RESET_B SCE} {
    [$inst findITerm $pin] connect [eco_pin_net $partner $pin]
  }
}

proc eco_scan_pass {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan input that a register's output reaches through buffers and delay cells
proc eco_scan_successor {net} {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
        lappend found $iterm
      } elseif { $pin eq "B" && [string match u_scan_out_gate_* [$inst getName]] } {
        lappend found $iterm
      } elseif { $pin eq "A" && [eco_scan_pass $inst] } {
        set output [$inst findITerm X]
        if { [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    error "eco: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The register joins the chain right behind another: its scan input from that one's output, and
# the scan input that followed from its own output
proc eco_stitch {name after} {
  set inst [eco_inst $name]
  set from [eco_pin_net $after Q]
  set next [eco_scan_successor $from]
  set next_net [$next getNet]
  if { $next_net ne $from } {
    lappend ::eco_old_nets [$next_net getName]
  }
  $next disconnect
  $next connect [eco_pin_net $name Q]
  [$inst findITerm SCD] connect $from
}

proc eco_sweepable {inst} {
  set master [[$inst getMaster] getName]
  return [expr { [$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "CORE"
                 && ![regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap)} $master] }]
}

# Logic that no longer drives anything, from the nets that the edits left
proc eco_sweep {} {
  set removed 0
  set freed {}
  set queue $::eco_old_nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue name]
    set net [$::eco_block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set diodes {}
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lappend drivers $inst
      } elseif { [string match sg13g2_antenna* [[$inst getMaster] getName]] } {
        lappend diodes $inst
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      if { ![eco_sweepable $inst] } {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) would be left without loads"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend queue [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach diode $diodes {
      if { [regexp {^ANTENNA_(\d+)$} [$diode getName] -> number] } {
        lappend freed $number
      }
      odb::dbInst_destroy $diode
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "eco: $removed cells swept"
  eco_close_diode_names $freed
}

# The router's antenna repair names a new diode ANTENNA_n from the first n that is free, and then
# counts on, so a gap among the names makes it create a name that exists, and it crashed there
# (SIGSEGV in RepairAntennas::setDiodeLoc). The last diodes take the names of the removed ones.
proc eco_close_diode_names {freed} {
  set last {}
  foreach inst [$::eco_block getInsts] {
    if { [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number] } {
      lappend last $number
    }
  }
  set last [lsort -integer -decreasing $last]
  set renamed 0
  foreach number [lsort -integer $freed] {
    if { [llength $last] == 0 || [lindex $last 0] < $number } {
      break
    }
    set last [lassign $last highest]
    [$::eco_block findInst ANTENNA_$highest] rename ANTENNA_$number
    incr renamed
  }
  puts "eco: $renamed antenna diodes renamed into the gaps of [llength $freed] removed ones"
}

# Location of a new cell: the mean of the drivers of its inputs and the loads of its outputs
# that are placed. Cells are taken in the order made, registers and the logic next to the
# changed inputs first. The rounds repeat until chains of new cells settle between their placed
# ends: after two rounds, ECO 1 on run 16 left a gate 200 um from its only load.
proc eco_place {} {
  foreach round {1 2 3 4 5 6 7 8 9 10} {
    foreach inst $::eco_new_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst || [$other isOutputSignal] == $output
               || ![$neighbour isPlaced] || [string match sg13g2_antenna* [[$neighbour getMaster] getName]] } {
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if { [llength $xs] == 0 } {
        if { $round == 10 } {
          error "eco: [$inst getName] has no placed neighbour"
        }
        continue
      }
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $::eco_new_cells] cells placed beside their neighbours"
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads in groups of at most max, halved along the wider side of their box
proc eco_groups {loads max} {
  if { [llength $loads] <= $max } {
    return [list $loads]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $keyed]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 2 }]
  set second [lmap item [lrange $sorted $half end] { lindex $item 2 }]
  return [concat [eco_groups $first $max] [eco_groups $second $max]]
}

# Nets that the edits left over the fan-out limit of the kit (8, antenna diodes aside) get a buffer
# for each group of nearby loads. The clock leaves are left as they are, since the tree is frozen.
proc eco_split_fanout {tag} {
  set nets {}
  foreach inst $::eco_new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] 1
      }
    }
  }
  set buffers 0
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  foreach name [dict keys $nets] {
    set net [$::eco_block findNet $name]
    while { [llength [eco_loads $net]] > $::eco_max_fanout } {
      foreach group [eco_groups [eco_loads $net] $::eco_max_fanout] {
        incr buffers
        set buffer [odb::dbInst_create $::eco_block $master ${tag}_fanout$buffers]
        set output [odb::dbNet_create $::eco_block ${tag}_fanout${buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set xs {}
        set ys {}
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
          [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
        $buffer setPlacementStatus PLACED
      }
    }
  }
  puts "eco: $buffers buffers on nets over $::eco_max_fanout loads"
}
