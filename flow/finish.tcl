# Fill, supply connections and the final views
source flow/pnr_setup.tcl

read_db $build_dir/5_4_eco.odb

# Plain fill only: decap cells break Metal1 spacing at sign-off
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
