// Best capacity per rank and overall, and the result beat of each UE.
module selector #(
  parameter LANES = 2
) (
  input  wire              clk,
  input  wire              rst,

  input  wire [LANES-1:0]    lane_result_valid,
  input  wire [6*LANES-1:0]  lane_result_cand,
  input  wire [21*LANES-1:0] lane_result_value,

  input  wire              sel_ue_valid,
  output wire              sel_ue_ready,
  input  wire [7:0]        sel_ue_index,

  output reg               res_valid,
  input  wire              res_ready,
  output reg  [63:0]       res_data
);

  // INPUT
  // Lanes deliver on different cycles, so the inputs are merged by OR.
  reg [5:0]  merged_cand;
  reg [20:0] merged_value;
  integer    lane;

  always @(*) begin
    merged_cand = 6'd0;
    merged_value = 21'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_result_valid[lane]) begin
        merged_cand = merged_cand | lane_result_cand[6*lane +: 6];
        merged_value = merged_value | lane_result_value[21*lane +: 21];
      end
    end
  end

  reg        in_valid_q;
  reg [5:0]  in_cand_q;
  reg [20:0] in_value_q;

  always @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= |lane_result_valid;
  end

  always @(posedge clk) begin
    in_cand_q <= merged_cand;
    in_value_q <= merged_value;
  end

  // BEST
  // Candidate order is rank, then TPMI, so ties go to the lower candidate index.
  reg        found_q;
  reg [5:0]  best_cand_q;
  reg [20:0] best_value_q;
  reg [20:0] rank1_q;
  reg [20:0] rank2_q;
  reg [20:0] rank3_q;
  reg [20:0] rank4_q;

  wire in_rank1 = in_cand_q < 6'd28;
  wire in_rank2 = ~in_rank1 & (in_cand_q < 6'd50);
  wire in_rank3 = ~in_rank1 & ~in_rank2 & (in_cand_q < 6'd57);
  wire in_rank4 = in_cand_q >= 6'd57;
  wire tie = (in_value_q == best_value_q) & (in_cand_q < best_cand_q);
  wire better = ~found_q | (in_value_q > best_value_q) | tie;
  wire finish = sel_ue_valid & sel_ue_ready;

  always @(posedge clk) begin
    if (rst || finish) begin
      found_q <= 1'b0;
      best_cand_q <= 6'd0;
      best_value_q <= 21'd0;
      rank1_q <= 21'd0;
      rank2_q <= 21'd0;
      rank3_q <= 21'd0;
      rank4_q <= 21'd0;
    end else if (in_valid_q) begin
      found_q <= 1'b1;
      if (better) begin
        best_cand_q <= in_cand_q;
        best_value_q <= in_value_q;
      end
      if (in_rank1 && in_value_q > rank1_q)
        rank1_q <= in_value_q;
      if (in_rank2 && in_value_q > rank2_q)
        rank2_q <= in_value_q;
      if (in_rank3 && in_value_q > rank3_q)
        rank3_q <= in_value_q;
      if (in_rank4 && in_value_q > rank4_q)
        rank4_q <= in_value_q;
    end
  end

  // BEAT
  // Capacities are sums over four groups in units of 2^-12; the beat reports means, half to even.
  function [11:0] chosen_field;
    input [20:0] value;
    reg   [12:0] rounded;
    begin
      rounded = {1'b0, value[20:9]} + {12'd0, value[8] & ((|value[7:0]) | value[9])};
      chosen_field = rounded[12] ? 12'hFFF : rounded[11:0];
    end
  endfunction

  function [8:0] rank_field;
    input [20:0] value;
    reg   [9:0]  rounded;
    begin
      rounded = {1'b0, value[20:12]} + {9'd0, value[11] & ((|value[10:0]) | value[12])};
      rank_field = rounded[9] ? 9'h1FF : rounded[8:0];
    end
  endfunction

  reg [2:0] best_rank;
  reg [5:0] best_base;

  always @(*) begin
    if (best_cand_q < 6'd28) begin
      best_rank = 3'd1;
      best_base = 6'd0;
    end else if (best_cand_q < 6'd50) begin
      best_rank = 3'd2;
      best_base = 6'd28;
    end else if (best_cand_q < 6'd57) begin
      best_rank = 3'd3;
      best_base = 6'd50;
    end else begin
      best_rank = 3'd4;
      best_base = 6'd57;
    end
  end

  wire [5:0]  best_tpmi = best_cand_q - best_base;
  wire [63:0] beat = {
    rank_field(rank4_q),
    rank_field(rank3_q),
    rank_field(rank2_q),
    rank_field(rank1_q),
    found_q ? chosen_field(best_value_q) : 12'd0,
    found_q ? best_tpmi[4:0] : 5'd0,
    found_q ? best_rank : 3'd0,
    sel_ue_index
  };

  // RESULT
  // The result register must be empty before a UE can finish, so a result is never overwritten.
  assign sel_ue_ready = ~res_valid;

  always @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (finish)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (finish)
      res_data <= beat;
  end

endmodule
