// Codebook ROM and scheduler that issues the allowed (candidate, group) jobs of a UE to the lanes.
module codebook #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             gram_valid,
  input  wire [89:0]      gram_ctx,
  output reg              gram_release,

  output reg  [LANES-1:0] lane_issue_valid,
  output reg  [5:0]       lane_issue_cand,
  output reg  [1:0]       lane_issue_group,
  output reg  [47:0]      lane_issue_matrix,
  output reg  [1:0]       lane_issue_scale,

  output reg              sel_ue_valid,
  input  wire             sel_ue_ready,
  output reg  [7:0]       sel_ue_index
);

  // The last lane result is in the selector's best registers 30 + LANES cycles after the end of the last
  // round, and the end-of-UE marker is shown 35 cycles after it.
  localparam DRAIN_CYCLES = 6'd34;

  localparam IDLE = 2'd0;
  localparam RUN = 2'd1;
  localparam DRAIN = 2'd2;
  localparam FINISH = 2'd3;

  // ROM
  // {scale code, V}: s = 4 (code + 1), entry (port p, layer l) in bits 3 (4 l + p) + 2 : 3 (4 l + p) as
  // {nonzero, quadrant}, value j^quadrant. TS 38.211, section 6.3.1.5, tables 6.3.1.5-3 and 6.3.1.5-5 to -7.
  function [49:0] rom;
    input [5:0] cand;
    begin
      case (cand)
        6'd0:   rom = {2'd0, 48'h000000000004};  // rank 1 TPMI 0
        6'd1:   rom = {2'd0, 48'h000000000020};  // rank 1 TPMI 1
        6'd2:   rom = {2'd0, 48'h000000000100};  // rank 1 TPMI 2
        6'd3:   rom = {2'd0, 48'h000000000800};  // rank 1 TPMI 3
        6'd4:   rom = {2'd0, 48'h000000000104};  // rank 1 TPMI 4
        6'd5:   rom = {2'd0, 48'h000000000184};  // rank 1 TPMI 5
        6'd6:   rom = {2'd0, 48'h000000000144};  // rank 1 TPMI 6
        6'd7:   rom = {2'd0, 48'h0000000001c4};  // rank 1 TPMI 7
        6'd8:   rom = {2'd0, 48'h000000000820};  // rank 1 TPMI 8
        6'd9:   rom = {2'd0, 48'h000000000c20};  // rank 1 TPMI 9
        6'd10:  rom = {2'd0, 48'h000000000a20};  // rank 1 TPMI 10
        6'd11:  rom = {2'd0, 48'h000000000e20};  // rank 1 TPMI 11
        6'd12:  rom = {2'd0, 48'h000000000924};  // rank 1 TPMI 12
        6'd13:  rom = {2'd0, 48'h000000000b64};  // rank 1 TPMI 13
        6'd14:  rom = {2'd0, 48'h000000000da4};  // rank 1 TPMI 14
        6'd15:  rom = {2'd0, 48'h000000000fe4};  // rank 1 TPMI 15
        6'd16:  rom = {2'd0, 48'h000000000b2c};  // rank 1 TPMI 16
        6'd17:  rom = {2'd0, 48'h000000000d6c};  // rank 1 TPMI 17
        6'd18:  rom = {2'd0, 48'h000000000fac};  // rank 1 TPMI 18
        6'd19:  rom = {2'd0, 48'h0000000009ec};  // rank 1 TPMI 19
        6'd20:  rom = {2'd0, 48'h000000000d34};  // rank 1 TPMI 20
        6'd21:  rom = {2'd0, 48'h000000000f74};  // rank 1 TPMI 21
        6'd22:  rom = {2'd0, 48'h0000000009b4};  // rank 1 TPMI 22
        6'd23:  rom = {2'd0, 48'h000000000bf4};  // rank 1 TPMI 23
        6'd24:  rom = {2'd0, 48'h000000000f3c};  // rank 1 TPMI 24
        6'd25:  rom = {2'd0, 48'h00000000097c};  // rank 1 TPMI 25
        6'd26:  rom = {2'd0, 48'h000000000bbc};  // rank 1 TPMI 26
        6'd27:  rom = {2'd0, 48'h000000000dfc};  // rank 1 TPMI 27
        6'd28:  rom = {2'd0, 48'h000000020004};  // rank 2 TPMI 0
        6'd29:  rom = {2'd0, 48'h000000100004};  // rank 2 TPMI 1
        6'd30:  rom = {2'd0, 48'h000000800004};  // rank 2 TPMI 2
        6'd31:  rom = {2'd0, 48'h000000100020};  // rank 2 TPMI 3
        6'd32:  rom = {2'd0, 48'h000000800020};  // rank 2 TPMI 4
        6'd33:  rom = {2'd0, 48'h000000800100};  // rank 2 TPMI 5
        6'd34:  rom = {2'd0, 48'h000000e20104};  // rank 2 TPMI 6
        6'd35:  rom = {2'd0, 48'h000000a20104};  // rank 2 TPMI 7
        6'd36:  rom = {2'd0, 48'h0000008201c4};  // rank 2 TPMI 8
        6'd37:  rom = {2'd0, 48'h000000c201c4};  // rank 2 TPMI 9
        6'd38:  rom = {2'd0, 48'h000000e20184};  // rank 2 TPMI 10
        6'd39:  rom = {2'd0, 48'h000000a20184};  // rank 2 TPMI 11
        6'd40:  rom = {2'd0, 48'h000000820144};  // rank 2 TPMI 12
        6'd41:  rom = {2'd0, 48'h000000c20144};  // rank 2 TPMI 13
        6'd42:  rom = {2'd1, 48'h000000da4924};  // rank 2 TPMI 14
        6'd43:  rom = {2'd1, 48'h000000fe4b64};  // rank 2 TPMI 15
        6'd44:  rom = {2'd1, 48'h000000facb2c};  // rank 2 TPMI 16
        6'd45:  rom = {2'd1, 48'h0000009ecd6c};  // rank 2 TPMI 17
        6'd46:  rom = {2'd1, 48'h0000009b4d34};  // rank 2 TPMI 18
        6'd47:  rom = {2'd1, 48'h000000bf4f74};  // rank 2 TPMI 19
        6'd48:  rom = {2'd1, 48'h000000bbcf3c};  // rank 2 TPMI 20
        6'd49:  rom = {2'd1, 48'h000000dfc97c};  // rank 2 TPMI 21
        6'd50:  rom = {2'd0, 48'h000100020004};  // rank 3 TPMI 0
        6'd51:  rom = {2'd0, 48'h000800020104};  // rank 3 TPMI 1
        6'd52:  rom = {2'd0, 48'h000800020184};  // rank 3 TPMI 2
        6'd53:  rom = {2'd2, 48'h000da4d34924};  // rank 3 TPMI 3
        6'd54:  rom = {2'd2, 48'h000fe4f74b64};  // rank 3 TPMI 4
        6'd55:  rom = {2'd2, 48'h0009b4924d34};  // rank 3 TPMI 5
        6'd56:  rom = {2'd2, 48'h000bf4b64f74};  // rank 3 TPMI 6
        6'd57:  rom = {2'd0, 48'h800100020004};  // rank 4 TPMI 0
        6'd58:  rom = {2'd1, 48'hc20820184104};  // rank 4 TPMI 1
        6'd59:  rom = {2'd1, 48'he20a201c4144};  // rank 4 TPMI 2
        6'd60:  rom = {2'd3, 48'h9b4da4d34924};  // rank 4 TPMI 3
        default: rom = {2'd3, 48'hbf4fe4f74b64};  // rank 4 TPMI 4
      endcase
    end
  endfunction

  // SCHEDULE
  // A round is four groups of 8 cycles. Lane i takes its next candidate at phase i of group 0 and is issued
  // that candidate at phase i of each group, so lanes are one cycle apart and results never collide.
  reg [1:0]         state;
  reg [2:0]         phase;
  reg [1:0]         group;
  reg [61:0]        remaining;
  reg [6*LANES-1:0] lane_cand_q;
  reg [LANES-1:0]   lane_loaded_q;
  reg [5:0]         drain_count;

  // A slot past the last lane issues nothing, and its index is folded to lane 0 so that the held
  // candidate and flag are read inside their arrays whatever LANES is.
  wire             lane_slot = (state == RUN) & ({29'd0, phase} < LANES);
  wire [1:0]       slot_lane = lane_slot ? phase[1:0] : 2'd0;
  wire             pick = lane_slot & (group == 2'd0);

  // Lane 0 is the full lane and takes the candidates of rank 3 and 4 (c = 50 to 61) first. The pair lanes
  // take only ranks 1 and 2, and one with none left gets no candidate in the round.
  wire        full_first = (slot_lane == 2'd0) & (|remaining[61:50]);
  wire [61:0] eligible = full_first ? {remaining[61:50], 50'd0} : {12'd0, remaining[49:0]};
  wire [61:0] lowest = eligible & (~eligible + 62'd1);
  wire        picked_valid = |eligible;
  reg  [5:0]  next_cand;
  integer     c;

  always @(*) begin
    next_cand = 6'd0;
    for (c = 0; c < 62; c = c + 1) begin
      if (lowest[c])
        next_cand = c[5:0];
    end
  end

  reg  [5:0]       held_cand;
  reg              held_valid;
  wire [5:0]       issue_cand = pick ? next_cand : held_cand;
  wire             issue_now = lane_slot & (pick ? picked_valid : held_valid);
  wire [49:0]      issue_rom = rom(issue_cand);
  wire             round_end = (state == RUN) & (phase == 3'd7) & (group == 2'd3);

  // Each lane's slot is selected by a compare, so every part-select has a constant index. A shifted
  // part-select was read differently by two simulators once the RTL had been through logic optimisation.
  integer slot_read;
  integer slot_flag;
  integer slot_write;

  always @(*) begin
    held_cand = 6'd0;
    held_valid = 1'b0;
    for (slot_read = 0; slot_read < LANES; slot_read = slot_read + 1) begin
      if (slot_lane == slot_read) begin
        held_cand = lane_cand_q[6*slot_read +: 6];
        held_valid = lane_loaded_q[slot_read];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 3'd0;
      group <= 2'd0;
      remaining <= 62'd0;
      lane_loaded_q <= {LANES{1'b0}};
      drain_count <= 6'd0;
      gram_release <= 1'b0;
      sel_ue_valid <= 1'b0;
    end else begin
      gram_release <= 1'b0;
      case (state)
        IDLE: begin
          phase <= 3'd0;
          group <= 2'd0;
          if (gram_valid) begin
            remaining <= gram_ctx[89:28];
            if (gram_ctx[89:28] == 62'd0) begin
              gram_release <= 1'b1;
              sel_ue_valid <= 1'b1;
              state <= FINISH;
            end else begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          phase <= phase + 3'd1;
          if (phase == 3'd7)
            group <= group + 2'd1;
          if (pick) begin
            remaining <= remaining & ~lowest;
            for (slot_flag = 0; slot_flag < LANES; slot_flag = slot_flag + 1) begin
              if (slot_lane == slot_flag)
                lane_loaded_q[slot_flag] <= picked_valid;
            end
          end
          if (round_end && remaining == 62'd0) begin
            gram_release <= 1'b1;
            drain_count <= DRAIN_CYCLES;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 6'd1;
          if (drain_count == 6'd1) begin
            sel_ue_valid <= 1'b1;
            state <= FINISH;
          end
        end
        default: begin
          if (sel_ue_ready) begin
            sel_ue_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE && gram_valid)
      sel_ue_index <= gram_ctx[7:0];
    for (slot_write = 0; slot_write < LANES; slot_write = slot_write + 1) begin
      if (pick && slot_lane == slot_write)
        lane_cand_q[6*slot_write +: 6] <= next_cand;
    end
  end

  // ISSUE
  integer lane;

  always @(posedge clk) begin
    if (rst) begin
      lane_issue_valid <= {LANES{1'b0}};
    end else begin
      for (lane = 0; lane < LANES; lane = lane + 1)
        lane_issue_valid[lane] <= issue_now & ({30'd0, slot_lane} == lane);
    end
  end

  always @(posedge clk) begin
    if (issue_now) begin
      lane_issue_cand <= issue_cand;
      lane_issue_group <= group;
      lane_issue_matrix <= issue_rom[47:0];
      lane_issue_scale <= issue_rom[49:48];
    end
  end

endmodule
