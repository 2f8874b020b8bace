# Clock tree: a placed trunk from the north pin to taps in each band, the tree builder below the taps
source flow/pnr_setup.tcl

set placed_db [expr { [info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/5_spares.odb" }]
read_db $placed_db
read_timing_views
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc macro_boxes {patterns} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        break
      }
    }
  }
  return $boxes
}

proc lowest {boxes index} {
  return [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box $index }]]
}

proc highest {boxes index} {
  return [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box $index }]]
}

# Free x intervals of one macro row, core edges included
proc channels {boxes x_low x_high} {
  set found {}
  set reach $x_low
  foreach span [lsort -real -index 0 [lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]] {
    lassign $span left right
    if { $left - $reach > 8 } {
      lappend found [list $reach $left]
    }
    set reach [expr { max($reach, $right) }]
  }
  if { $x_high - $reach > 8 } {
    lappend found [list $reach $x_high]
  }
  return $found
}

# The point of the nearest channel closest to x, 10 um inside its edges
proc nearest_channel {found x} {
  set best {}
  foreach channel $found {
    lassign $channel low high
    set point [expr { min(max($x, $low + 10), $high - 10) }]
    if { $best eq "" || abs($point - $x) < abs($best - $x) } {
      set best $point
    }
  }
  return $best
}

# Core, bands and macro rows
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set data_boxes [macro_boxes {u_data*}]
set south_boxes [macro_boxes {u_rowbuf* u_rel* u_csyn_lo*}]
set south_middle [expr { ([lowest $south_boxes 1] + [highest $south_boxes 3]) / 2.0 }]
set row3_boxes {}
set row4_boxes {}
foreach box $south_boxes {
  if { [lindex $box 1] > $south_middle } {
    lappend row3_boxes $box
  } else {
    lappend row4_boxes $box
  }
}

set bands [dict create \
  N [list [highest $data_boxes 3] $core_y1] \
  M [list [highest $south_boxes 3] [lowest $data_boxes 1]] \
  S [list $core_y0 [lowest $south_boxes 1]]]
dict for {band span} $bands {
  puts [format "band %s: y %.1f to %.1f um" $band {*}$span]
}

proc band_of {y} {
  set best ""
  dict for {band span} $::bands {
    lassign $span low high
    set distance [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $band
      set best_distance $distance
    }
  }
  return $best
}

proc band_middle {band} {
  lassign [dict get $::bands $band] low high
  return [expr { ($low + $high) / 2.0 }]
}

# The north pair's gaps line up, so each carries one descent from band N to band M
set north_channels [lrange [channels $data_boxes $core_x0 $core_x1] 1 end-1]
set row3_channels [channels $row3_boxes $core_x0 $core_x1]
set row4_channels [channels $row4_boxes $core_x0 $core_x1]
set descents {}
foreach channel $north_channels {
  set north_x [expr { ([lindex $channel 0] + [lindex $channel 1]) / 2.0 }]
  set row3_x [nearest_channel $row3_channels $north_x]
  set row4_x [nearest_channel $row4_channels $row3_x]
  lappend descents [list $north_x $row3_x $row4_x]
  puts [format "descent: x %.1f through rows 1 and 2, %.1f through row 3, %.1f through row 4" \
    $north_x $row3_x $row4_x]
}

# Sinks of the core clock, behind any input buffer at the port
proc driven_net {net} {
  while { 1 } {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if { [llength $loads] != 1 } {
      return $net
    }
    set cell [get_cells -of_objects $loads]
    if { ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
}

proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [um $x] [um $y]]
}

