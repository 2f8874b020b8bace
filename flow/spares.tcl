# Spare cells for metal-only ECOs, placed in free sites of the detailed placement
source flow/common.tcl
if { [info exists ::env(RESULTS_DIR)] } {
  set build_dir $::env(RESULTS_DIR)
}

# Cells of one cluster
set spare_mix {
  sg13g2_nand2_1        4
  sg13g2_nor2_1         4
  sg13g2_a21oi_1        2
  sg13g2_o21ai_1        2
  sg13g2_inv_1          2
  sg13g2_xor2_1         1
  sg13g2_mux2_1         2
  sg13g2_buf_4          2
  sg13g2_dlygate4sd3_1  2
  sg13g2_sdfrbpq_1      1
  sg13g2_antennanp      4
}

# Added to the two clusters beside the erasure choice, half each: twice ECO 1's gate-level patch
# (eco/eco1_patch.txt: 69 cells, or 70 in the restricted mapping with a22oi for or4), for that change
# and one of like size, and buffers for phase_two_q, whose load the patch raises to about 36 pins
set patch_mix {
  sg13g2_mux2_1   32
  sg13g2_nor4_1   32
  sg13g2_or4_1    15
  sg13g2_a22oi_1  15
  sg13g2_nor2b_1   2
  sg13g2_inv_1     2
  sg13g2_nand2b_1  1
  sg13g2_buf_4     2
}
set cluster_extra [dict create erasure $patch_mix erasure2 $patch_mix]

load_stage 5_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell as placed, to show at the end that none has moved
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set cell_area_before [std_cell_area]

# Free sites: each row less the cells, macros and placement blockages on it
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_ys [lsort -integer -unique [lmap row $rows { lindex [$row getOrigin] 1 }]]

