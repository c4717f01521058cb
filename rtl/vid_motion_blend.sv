// Motion factor, blend of the tracked candidate with the view average, and the energy pair (S2 to S5).
module vid_motion_blend
  import vid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] threshold,
  input  logic [7:0]  slope,

  // S1
  input  logic        valid_s1,
  input  logic [15:0] motion_s1,
  input  logic [15:0] centre_s1,
  input  logic        row_first_s1,
  input  logic        view_first_s1,
  input  logic        set_s1,
  input  logic        centre_high_s1,

  // TRACKER
  input  logic        valid_s2,
  input  logic        valid_s3,
  input  logic        valid_s4,
  input  logic [15:0] candidate_s4,
  input  logic [15:0] average_s4,

  // S5
  output logic        valid_s5,
  output logic [15:0] low_s5,
  output logic [15:0] high_s5,
  output logic        row_first_s5,
  output logic        view_first_s5,
  output logic        set_s5
);

  // EXCESS OVER THRESHOLD
  logic [15:0] excess_next;

  assign excess_next = (motion_s1 > threshold) ? motion_s1 - threshold : '0;

  // S2 REGISTER
  logic        s2_clk;
  logic [15:0] excess_s2;
  logic [15:0] centre_s2;
  logic        row_first_s2;
  logic        view_first_s2;
  logic        set_s2;
  logic        centre_high_s2;

  vid_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_s2 <= '0;
      centre_s2 <= '0;
      row_first_s2 <= 1'b0;
      view_first_s2 <= 1'b0;
      set_s2 <= 1'b0;
      centre_high_s2 <= 1'b0;
    end else begin
      excess_s2 <= excess_next;
      centre_s2 <= centre_s1;
      row_first_s2 <= row_first_s1;
      view_first_s2 <= view_first_s1;
      set_s2 <= set_s1;
      centre_high_s2 <= centre_high_s1;
    end
  end

  // FACTOR
  logic [7:0][23:0] factor_rows;
  logic [23:0]      factor_sum;
  logic [23:0]      factor_carry;
  logic [11:0]      scaled;
  logic [4:0]       factor_next;

  for (genvar k = 0; k < 8; k++) begin : g_factor_row
    assign factor_rows[k] = 24'(excess_s2 & {16{slope[k]}}) << k;
  end

  vid_csa_tree #(
    .ROWS  (8),
    .WIDTH (24)
  ) u_factor_tree (
    .rows  (factor_rows),
    .sum   (factor_sum),
    .carry (factor_carry)
  );

  assign scaled = 12'((factor_sum + factor_carry) >> 12);
  assign factor_next = (scaled > 12'd16) ? 5'd16 : scaled[4:0];

  // S3 REGISTER
  logic        s3_clk;
  logic [4:0]  factor_s3;
  logic [15:0] centre_s3;
  logic        row_first_s3;
  logic        view_first_s3;
  logic        set_s3;
  logic        centre_high_s3;

  vid_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_s3 <= '0;
      centre_s3 <= '0;
      row_first_s3 <= 1'b0;
      view_first_s3 <= 1'b0;
      set_s3 <= 1'b0;
      centre_high_s3 <= 1'b0;
    end else begin
      factor_s3 <= factor_next;
      centre_s3 <= centre_s2;
      row_first_s3 <= row_first_s2;
      view_first_s3 <= view_first_s2;
      set_s3 <= set_s2;
      centre_high_s3 <= centre_high_s2;
    end
  end

  // S4 REGISTER
  logic        s4_clk;
  logic [4:0]  factor_s4;
  logic [4:0]  weight_s4;       // 16 - factor
  logic [15:0] centre_s4;
  logic        row_first_s4;
  logic        view_first_s4;
  logic        set_s4;
  logic        centre_high_s4;

  vid_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_s4 <= '0;
      weight_s4 <= 5'd16;
      centre_s4 <= '0;
      row_first_s4 <= 1'b0;
      view_first_s4 <= 1'b0;
      set_s4 <= 1'b0;
      centre_high_s4 <= 1'b0;
    end else begin
      factor_s4 <= factor_s3;
      weight_s4 <= 5'd16 - factor_s3;
      centre_s4 <= centre_s3;
      row_first_s4 <= row_first_s3;
      view_first_s4 <= view_first_s3;
      set_s4 <= set_s3;
      centre_high_s4 <= centre_high_s3;
    end
  end

  // BLEND
  logic [10:0][20:0] blend_rows;
  logic [20:0]       blend_sum;
  logic [20:0]       blend_carry;
  logic [15:0]       blend;

  for (genvar k = 0; k < 5; k++) begin : g_blend_row
    assign blend_rows[k] = 21'(candidate_s4 & {16{weight_s4[k]}}) << k;
    assign blend_rows[5 + k] = 21'(average_s4 & {16{factor_s4[k]}}) << k;
  end

  assign blend_rows[10] = 21'd8;

  vid_csa_tree #(
    .ROWS  (11),
    .WIDTH (21)
  ) u_blend_tree (
    .rows  (blend_rows),
    .sum   (blend_sum),
    .carry (blend_carry)
  );

  assign blend = 16'((blend_sum + blend_carry) >> 4);

  // S5 ENERGY PAIR
  logic s5_clk;

  vid_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_s5 <= '0;
      high_s5 <= '0;
      row_first_s5 <= 1'b0;
      view_first_s5 <= 1'b0;
      set_s5 <= 1'b0;
    end else begin
      low_s5 <= centre_high_s4 ? blend : centre_s4;
      high_s5 <= centre_high_s4 ? centre_s4 : blend;
      row_first_s5 <= row_first_s4;
      view_first_s5 <= view_first_s4;
      set_s5 <= set_s4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

endmodule
