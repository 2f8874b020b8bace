module whydah_ecc (core_clk,
    reg_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input reg_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire \u_rc_frontend/symbol_q[0] ;
 wire \u_rc_frontend/symbol_q[1] ;
 wire \u_row_decoder/pattern_q[0] ;
 wire \u_row_decoder/pattern_q[1] ;
 wire \u_set_bank/pair_state[0] ;
 wire \u_set_bank/pair_state[1] ;
 wire \u_col_decoder/slot_q[0] ;
 wire \u_col_decoder/slot_q[1] ;
 wire \u_col_decoder/u_erasure/count_q[0] ;
 wire \u_col_decoder/u_erasure/count_q[1] ;
 wire \u_axis_out/beat_q[0] ;
 wire \u_axis_out/beat_q[1] ;
 wire \u_row_drain/drain_col[0] ;
 wire \u_row_drain/drain_col[1] ;
 wire \u_csr_bridge/req_addr_q[0] ;
 wire \u_csr_bridge/req_addr_q[1] ;
 wire data_low;
 wire rst_high;
 wire spare_grid00_low_0;
 wire spare_grid00_high_0;

 sg13g2_sdfrbpq_1 \u_rc_frontend/symbol_q[0]$_DFF_PN0_  (.Q(\u_rc_frontend/symbol_q[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[0]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_rc_frontend/symbol_q[1]$_DFF_PN0_  (.Q(\u_rc_frontend/symbol_q[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_rc_frontend/symbol_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_0 (.A(scan_en),
    .B(\u_rc_frontend/symbol_q[1] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_row_decoder/pattern_q[0]$_DFF_PN0_  (.Q(\u_row_decoder/pattern_q[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[1]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_row_decoder/pattern_q[1]$_DFF_PN0_  (.Q(\u_row_decoder/pattern_q[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_row_decoder/pattern_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_1 (.A(scan_en),
    .B(\u_row_decoder/pattern_q[1] ),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_set_bank/pair_state[0]$_DFF_PN0_  (.Q(\u_set_bank/pair_state[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[2]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_set_bank/pair_state[1]$_DFF_PN0_  (.Q(\u_set_bank/pair_state[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_set_bank/pair_state[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_2 (.A(scan_en),
    .B(\u_set_bank/pair_state[1] ),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \u_col_decoder/slot_q[0]$_DFF_PN0_  (.Q(\u_col_decoder/slot_q[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[3]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_col_decoder/slot_q[1]$_DFF_PN0_  (.Q(\u_col_decoder/slot_q[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_col_decoder/slot_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_3 (.A(scan_en),
    .B(\u_col_decoder/slot_q[1] ),
    .X(scan_out[3]));
 sg13g2_sdfrbpq_1 \u_col_decoder/u_erasure/count_q[0]$_DFF_PN0_  (.Q(\u_col_decoder/u_erasure/count_q[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[4]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_col_decoder/u_erasure/count_q[1]$_DFF_PN0_  (.Q(\u_col_decoder/u_erasure/count_q[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_col_decoder/u_erasure/count_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_4 (.A(scan_en),
    .B(\u_col_decoder/u_erasure/count_q[1] ),
    .X(scan_out[4]));
 sg13g2_sdfrbpq_1 \u_axis_out/beat_q[0]$_DFF_PN0_  (.Q(\u_axis_out/beat_q[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[5]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_axis_out/beat_q[1]$_DFF_PN0_  (.Q(\u_axis_out/beat_q[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_axis_out/beat_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_5 (.A(scan_en),
    .B(\u_axis_out/beat_q[1] ),
    .X(scan_out[5]));
 sg13g2_sdfrbpq_1 \u_row_drain/drain_col[0]$_DFF_PN0_  (.Q(\u_row_drain/drain_col[0] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[6]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_row_drain/drain_col[1]$_DFF_PN0_  (.Q(\u_row_drain/drain_col[1] ),
    .CLK(core_clk),
    .RESET_B(rst_high),
    .SCD(\u_row_drain/drain_col[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_6 (.A(scan_en),
    .B(\u_row_drain/drain_col[1] ),
    .X(scan_out[6]));
 sg13g2_sdfrbpq_1 \u_csr_bridge/req_addr_q[0]$_DFF_PN0_  (.Q(\u_csr_bridge/req_addr_q[0] ),
    .CLK(reg_clk),
    .RESET_B(rst_high),
    .SCD(scan_in[7]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_csr_bridge/req_addr_q[1]$_DFF_PN0_  (.Q(\u_csr_bridge/req_addr_q[1] ),
    .CLK(reg_clk),
    .RESET_B(rst_high),
    .SCD(\u_csr_bridge/req_addr_q[0] ),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_and2_1 u_scan_out_gate_7 (.A(scan_en),
    .B(\u_csr_bridge/req_addr_q[1] ),
    .X(scan_out[7]));
 sg13g2_tielo data_tie (.L_LO(data_low));
 sg13g2_tiehi rst_tie (.L_HI(rst_high));
 sg13g2_tielo spare_grid00_tielo_0 (.L_LO(spare_grid00_low_0));
 sg13g2_tiehi spare_grid00_tiehi_0 (.L_HI(spare_grid00_high_0));
 sg13g2_sdfrbpq_1 spare_grid00_sdfrbpq_1_0 (.CLK(spare_grid00_low_0),
    .RESET_B(spare_grid00_high_0),
    .SCD(spare_grid00_low_0),
    .D(spare_grid00_low_0),
    .SCE(spare_grid00_low_0));
 sg13g2_nand2_1 spare_grid00_nand2_1_0 (.A(spare_grid00_low_0),
    .B(spare_grid00_low_0));
 sg13g2_antennanp spare_grid00_antennanp_0 ();
endmodule
