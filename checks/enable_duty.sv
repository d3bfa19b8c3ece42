// Enable duty of the register groups that load only under an enable and have no clock gate, bound into the
// RTL for a bench run (make gate-candidates). Each counter counts the clock edges of the whole run at which its
// group loads; a clock gate would also open in reset, as clock_gate does. The RTL is not changed.
module enable_duty #(parameter string NAME = "") (input wire clk, input wire rst, input wire en);
  longint edges = 0;
  longint loads = 0;
  always @(posedge clk) begin
    edges++;
    if (en | rst) loads++;
  end
  final $display("DUTY %s %0d %0d", NAME, loads, edges);
endmodule

// INTAKE
bind intake enable_duty #("u_intake skid0") duty_skid0 (.clk(clk), .rst(rst),
  .en(skid_pop | (skid_push & (skid_count == 2'd0))));
bind intake enable_duty #("u_intake skid1") duty_skid1 (.clk(clk), .rst(rst),
  .en((skid_pop & skid_push & (skid_count == 2'd2)) | (skid_push & ~skid_pop & (skid_count != 2'd0))));
bind intake enable_duty #("u_intake ctx0") duty_ctx0 (.clk(clk), .rst(rst), .en(write_beat & head_first & ~fill_bank));
bind intake enable_duty #("u_intake ctx1") duty_ctx1 (.clk(clk), .rst(rst), .en(write_beat & head_first & fill_bank));
bind intake enable_duty #("u_intake drop_count") duty_drop (.clk(clk), .rst(rst),
  .en(clear[0] | (frame_drop & (drop_count != 16'hFFFF))));
bind intake enable_duty #("u_intake ue_count") duty_ue (.clk(clk), .rst(rst), .en(clear[1] | frame_good));

// PREDICTOR
bind predictor enable_duty #("u_predictor ue") duty_ue (.clk(clk), .rst(rst), .en(take));
bind predictor enable_duty #("u_predictor tap") duty_tap (.clk(clk), .rst(rst), .en(cap_valid));
bind predictor enable_duty #("u_predictor fifo") duty_fifo (.clk(clk), .rst(rst), .en(acc_valid));
bind predictor enable_duty #("u_predictor fifo0") duty_fifo0 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd0)));
bind predictor enable_duty #("u_predictor fifo1") duty_fifo1 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd1)));
bind predictor enable_duty #("u_predictor fifo2") duty_fifo2 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd2)));
bind predictor enable_duty #("u_predictor fifo3") duty_fifo3 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd3)));
bind predictor enable_duty #("u_predictor fifo4") duty_fifo4 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd4)));
bind predictor enable_duty #("u_predictor fifo5") duty_fifo5 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd5)));
bind predictor enable_duty #("u_predictor fifo6") duty_fifo6 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd6)));
bind predictor enable_duty #("u_predictor fifo7") duty_fifo7 (.clk(clk), .rst(rst), .en(acc_valid & (fifo_wr == 3'd7)));

// GRAM
bind gram_rows enable_duty #("u_gram.u_rows acc") duty_acc (.clk(clk), .rst(rst), .en(prod_valid));
bind gram_rows enable_duty #("u_gram.u_rows row") duty_row (.clk(clk), .rst(rst), .en(row_load));
bind gram_rows enable_duty #("u_gram.u_rows part0") duty_part0 (.clk(clk), .rst(rst), .en(in_valid & (index[1:0] == 2'd0)));
bind gram_rows enable_duty #("u_gram.u_rows part1") duty_part1 (.clk(clk), .rst(rst), .en(in_valid & (index[1:0] == 2'd1)));
bind gram_rows enable_duty #("u_gram.u_rows part2") duty_part2 (.clk(clk), .rst(rst), .en(in_valid & (index[1:0] == 2'd2)));
bind gram_scale enable_duty #("u_gram.u_scale scale") duty_scale (.clk(clk), .rst(rst), .en(load));
bind gram_scale enable_duty #("u_gram.u_scale snapshot_busy") duty_snapshot (.clk(clk), .rst(rst),
  .en(load | (remaining != 5'd0)));
bind gram_recip enable_duty #("u_gram.u_recip recip") duty_recip (.clk(clk), .rst(rst), .en((state == DIVIDE) & (steps == 5'd1)));
bind gram_recip enable_duty #("u_gram.u_recip quotient") duty_quotient (.clk(clk), .rst(rst), .en(state == DIVIDE));
bind gram_recip enable_duty #("u_gram.u_recip remainder") duty_remainder (.clk(clk), .rst(rst),
  .en((state == IDLE) | (state == DIVIDE)));
bind gram_recip enable_duty #("u_gram.u_recip divisor") duty_divisor (.clk(clk), .rst(rst),
  .en((state == IDLE) | (state == SUM) | ((state == NORMALISE) & ~divisor[20])));
bind gram_recip enable_duty #("u_gram.u_recip noise") duty_noise (.clk(clk), .rst(rst), .en(state == IDLE));

// CODEBOOK, SELECTOR, RESULT
bind codebook enable_duty #("u_codebook lane_issue") duty_issue (.clk(clk), .rst(rst), .en(issue_now));
bind codebook enable_duty #("u_codebook remaining") duty_remaining (.clk(clk), .rst(rst),
  .en(((state == IDLE) & gram_valid) | pick));
bind selector enable_duty #("u_selector res_data") duty_res (.clk(clk), .rst(rst), .en(finish));
bind selector enable_duty #("u_selector best") duty_best (.clk(clk), .rst(rst), .en(finish | in_valid_q));
bind result_out enable_duty #("u_result_out entry0") duty_entry0 (.clk(clk), .rst(rst), .en(push & ~write_ptr));
bind result_out enable_duty #("u_result_out entry1") duty_entry1 (.clk(clk), .rst(rst), .en(push & write_ptr));
bind result_out enable_duty #("u_result_out tdata") duty_tdata (.clk(clk), .rst(rst), .en(pop));
bind result_out enable_duty #("u_result_out result_count") duty_count (.clk(clk), .rst(rst), .en(clear | result_sent));

// RLS ENGINE
bind rls_engine enable_duty #("u_rls_engine rls_out") duty_out (.clk(clk), .rst(rst), .en((fsm_q == DONE) & slot_free));
bind state_store enable_duty #("u_rls_engine.u_state_store valid_map") duty_map (.clk(clk), .rst(rst), .en(wr_en));

// CONFIGURATION REGISTERS, configuration clock
bind cfg_regs enable_duty #("u_cfg_regs w_data") duty_wdata (.clk(clk), .rst(rst), .en(w_fire));
bind cfg_regs enable_duty #("u_cfg_regs mask") duty_mask (.clk(clk), .rst(rst), .en(write_forget | write_mask_lo | write_mask_hi));
bind cfg_regs enable_duty #("u_cfg_regs rdata") duty_rdata (.clk(clk), .rst(rst), .en(ar_fire));