set clock_net [driven_net [get_nets [[[$block findBTerm core_clk] getNet] getName]]]
set clock_net_name [get_full_name $clock_net]
set tight_modules {u_col_decoder* u_csr_bridge*}
set sinks [dict create]
set macro_pins [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction==input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  lassign [location $pin] x y
  if { [$master isBlock] } {
    dict lappend macro_pins [$inst getName] $pin
    continue
  }
  set kind [expr { [$master getName] eq "sg13g2_slgcp_1" ? "gate" : "register" }]
  foreach pattern $tight_modules {
    if { [string match $pattern [$inst getName]] } {
      append kind _tight
    }
  }
  dict lappend sinks [list [band_of $y] $kind] [list $x $y $pin]
}
dict for {key members} $sinks {
  puts "sinks [join $key { }]: [llength $members]"
}

# Buffers placed by this script, and the nets that carry the non-default rule
set trunk_cells {}
set trunk_nets {}
set tap_nets [dict create]
set band_loads [dict create]

proc add_buffer {pins x y prefix cell} {
  global clock_net_name trunk_cells
  set net_option [expr { [llength $pins] > 1 ? [list -net $clock_net_name] : {} }]
  set inst [insert_buffer {*}$net_option -load_pins $pins -buffer_cell $cell \
    -location [list [format %.2f $x] [format %.2f $y]] -buffer_name $prefix -net_name ${prefix}_clock]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend trunk_cells $db_inst
  set output [[$db_inst findITerm X] getNet]
  $output setSigType CLOCK
  return [list [get_pins [get_full_name $inst]/A] [$output getName]]
}

# Taps: equal shares of each band's registers, so the trees below have equal depth. Clock gates
# hang straight on taps of their own, since their registers already sit a gate and a tree deeper.
# A gate tap serves at most eight gates within 150 um of each other: shared by gates across the
# die, one tap drove u_data2's read clock gate over 880 um of wire, which routed 0.25 ns late.
proc tap_groups {members share} {
  set members [lsort -real -index 0 $members]
  set count [expr { int(ceil([llength $members] / double($share))) }]
  set share [expr { int(ceil([llength $members] / double($count))) }]
  set groups {}
  for {set first 0} {$first < [llength $members]} {incr first $share} {
    lappend groups [lrange $members $first [expr { $first + $share - 1 }]]
  }
  return $groups
}

proc gate_groups {members} {
  set groups {}
  foreach member [lsort -real -index 0 $members] {
    lassign $member x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set xs [concat [lmap other $group { lindex $other 0 }] $x]
      set ys [concat [lmap other $group { lindex $other 1 }] $y]
      if { [llength $group] < 8 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= 150
           && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 150 } {
        lset groups $index [linsert $group end $member]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $member]
    }
  }
  return $groups
}

dict for {key members} $sinks {
  lassign $key band kind
  if { [string match gate* $kind] } {
    set groups [gate_groups $members]
  } else {
    set groups [tap_groups $members 250]
  }
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group] }]
    lassign [add_buffer [lmap member $group { lindex $member 2 }] $x $y tap_$band sg13g2_buf_16] input net
    dict set tap_nets $net [list $band $kind $input]
    dict lappend band_loads $band [list $x $y $input]
  }
}

# SRAM clock pins hang on short branches at the macro edge, ahead of the register leaves
set sram_branches [dict create]
dict for {macro pins} $macro_pins {
  lassign [location [lindex $pins 0]] x y
  set band [band_of $y]
  set y [expr { $y < [band_middle $band] ? $y + 6 : $y - 6 }]
  lassign [add_buffer $pins $x $y sram_$band sg13g2_buf_8] input net
  dict set sram_branches $macro [list $input $net]
  dict lappend band_loads $band [list $x $y $input]
}

# Drive a group of loads from one point, at most eight loads a buffer
proc drive {loads x y prefix} {
  global trunk_nets
  while { [llength $loads] > 8 } {
    set loads [lsort -real -index 0 $loads]
    set count [expr { int(ceil([llength $loads] / 8.0)) }]
    set share [expr { int(ceil([llength $loads] / double($count))) }]
    set grouped {}
    for {set first 0} {$first < [llength $loads]} {incr first $share} {
      set group [lrange $loads $first [expr { $first + $share - 1 }]]
      set group_x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] }]
      set group_y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      lassign [add_buffer [lmap load $group { lindex $load 2 }] $group_x $group_y $prefix sg13g2_buf_16] input net
      lappend trunk_nets $net
      lappend grouped [list $group_x $group_y $input]
    }
    set loads $grouped
  }
  lassign [add_buffer [lmap load $loads { lindex $load 2 }] $x $y $prefix sg13g2_buf_16] input net
  lappend trunk_nets $net
  return [list $x $y $input]
}