set taken [dict create]
set large_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend large_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend large_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $large_boxes {
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if { $y < $y1 && $y + $row_height > $y0 } {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

set row_info [dict create]
set free [dict create]
set index 0
foreach row $rows {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr { $row_x + [$row getSiteCount] * $site_width }]
  set spans [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
  set pieces {}
  set reach $row_x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    set left [expr { min($left, $row_end) }]
    if { $left > $reach } {
      lappend pieces [list $reach $left]
    }
    set reach [expr { max($reach, $right) }]
  }
  if { $row_end > $reach } {
    lappend pieces [list $reach $row_end]
  }
  set sited {}
  foreach piece $pieces {
    lassign $piece left right
    set left [expr { $row_x + int(ceil(($left - $row_x) / double($site_width))) * $site_width }]
    set right [expr { $row_x + int(floor(($right - $row_x) / double($site_width))) * $site_width }]
    if { $right > $left } {
      lappend sited [list $left $right]
    }
  }
  dict set row_info $index [list $row_y [$row getOrient] $row_x]
  dict set free $index $sited
  incr index
}

# Free sites in bins of 40 um
set bin_size [ord::microns_to_dbu 40]
set free_sites [dict create]
dict for {index pieces} $free {
  set bin_y [expr { ([lindex [dict get $row_info $index] 0] + $row_height / 2) / $bin_size }]
  foreach piece $pieces {
    lassign $piece left right
    for {set bin_x [expr { $left / $bin_size }]} {$bin_x * $bin_size < $right} {incr bin_x} {
      set overlap [expr { min($right, ($bin_x + 1) * $bin_size) - max($left, $bin_x * $bin_size) }]
      dict incr free_sites "$bin_x $bin_y" [expr { $overlap / $site_width }]
    }
  }
}

# Keep-outs: the channels beside the data macros, which carry the bank muxes' buses between bands
# N and M, widened at both ends to cover the bank muxes at their mouths
set channel_margin [ord::microns_to_dbu 100]
set data_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_data* [$inst getName]] } {
    set box [$inst getBBox]
    lappend data_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set data_low [tcl::mathfunc::min {*}[lmap box $data_boxes { lindex $box 1 }]]
set data_high [tcl::mathfunc::max {*}[lmap box $data_boxes { lindex $box 3 }]]
set channels {}
set reach [$core xMin]
foreach box [lsort -integer -index 0 $data_boxes] {
  lassign $box left - right
  if { $left > $reach } {
    lappend channels [list $reach $data_low $left $data_high]
  }
  set reach [expr { max($reach, $right) }]
}
if { [$core xMax] > $reach } {
  lappend channels [list $reach $data_low [$core xMax] $data_high]
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  puts [format "spares: channel x %.1f to %.1f um, y %.1f to %.1f um, kept %.0f um clear" \
    [um $x0] [um $x1] [um $y0] [um $y1] [um $channel_margin]]
}

# Keep-outs: the paths with the least slack on the placement estimate, and set_bank's read selects
# into axis_out. Those are the worst path once routed (+0.017 ns in run 24) but not among the worst here.
set critical_slack 0.5
set critical_margin [ord::microns_to_dbu 30]
estimate_parasitics -placement
set path_counts {}
set critical_lines {}
# A search frees the paths of the one before, so each is read before the next
foreach search [list [list -slack_max $critical_slack] \
                  [list -from [get_cells u_set_bank/out_select_q*] -to [get_cells u_axis_out/*]]] {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$search]
  lappend path_counts [llength $paths]
  foreach path $paths {
    set last ""
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if { $pin eq "NULL" } {
        continue
      }
      lassign [$pin getAvgXY] found x y
      if { !$found } {
        continue
      }
      if { $last eq "" } {
        lappend critical_lines [list $x $y $x $y]
      } elseif { [list $x $y] ne $last } {
        lappend critical_lines [list {*}$last $x $y]
      }
      set last [list $x $y]
    }
  }
}
set critical_lines [lsort -unique $critical_lines]
puts [format "spares: %d endpoints below %.2f ns and %d select paths, %d lines between pins, kept %.0f um clear" \
  [lindex $path_counts 0] $critical_slack [lindex $path_counts 1] [llength $critical_lines] [um $critical_margin]]

# Distance from a point to the nearest critical line and to the nearest channel
proc clearances {x y lines} {
  set line_distance 1e12
  foreach line $lines {
    lassign $line x0 y0 x1 y1
    set dx [expr { double($x1 - $x0) }]
    set dy [expr { double($y1 - $y0) }]
    set length [expr { $dx * $dx + $dy * $dy }]
    set t [expr { $length > 0 ? max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length)) : 0.0 }]
    set line_distance [expr { min($line_distance, hypot($x - $x0 - $t * $dx, $y - $y0 - $t * $dy)) }]
  }
  set box_distance 1e12
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    set outside_x [expr { max(0, max($x0 - $x, $x - $x1)) }]
    set outside_y [expr { max(0, max($y0 - $y, $y - $y1)) }]
    set box_distance [expr { min($box_distance, hypot($outside_x, $outside_y)) }]
  }
  return [list $line_distance $box_distance]
}

proc clear {x y reach lines} {
  lassign [clearances $x $y $lines] line_distance box_distance
  return [expr { $line_distance >= $::critical_margin + $reach && $box_distance >= $::channel_margin + $reach }]
}

# Critical lines that pass within a distance of a point
proc lines_near {x y distance} {
  set near {}
  foreach line $::critical_lines {
    lassign $line x0 y0 x1 y1
    if { min($x0, $x1) - $distance <= $x && $x <= max($x0, $x1) + $distance
         && min($y0, $y1) - $distance <= $y && $y <= max($y0, $y1) + $distance } {
      lappend near $line
    }
  }
  return $near
}

# One spare cell in the free site nearest to a point, clear of the keep-outs, fixed there
proc place_spare {master name x y lines} {
  global free row_info row_height block
  set width [$master getWidth]
  set best ""
  foreach window {60 120 240 400} {
    set reach [ord::microns_to_dbu $window]
    dict for {index pieces} $free {
      lassign [dict get $row_info $index] row_y orient row_x
      set centre_y [expr { $row_y + $row_height / 2 }]
      if { abs($centre_y - $y) > $reach } {
        continue
      }
      foreach piece $pieces {
        lassign $piece left right
        if { $right - $left < $width || $right < $x - $reach || $left > $x + $reach } {
          continue
        }
        set spot [expr { $row_x + round(($x - $width / 2.0 - $row_x) / $::site_width) * $::site_width }]
        set spot [expr { min(max($spot, $left), $right - $width) }]
        set distance [expr { abs($spot + $width / 2.0 - $x) + abs($centre_y - $y) }]
        if { ($best eq "" || $distance < [lindex $best 0])
             && [clear [expr { $spot + $width / 2.0 }] $centre_y 0 $lines] } {
          set best [list $distance $index $piece $spot]
        }
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    error "spares: no free site for $name within 400 um of ([um $x], [um $y]) um"
  }
  lassign $best distance index piece spot
  lassign [dict get $row_info $index] row_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  # FIRM is DEF's FIXED: the placers leave the cell, and odb refuses to move it (ODB-0359)
  $inst setPlacementStatus FIRM

  set pieces [dict get $free $index]
  set position [lsearch -exact $pieces $piece]
  lassign $piece left right
  set split {}
  if { $spot > $left } {
    lappend split [list $left $spot]
  }
  if { $right > $spot + $width } {
    lappend split [list [expr { $spot + $width }] $right]
  }
  dict set free $index [lreplace $pieces $position $position {*}$split]
  return $inst
}

# Bins with free sites for two clusters, so that a cluster stays compact
set cluster_sites 0
dict for {name count} $spare_mix {
  incr cluster_sites [expr { $count * [[$db findMaster $name] getWidth] / $site_width }]
}
set usable {}
dict for {bin sites} $free_sites {
  if { $sites >= 2 * $cluster_sites } {
    lappend usable $bin
  }
}

proc bin_centre {bin} {
  lassign $bin bin_x bin_y
  return [list [expr { ($bin_x + 0.5) * $::bin_size }] [expr { ($bin_y + 0.5) * $::bin_size }]]
}

# A cluster keeps this distance from every other, and its centre keeps the keep-outs' margins
# plus half a bin, so that its cells find clear sites around it
set cluster_spacing [ord::microns_to_dbu 150]
set anchors [dict create]
proc spaced {x y} {
  dict for {name anchor} $::anchors {
    lassign $anchor other_x other_y
    if { hypot($x - $other_x, $y - $other_y) < $::cluster_spacing } {
      return 0
    }
  }
  return 1
}

# Clusters beside the logic that ECOs change, each in the bin of its unit with the most cells
# around it: the erasure choice's row pointer and reliability registers, where ECO 1's patch reads
# and drives, go first, so that col_decoder's own cluster lands apart from them.
set spare_targets {
  erasure   u_col_decoder/u_erasure/pointer_q*  *
  erasure2  u_col_decoder/u_erasure/rel_*_q*     *
  decoder  u_col_decoder/*            *
  csr      u_csr_bridge/*             sg13g2_sdfrbpq_*
}
foreach {cluster pattern masters} $spare_targets {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [string match $masters [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      dict incr counts "[expr { $x / $bin_size }] [expr { $y / $bin_size }]"
    }
  }
  set scores {}
  foreach bin $usable {
    lassign $bin bin_x bin_y
    set score 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr { $bin_x + $dx }] [expr { $bin_y + $dy }]"
        if { [dict exists $counts $key] } {
          incr score [dict get $counts $key]
        }
      }
    }
    if { $score > 0 } {
      lappend scores [list $score $bin]
    }
  }
  set found 0
  foreach entry [lsort -integer -decreasing -index 0 $scores] {
    lassign [bin_centre [lindex $entry 1]] x y
    if { [spaced $x $y] && [clear $x $y [expr { $bin_size / 2 }] $critical_lines] } {
      dict set anchors $cluster [list $x $y]
      puts [format "spares: cluster %s beside %s, %d of its cells in the 120 um square around it" \
        $cluster $pattern [lindex $entry 0]]
      set found 1
      break
    }
  }
  if { !$found } {
    error "spares: no clear bin beside $pattern"
  }
}

# Clusters on a grid over the rest of the core, each in the clear bin nearest its grid point
set grid_columns 4
set grid_rows 3
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
    set point_x [expr { [$core xMin] + ($grid_column + 0.5) * [$core dx] / $grid_columns }]
    set point_y [expr { [$core yMin] + ($grid_row + 0.5) * [$core dy] / $grid_rows }]
    set nearest [lsort -real -index 0 [lmap bin $usable {
      lassign [bin_centre $bin] x y
      list [expr { hypot($x - $point_x, $y - $point_y) }] $x $y
    }]]
    set cluster grid$grid_row$grid_column
    foreach entry $nearest {
      lassign $entry distance x y
      if { [spaced $x $y] && [clear $x $y [expr { $bin_size / 2 }] $critical_lines] } {
        dict set anchors $cluster [list $x $y]
        puts [format "spares: cluster %s %.0f um from its grid point (%.1f, %.1f) um" \
          $cluster [um $distance] [um $point_x] [um $point_y]]
        break
      }
    }
    if { ![dict exists $anchors $cluster] } {
      error "spares: no clear bin for grid point ([um $point_x], [um $point_y]) um"
    }
  }
}

# Cells of each cluster, the largest first, then tie cells beside the inputs they feed, then the
# diodes. An ECO that takes a spare clears its dont_touch first.
set tie_fanout 8
set cluster_cells [dict create]
set spare_nets {}
dict for {cluster anchor} $anchors {
  lassign $anchor x y
  set lines [lines_near $x $y [expr { [ord::microns_to_dbu 300] + $critical_margin }]]
  set logic {}
  set diodes {}
  set mix $spare_mix
  if { [dict exists $cluster_extra $cluster] } {
    dict for {name count} [dict get $cluster_extra $cluster] {
      dict incr mix $name $count
    }
  }
  foreach {name count} $mix {
    for {set number 0} {$number < $count} {incr number} {
      set master [$db findMaster $name]
      if { $master eq "NULL" } {
        error "spares: $name is not in the cell library"
      }
      set entry [list [$master getWidth] $master "spare_${cluster}_[regsub {^sg13g2_} $name {}]_$number"]
      if { [$master getType] eq "CORE_ANTENNACELL" } {
        lappend diodes $entry
      } else {
        lappend logic $entry
      }
    }
  }
  set insts {}
  foreach entry [lsort -integer -decreasing -index 0 $logic] {
    lassign $entry width master name
    lappend insts [place_spare $master $name $x $y $lines]
  }

  # Inputs by tie value: the flop's reset held inactive, every other input low
  set low_pins {}
  set high_pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { [[$iterm getMTerm] getName] eq "RESET_B" } {
        lappend high_pins [list $pin_y $pin_x $iterm]
      } else {
        lappend low_pins [list $pin_y $pin_x $iterm]
      }
    }
  }
  foreach {value tie pins} [list low sg13g2_tielo $low_pins high sg13g2_tiehi $high_pins] {
    set pins [lsort -integer -index 1 $pins]
    set pins [lsort -integer -index 0 $pins]
    set number 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set group [lrange $pins $first [expr { $first + $tie_fanout - 1 }]]
      set group_x [expr { [tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group] }]
      set group_y [expr { [tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group] }]
      set tie_inst [place_spare [$db findMaster $tie] "spare_${cluster}_[regsub {^sg13g2_} $tie {}]_$number" \
        $group_x $group_y $lines]
      set net [odb::dbNet_create $block "spare_${cluster}_${value}_$number"]
      foreach iterm [$tie_inst getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      foreach pin $group {
        [lindex $pin 2] connect $net
      }
      lappend insts $tie_inst
      lappend spare_nets $net
      incr number
    }
  }

  foreach entry $diodes {
    lassign $entry width master name
    lappend insts [place_spare $master $name $x $y $lines]
  }
  dict set cluster_cells $cluster $insts
}

# Supplies of the new cells, then dont_touch on every spare and its tie nets, so that repair,
# resizing and buffer removal pass them by
global_connect
dict for {cluster insts} $cluster_cells {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# No cell of the detailed placement may have moved, changed or gone
set moved 0
set changed 0
set removed 0
dict for {name before} $placed_before {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
  } elseif { [lindex $before 3] ne [[$inst getMaster] getName] } {
    incr changed
  } elseif { [lrange $before 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
puts "spares: $moved cells moved, $changed resized, $removed removed"
if { $moved + $changed + $removed > 0 } {
  error "spares: the stage changed the detailed placement"
}
check_placement -verbose

# Clusters, their cells and area
puts "spares: each cluster holds [join [lmap {name count} $spare_mix { string cat $count " " $name }] {, }], and its ties"
set spare_count 0
set spare_area 0.0
dict for {cluster insts} $cluster_cells {
  set counts [dict create]
  set area 0.0
  set xs {}
  set ys {}
  set nearest_line 1e12
  set nearest_channel 1e12
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lassign [clearances [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
      $critical_lines] line_distance box_distance
    set nearest_line [expr { min($nearest_line, $line_distance) }]
    set nearest_channel [expr { min($nearest_channel, $box_distance) }]
  }
  set ties [expr { [dict get $counts sg13g2_tielo] + [dict get $counts sg13g2_tiehi] }]
  puts [format "spares: cluster %-8s at (%.1f, %.1f) um, x %.1f to %.1f, y %.1f to %.1f um: %d cells (%d ties), %.1f um2" \
    $cluster {*}[lmap value [dict get $anchors $cluster] { um $value }] \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
    [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] [llength $insts] $ties $area]
  puts [format "spares: cluster %-8s %.0f um from the critical paths, %.0f um from the channels" \
    $cluster [um $nearest_line] [um $nearest_channel]]
  incr spare_count [llength $insts]
  set spare_area [expr { $spare_area + $area }]
}
set cell_area [std_cell_area]
puts [format "spares: %d clusters, %d cells, %.1f um2" [dict size $cluster_cells] $spare_count $spare_area]
puts [format "spares: utilization %.3f%% before, %.3f%% after" \
  [expr { 100 * ($cell_area_before + $macro_area) / $core_area }] [expr { 100 * ($cell_area + $macro_area) / $core_area }]]

save_stage 5_spares
