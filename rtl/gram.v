// Scaled Gram matrices of the predicted channel per group of four subbands, double-buffered.
module gram (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          pred_valid,
  output wire          pred_ready,
  input  wire          pred_first,
  input  wire          pred_last,
  input  wire [23:0]   pred_sample,
  input  wire [89:0]   pred_ctx,
  input  wire [19:0]   pred_errpow,

  output wire          gram_valid,
  output wire [89:0]   gram_ctx,
  output wire [2239:0] gram_matrix,
  output wire [3:0]    gram_shift,
  input  wire          gram_release
);

  // BUFFER STATE
  // A UE writes the staging buffer, which is copied whole into the output
  // buffer once the evaluator has released the output buffer.
  reg in_ue;
  reg staging_busy;
  reg staging_full;
  reg output_full;

  wire accept = pred_valid & pred_ready;
  wire start = accept & pred_first;
  wire release_output = gram_release & output_full;
  wire copy = staging_full & (~output_full | gram_release);

  wire        write;
  wire        write_group_last;
  wire        write_last;
  wire [34:0] write_field;
  wire        write_shift;

  assign pred_ready = in_ue | ~(staging_busy | staging_full);
  assign gram_valid = output_full;

  always @(posedge clk) begin
    if (rst) begin
      in_ue <= 1'b0;
      staging_busy <= 1'b0;
      staging_full <= 1'b0;
      output_full <= 1'b0;
    end else begin
      if (accept)
        in_ue <= ~pred_last;
      if (start)
        staging_busy <= 1'b1;
      else if (write_last)
        staging_busy <= 1'b0;
      if (write_last)
        staging_full <= 1'b1;
      else if (copy)
        staging_full <= 1'b0;
      if (copy)
        output_full <= 1'b1;
      else if (release_output)
        output_full <= 1'b0;
    end
  end

  // ACCUMULATION
  wire         group_done;
  wire         group_final;
  wire [463:0] group_sums;

  gram_rows u_rows (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (accept),
    .in_first    (pred_first),
    .in_sample   (pred_sample),
    .group_done  (group_done),
    .group_final (group_final),
    .group_sums  (group_sums)
  );

  // RECIPROCAL
  wire [24:0] recip;
  wire [4:0]  recip_shift;

  gram_recip u_recip (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .noise_var  (pred_ctx[24:9]),
    .errpow     (pred_errpow),
    .recip      (recip),
    .recip_shift(recip_shift)
  );

  // SCALING
  gram_scale u_scale (
    .clk         (clk),
    .rst         (rst),
    .load        (group_done),
    .load_final  (group_final),
    .sums        (group_sums),
    .recip       (recip),
    .recip_shift (recip_shift),
    .write            (write),
    .write_group_last (write_group_last),
    .write_last       (write_last),
    .write_field      (write_field),
    .write_shift      (write_shift)
  );

  // BUFFERS
  wire [2239:0] staging_matrix;
  wire [3:0]    staging_shifts;
  wire [89:0]   staging_ctx;

  gram_staging u_staging (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift       (write),
    .field       (write_field),
    .group_last  (write_group_last),
    .group_shift (write_shift),
    .ctx_load    (start),
    .ctx_in      (pred_ctx),
    .matrix      (staging_matrix),
    .shifts      (staging_shifts),
    .ctx         (staging_ctx)
  );

  gram_output u_output (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (copy),
    .matrix_in (staging_matrix),
    .shifts_in (staging_shifts),
    .ctx_in    (staging_ctx),
    .matrix    (gram_matrix),
    .shifts    (gram_shift),
    .ctx       (gram_ctx)
  );

endmodule