# Loads of bands M and S go to the nearest descent
proc side_loads {band} {
  global descents
  set sides [lrepeat [llength $descents] {}]
  foreach load [dict get $::band_loads $band] {
    set best 0
    for {set side 1} {$side < [llength $descents]} {incr side} {
      if { abs([lindex $load 0] - [lindex $descents $side 0]) < abs([lindex $load 0] - [lindex $descents $best 0]) } {
        set best $side
      }
    }
    lset sides $best [linsert [lindex $sides $best] end $load]
  }
  return $sides
}

# Trunk, from band S up to the root, each stage a buffer at a band edge
lassign [dict get $bands S] band_s_low band_s_high
lassign [dict get $bands M] band_m_low band_m_high
lassign [dict get $bands N] band_n_low band_n_high
set south_sides [side_loads S]
set middle_sides [side_loads M]
set root_loads {}
foreach descent $descents south $south_sides middle $middle_sides {
  lassign $descent north_x row3_x row4_x
  set loads $middle
  if { [llength $south] } {
    set entry [drive $south $row4_x [expr { $band_s_high - 15 }] trunk_s]
    lappend loads [drive [list $entry] $row3_x [expr { $band_m_low + 15 }] trunk_ms]
  }
  set entry [drive $loads $north_x [expr { $band_m_high - 15 }] trunk_m]
  lappend root_loads [drive [list $entry] $north_x [expr { $band_n_low + 15 }] trunk_nm]
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set root_y [expr { $band_n_high - 10 }]
lappend root_loads {*}[dict get $band_loads N]
drive $root_loads $root_x $root_y trunk_root
puts "trunk: [llength $trunk_cells] buffers, [dict size $tap_nets] taps, [dict size $sram_branches] SRAM branches"

create_ndr -name clock_trunk -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Leaves: six sinks at most in col_decoder and the register file, so each ECO flop finds room.
# A gate with no more sinks than that drives them through a buffer of its own, since the gate
# comes in one size: hung straight on it, six registers saw 229 ps of clock slew at the typical
# corner.
set gated_nets {0 {} 1 {}}
set gate_buffers 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  $net setSigType CLOCK
  set tight 0
  foreach pattern $tight_modules {
    if { [string match $pattern [$gate getName]] } {
      set tight 1
    }
  }
  set count [expr { [llength [$net getITerms]] - 1 }]
  if { $count > ($tight ? 6 : 8) } {
    dict lappend gated_nets $tight [$net getName]
  } elseif { $count >= 3 } {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    set points [lmap pin $loads { location $pin }]
    set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    set buffer [insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [format %.2f $x] [format %.2f $y]] -buffer_name gate_leaf -net_name gate_leaf_clock]
    set db_buffer [sta::sta_to_db_inst $buffer]
    [[$db_buffer findITerm X] getNet] setSigType CLOCK
    lappend trunk_cells $db_buffer
    incr gate_buffers
  }
}
puts "clock gates given a leaf buffer: $gate_buffers"

# The wire unit is given so that the second call runs: derived again, it breaks the characterization
# (CTS-0065). No clock net repair: it buffers every clock net, the trunk and nets of the second call
# too, and the tree builder then skips a net that holds such a buffer (CTS-0105).
set tree_options {-sink_clustering_enable -sink_clustering_max_diameter 60
  -wire_unit 20 -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  -root_buf sg13g2_buf_8 -apply_ndr none -dont_use_dummy_load}
