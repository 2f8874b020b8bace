// Read-channel front end: the rc inputs are registered first, then each symbol is checked against
// the symbol and row counters of the set in progress, so that only sets of exactly 32 rows of 240
// symbols are passed on. A marker error drops the set in progress at once. A set marker, even one
// that drops a set, starts a new set on the lowest free data pair, where the pair of a set that it
// drops counts as free. After any other error the input is ignored until the next set marker.
module rc_frontend (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rc_valid,
  input  logic [7:0] rc_hard,
  input  logic [7:0] rc_second,
  input  logic [3:0] rc_reliability,
  input  logic       rc_row_start,
  input  logic       rc_set_start,

  input  logic [2:0] pair_free,

  output logic       sym_valid,
  output logic [7:0] sym_hard,
  output logic [7:0] sym_second,
  output logic [3:0] sym_rel,
  output logic [7:0] sym_index,
  output logic       sym_restart,
  output logic [4:0] sym_row,
  output logic [1:0] sym_pair,

  output logic       set_start,
  output logic       set_drop,
  output logic [1:0] drop_pair,
  output logic       drop_full,
  output logic       set_active
);

  localparam logic [7:0] LAST_INDEX = 8'd239;
  localparam logic [4:0] LAST_ROW = 5'd31;

  // Input registers
  logic       valid_q;
  logic [7:0] hard_q;
  logic [7:0] second_q;
  logic [3:0] rel_q;
  logic       row_marker_q;
  logic       set_marker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      hard_q <= '0;
      second_q <= '0;
      rel_q <= '0;
      row_marker_q <= 1'b0;
      set_marker_q <= 1'b0;
    end else begin
      valid_q <= rc_valid;
      hard_q <= rc_hard;
      second_q <= rc_second;
      rel_q <= rc_reliability;
      row_marker_q <= rc_row_start;
      set_marker_q <= rc_set_start;
    end
  end

  // Set in progress
  logic       in_set_q;
  logic [7:0] index_q;
  logic [4:0] row_q;
  logic [1:0] pair_q;

  // A set marker always drops the set in progress, so that set's pair is free for the new set.
  // set_bank may still show the pair as filling, or as free when it was taken in the cycle before.
  logic [2:0] free_for_new;
  logic [1:0] new_pair;

  always_comb begin
    free_for_new = pair_free;
    if (in_set_q) begin
      free_for_new[pair_q] = 1'b1;
    end
    if (free_for_new[0]) begin
      new_pair = 2'd0;
    end else if (free_for_new[1]) begin
      new_pair = 2'd1;
    end else begin
      new_pair = 2'd2;
    end
  end

  // Marker checks
  logic set_marker;
  logic row_due;
  logic marker_error;
  logic start_new;
  logic refuse_full;
  logic accept;

  assign set_marker = valid_q & set_marker_q;
  assign row_due = (index_q == 8'd0);
  assign marker_error = valid_q & in_set_q & (set_marker_q | (row_marker_q != row_due));
  assign start_new = set_marker & (|free_for_new);
  assign refuse_full = set_marker & ~(|free_for_new);
  assign accept = valid_q & in_set_q & ~marker_error;

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_set_q <= 1'b0;
      index_q <= '0;
      row_q <= '0;
      pair_q <= '0;
    end else begin
      if (start_new) begin
        in_set_q <= 1'b1;
        index_q <= 8'd1;
        row_q <= '0;
        pair_q <= new_pair;
      end else if (marker_error) begin
        in_set_q <= 1'b0;
      end else if (accept) begin
        if (index_q == LAST_INDEX) begin
          index_q <= '0;
          row_q <= row_q + 5'd1;
          if (row_q == LAST_ROW) begin
            in_set_q <= 1'b0;
          end
        end else begin
          index_q <= index_q + 8'd1;
        end
      end
    end
  end

  // Accepted symbols and set events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_hard <= '0;
      sym_second <= '0;
      sym_rel <= '0;
      sym_index <= '0;
      sym_restart <= 1'b0;
      set_start <= 1'b0;
      set_drop <= 1'b0;
      drop_pair <= '0;
      drop_full <= 1'b0;
    end else begin
      sym_valid <= start_new | accept;
      sym_hard <= hard_q;
      sym_second <= second_q;
      sym_rel <= rel_q;
      sym_index <= start_new ? 8'd0 : index_q;
      sym_restart <= start_new | (accept & row_due);
      set_start <= start_new;
      set_drop <= marker_error;
      drop_pair <= pair_q;
      drop_full <= refuse_full;
    end
  end

  // The row counter changes only after index 239, so it still names the row of a restart symbol
  assign sym_row = row_q;
  assign sym_pair = pair_q;
  assign set_active = in_set_q;

endmodule
