# Timing of the metal-only ECO 1 on its extracted parasitics, both modes
source flow/pnr_setup.tcl
set_thread_count [expr { [info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4 }]

read_db $::env(TIMING_DB)
read_timing_views
read_built_constraints
read_spef -corner slow $::env(TIMING_SPEF)_slow.spef
read_spef -corner fast $::env(TIMING_SPEF)_fast.spef

# Sign-off's limits: Liberty's 2.5 ns slew in place of the flow's 0.8 ns
set_max_transition 2.5 [current_design]
report_slack "func"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Worst paths through the spare cells that the patch took
set patch_pins [get_pins -of_objects [get_cells spare_*] -filter "direction==output"]
report_checks -path_delay max -through $patch_pins -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -through $patch_pins -group_path_count 3 -digits 3

# Shift mode over the functional constraints, as the post-route stage reads it
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
report_slack "shift"
report_checks -path_delay min -group_path_count 3 -digits 3