set tight_nets [dict get $gated_nets 1]
set loose_nets [dict get $gated_nets 0]
dict for {net tap} $tap_nets {
  switch -glob [lindex $tap 1] {
    gate* { }
    *_tight { lappend tight_nets $net }
    default { lappend loose_nets $net }
  }
}
lappend loose_nets [get_full_name [driven_net [get_nets [[[$block findBTerm reg_clk] getNet] getName]]]]
# The net list goes over as one string of names: Tcl's list braces around escaped names would stay in them
if { [llength $tight_nets] } {
  clock_tree_synthesis -clk_nets [join $tight_nets] -sink_clustering_size 6 {*}$tree_options
}
clock_tree_synthesis -clk_nets [join $loose_nets] -sink_clustering_size 8 {*}$tree_options

# The tree builder still hangs seven registers on some branch buffers of the tight nets. Such a
# leaf's buffer is copied on the same input, and the copy takes the eastern half of its registers.
set split_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      lappend registers [list [lindex [location [get_pins [$inst getName]/CLK]] 0] $iterm]
    }
  }
  if { [llength $registers] <= 6 || $driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
    continue
  }
  set tight 0
  foreach pattern $tight_modules {
    if { [llength [lsearch -all -glob [lmap entry $registers { [[lindex $entry 1] getInst] getName }] $pattern]] } {
      set tight 1
    }
  }
  set input [[$driver findITerm A] getNet]
  if { !$tight || [llength [$input getITerms]] > 8 } {
    continue
  }
  set moved [lrange [lsort -real -index 0 $registers] [expr { [llength $registers] / 2 }] end]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  set xs {}
  set ys {}
  foreach entry $moved {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $copy setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $copy setPlacementStatus PLACED
  lappend trunk_cells $copy
  incr split_leaves
}
puts "clock leaves split: $split_leaves"

# The tree builder places each leaf buffer at a branch point of its own topology, which on a
# gated tree can lie far from the registers it drives: in run 16 four registers of Forney's read
# clock hung on 700 um of wire from their buffer and saw 214 ps of clock slew at the typical
# corner. A leaf buffer more than 60 um from the centroid of its registers moves to it, so the
# long wire runs between buffers and each register sees a short one. Balancing below follows.
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      lappend registers $inst
    }
  }
  if { $driver eq "" || [llength $registers] == 0 || ![string match clkbuf_* [$driver getName]]
       || [$driver getPlacementStatus] ne "PLACED" } {
    continue
  }
  set sx 0
  set sy 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set cx [expr { $sx / [llength $registers] }]
  set cy [expr { $sy / [llength $registers] }]
  lassign [$driver getLocation] dx dy
  if { abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu 60] } {
    $driver setLocation $cx $cy
    incr moved_leaves
  }
}
puts "clock leaf buffers moved to their registers: $moved_leaves"

# Registers below a net, through tree buffers and clock gates
proc leaf_pins {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property $cell ref_name] eq "sg13g2_slgcp_1" } {
      lappend found {*}[leaf_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Delay ahead of a load pin, in the fewest cells: delay gates for the bulk, a buffer for the rest.
# The steps are each cell's delay at the slow corner into a tap or gate. Returns the delay added.
proc pad {load delay} {
  set steps {sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.13}
  set added 0.0
  foreach {cell step} $steps {
    set fill [expr { $cell eq "sg13g2_buf_2" ? 0.75 : 1.0 }]
    while { $delay - $added >= $step * $fill } {
      lassign [location $load] x y
      set buffer [insert_buffer -load_pins $load -buffer_cell $cell \
        -location [list $x [expr { $y + 4 }]] -buffer_name clock_pad -net_name clock_pad_net]
      lappend ::trunk_cells [sta::sta_to_db_inst $buffer]
      set load [get_pins -of_objects $buffer -filter "direction==input"]
      set added [expr { $added + $step }]
    }
  }
  return $added
}

# Balance points: each register tap, and each clock gate, whose tree below depends on its own
# registers. The gates of one tap share the delay that all of them need, ahead of the tap.
set points [dict create]
set gate_taps [dict create]
dict for {net tap} $tap_nets {
  if { [string match gate* [lindex $tap 1]] } {
    foreach gate [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
      set gated [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $gate] -filter "direction==output"]]
      dict set points [get_full_name $gate] [list $gate [leaf_pins $gated]]
      dict lappend gate_taps $net [get_full_name $gate]
    }
  } else {
    dict set points $net [list [lindex $tap 2] [leaf_pins [get_nets $net]]]
  }
}

