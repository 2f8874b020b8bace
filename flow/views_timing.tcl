# Timing model of one revision at one corner
source flow/common.tcl

set out_dir $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
set made_by $::env(VIEWS_TARGET)
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
} $corner]

# This corner's views alone. With both corners loaded, write_timing_model gives the fast model
# the slow corner's clock-to-output times, which hides hold misses at the chip.
read_liberty $platform_dir/lib/[lindex $corner_libs 0].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/$master[lindex $corner_libs 1].lib
}
read_db $out_dir/$name.odb

sta::set_path_divider |
read_spef $out_dir/${name}_$corner.spef
sta::set_path_divider /
report_parasitic_annotation

# Functional constraints with the tree built. write_timing_model adds a port's driving cell to
# every arc from it (56 ps on core_clk at the slow corner), and the chip adds its own, so
# set_driving_cell is skipped while the SDC is read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]

# Scan and test ports keep their arcs, so that the chip can time shift mode with the same view
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

write_timing_model -library_name ${name}_$corner -cell_name whydah_ecc $out_dir/${name}_$corner.lib.body
set text [read [set body [open $out_dir/${name}_$corner.lib.body]]]
close $body
file delete $out_dir/${name}_$corner.lib.body

# The model lists the supplies as plain inputs. They become pg_pins, as in the SRAMs' own views,
# so that a chip netlist without supply connections leaves no input of the block open.
regexp {nom_voltage\s*:\s*([\d.]+);} $text -> volts
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set plain "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[\\d.\]+;\n    \\}"
  if { ![regsub $plain $text "\n    pg_pin($supply) {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text] } {
    error "the model has no plain pin $supply"
  }
}
regsub {\n\s*nom_voltage[^\n]*} $text "&\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text

set file [open $out_dir/${name}_$corner.lib w]
puts $file "/* $name timing model at the $corner corner: built by make $made_by, committed by make $made_by-update */"
puts -nonewline $file $text
close $file

# The writer's order of a pin's timing groups is not fixed by the design (scan_en and test_mode,
# with arcs to both clocks, came out in either order), so they are sorted into one order.
puts [exec python3 flow/lib_order.py $out_dir/${name}_$corner.lib]

# Clock insertion delay that the arcs contain
report_clock_latency -clock core_clk
report_clock_latency -clock reg_clk
