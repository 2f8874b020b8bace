# Leaf buffers of long clock nets, one size up
#
# The specification holds clock-pin slew to 150 ps at the typical corner, which the flow does not
# time. In base 1.1 (run 27) a buf_8 leaf of tap_S reached five flops across 980 um, 236 fF at
# nominal extraction, and its far pins came out at 153.9 ps. As buf_16 they read 110 ps. The next
# heaviest leaf nets carry 194 fF and meet the limit, so the bound lies between them.
set clock_slew_limit_ff 235.0
set slow_scene [sta::find_scene slow]
set clock_resized 0
foreach inst [get_cells -hierarchical clkbuf_*] {
  if { [get_property $inst ref_name] ne "sg13g2_buf_8" } {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  set load [expr { [sta::Net_capacitance [sta::find_net [get_full_name $net]] $slow_scene max] * 1e15 }]
  if { $load > $clock_slew_limit_ff } {
    replace_cell $inst sg13g2_buf_16
    puts [format "clock slew: %s drives %.1f fF at slow, now sg13g2_buf_16" [get_full_name $inst] $load]
    incr clock_resized
  }
}
puts "clock slew: $clock_resized leaf buffers resized"