# Early points get delay in front, so that every point's midrange meets the latest of the first
# round. The target stays fixed: chasing each round's latest, which a pad had overshot, raised it
# by 0.27 ns over five rounds. Only the finest pad may overshoot, by a quarter of its step.
set target ""
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set middles [dict create]
  dict for {name point} $points {
    set times [lmap pin [lindex $point 1] { arrival $pin }]
    dict set middles $name [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  }
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  if { $target eq "" } {
    set target $latest
  }
  set spread [expr { $latest - [tcl::mathfunc::min {*}[dict values $middles]] }]
  set needs [dict map {name middle} $middles { expr { $target - $middle - 0.03 } }]
  set cells [llength $trunk_cells]
  dict for {net names} $gate_taps {
    set shared [pad [lindex [dict get $tap_nets $net] 2] [tcl::mathfunc::min {*}[lmap name $names { dict get $needs $name }]]]
    foreach name $names {
      dict set needs $name [expr { [dict get $needs $name] - $shared }]
    }
  }
  dict for {name need} $needs {
    pad [lindex [dict get $points $name] 0] $need
  }
  set cells [expr { [llength $trunk_cells] - $cells }]
  puts [format "balance round %d: %d points, target %.3f ns, latest midrange %.3f ns, spread %.3f ns, %d pad cells" \
    $round [dict size $points] $target $latest $spread $cells]
  if { $cells == 0 } {
    break
  }
}

# Each SRAM clock leads its own read-data registers by about 0.3 ns, and stands no more than
# 0.4 ns ahead of the latest register, which keeps the SRAM clock pins inside the 0.6 ns skew
# window with room for the routed wires. Without that floor the south syndrome banks led the
# row decoder's registers by 0.62 ns.
set read_registers [dict create]
foreach cell [get_cells -quiet -hierarchical *rdata*] {
  regexp {^[A-Za-z0-9_]+} [get_full_name $cell] wrapper
  dict lappend read_registers $wrapper {*}[get_pins -of_objects $cell -filter "is_clock"]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set padded 0
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set time [arrival $pin]
    if { $time ne "" && $time < 1e6 && $time > $latest } {
      set latest $time
    }
  }
  dict for {macro branch} $sram_branches {
    lassign $branch input net
    regexp {^[A-Za-z0-9_]+} $macro wrapper
    if { ![dict exists $read_registers $wrapper] } {
      continue
    }
    set registers [dict get $read_registers $wrapper]
    set register_time [expr { [tcl::mathop::+ {*}[lmap pin $registers { arrival $pin }]] / [llength $registers] }]
    set macro_pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction==input"] 0]
    set lead [expr { $register_time - [arrival $macro_pin] }]
    set window_lead [expr { $latest - [arrival $macro_pin] }]
    puts [format "%s clock leads its read registers by %.3f ns, the latest register by %.3f ns" \
      $wrapper $lead $window_lead]
    if { [pad $input [expr { max($lead - 0.3, $window_lead - 0.4) }]] > 0 } {
      incr padded
    }
  }
  if { $padded == 0 } {
    break
  }
}

# Trunk stays where it was designed
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Timing with the built tree: port budgets now count from the mean arrival
read_built_constraints
estimate_parasitics -placement
report_slack "cts before repair"
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "cts"
report_design_area

save_stage 4_cts
