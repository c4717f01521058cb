// Water and iodine decomposition of the energy pair, rounded and saturated (S6 to S9).
module vid_decompose
  import vid_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // S5
  input  logic                                   valid_s5,
  input  logic [15:0]                            low_s5,
  input  logic [15:0]                            high_s5,
  input  logic                                   row_first_s5,
  input  logic                                   view_first_s5,
  input  logic                                   set_s5,

  // COEFFICIENT SET LOAD
  input  logic                                   coef_load,
  input  logic                                   coef_load_set,
  input  logic [COEFS_PER_CHANNEL*COEF_BITS-1:0] coef_load_data,

  // S9
  output logic                                   res_valid,
  output logic [63:0]                            res_data,
  output logic                                   res_view_start,
  output logic                                   res_row_start,
  output logic                                   busy
);

  localparam int SET_BITS = COEFS_PER_CHANNEL * COEF_BITS;
  localparam int SUM_BITS = 36;
  localparam int TERMS = 5;
  localparam int DIGITS = COEF_BITS / 2;
  localparam int TERM_ROWS = DIGITS + 1;
  localparam int TREE_ROWS = TERMS * TERM_ROWS + 2;

  function automatic int term_shift(input int term);
    return (term < 2) ? 0 : 2;
  endfunction

  // Constant row of the sum tree: the rounding bit, and the corrections for the
  // inverted sign bits of c0 and of every Booth row.
  function automatic longint sum_fix();
    longint fix;
    fix = (longint'(1) << 13) - (longint'(1) << 27);
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        fix -= longint'(1) << (17 + 2 * digit + term_shift(term));
      end
    end
    return fix;
  endfunction

  localparam logic [SUM_BITS-1:0] SUM_CONSTANT = SUM_BITS'(sum_fix());

  logic valid_s6;
  logic valid_s7;
  logic valid_s8;

  // COEFFICIENT SETS
  // A load fills the next set. The first sample of that set's parity to enter S7
  // moves it into the current set, so S8 reads its coefficients straight from
  // registers and no set select sits in front of the sum trees.
  logic                next_clk;
  logic                current_clk;
  logic [SET_BITS-1:0] next_coefficients;
  logic [SET_BITS-1:0] current_coefficients;
  logic                next_set;
  logic                next_fresh;
  logic                swap;
  logic                set_s6;

  assign swap = valid_s6 & next_fresh & (set_s6 == next_set);

  vid_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_coefficients <= '0;
    end else begin
      next_coefficients <= coef_load_data;
    end
  end

  vid_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_coefficients <= '0;
    end else begin
      current_coefficients <= next_coefficients;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_set <= 1'b0;
      next_fresh <= 1'b0;
    end else if (coef_load) begin
      next_set <= coef_load_set;
      next_fresh <= 1'b1;
    end else if (swap) begin
      next_fresh <= 1'b0;
    end
  end

  // ENERGY PRODUCTS
  function automatic logic [31:0] square_row(input logic [15:0] value, input int index);
    logic [31:0] row;
    row = '0;
    row[2 * index] = value[index];
    for (int other = index + 1; other < 16; other++) begin
      row[index + other + 1] = value[index] & value[other];
    end
    return row;
  endfunction

  logic [15:0][31:0] square_low_rows;
  logic [15:0][31:0] cross_rows;
  logic [15:0][31:0] square_high_rows;
  logic [2:0][31:0]  product_sum;
  logic [2:0][31:0]  product_carry;

  for (genvar i = 0; i < 16; i++) begin : g_product_row
    assign square_low_rows[i] = square_row(low_s5, i);
    assign cross_rows[i] = 32'(low_s5 & {16{high_s5[i]}}) << i;
    assign square_high_rows[i] = square_row(high_s5, i);
  end

  vid_csa_tree #(
    .ROWS  (16),
    .WIDTH (32)
  ) u_square_low_tree (
    .rows  (square_low_rows),
    .sum   (product_sum[0]),
    .carry (product_carry[0])
  );

  vid_csa_tree #(
    .ROWS  (16),
    .WIDTH (32)
  ) u_cross_tree (
    .rows  (cross_rows),
    .sum   (product_sum[1]),
    .carry (product_carry[1])
  );

  vid_csa_tree #(
    .ROWS  (16),
    .WIDTH (32)
  ) u_square_high_tree (
    .rows  (square_high_rows),
    .sum   (product_sum[2]),
    .carry (product_carry[2])
  );

  // S6 REGISTER
  logic             s6_clk;
  logic [2:0][31:0] product_sum_s6;
  logic [2:0][31:0] product_carry_s6;
  logic [15:0]      low_s6;
  logic [15:0]      high_s6;
  logic             row_first_s6;
  logic             view_first_s6;

  vid_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (valid_s5),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_s6 <= '0;
      product_carry_s6 <= '0;
      low_s6 <= '0;
      high_s6 <= '0;
      row_first_s6 <= 1'b0;
      view_first_s6 <= 1'b0;
      set_s6 <= 1'b0;
    end else begin
      product_sum_s6 <= product_sum;
      product_carry_s6 <= product_carry;
      low_s6 <= low_s5;
      high_s6 <= high_s5;
      row_first_s6 <= row_first_s5;
      view_first_s6 <= view_first_s5;
      set_s6 <= set_s5;
    end
  end

  // S7 REGISTER
  logic             s7_clk;
  logic [2:0][15:0] product_s7;     // PLL, PLH, PHH
  logic [15:0]      low_s7;
  logic [15:0]      high_s7;
  logic             row_first_s7;
  logic             view_first_s7;

  vid_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      (valid_s6),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_s7 <= '0;
      low_s7 <= '0;
      high_s7 <= '0;
      row_first_s7 <= 1'b0;
      view_first_s7 <= 1'b0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        product_s7[m] <= 16'((product_sum_s6[m] + product_carry_s6[m]) >> 16);
      end
      low_s7 <= low_s6;
      high_s7 <= high_s6;
      row_first_s7 <= row_first_s6;
      view_first_s7 <= view_first_s6;
    end
  end

  // COEFFICIENT SUMS
  // Radix-4 Booth digits of the coefficient pick 0, x or 2x, inverted when the digit is
  // negative. The one that completes the negation goes into the next row of the same term.
  logic [SET_BITS-1:0]      coefficients_s7;
  logic [TERMS-1:0][15:0]   operand;
  logic [1:0][SUM_BITS-1:0] total_sum;
  logic [1:0][SUM_BITS-1:0] total_carry;

  assign coefficients_s7 = current_coefficients;
  assign operand = {product_s7[2], product_s7[1], product_s7[0], high_s7, low_s7};

  for (genvar result = 0; result < 2; result++) begin : g_result
    logic [TREE_ROWS-1:0][SUM_BITS-1:0] rows;
    logic [COEF_BITS-1:0]               constant_term;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      localparam int SHIFT = term_shift(term);
      logic [COEF_BITS:0]  weight;      // coefficient with a zero below the LSB
      logic [DIGITS-1:0]   negative;

      assign weight = {coefficients_s7[COEF_BITS * (6 * result + term + 1) +: COEF_BITS], 1'b0};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [17:0] digit_row;

        assign triplet = weight[2 * digit +: 3];
        assign one = triplet[1] ^ triplet[0];
        assign two = (triplet == 3'b100) | (triplet == 3'b011);
        assign magnitude = ({1'b0, operand[term]} & {17{one}}) | ({operand[term], 1'b0} & {17{two}});
        assign negative[digit] = triplet[2];
        assign digit_row = {~triplet[2], magnitude ^ {17{triplet[2]}}};

        if (digit == 0) begin : g_first
          assign rows[TERM_ROWS * term] = SUM_BITS'(digit_row) << SHIFT;
        end else begin : g_next
          assign rows[TERM_ROWS * term + digit] = (SUM_BITS'(digit_row) << (2 * digit + SHIFT))
                                                | (SUM_BITS'(negative[digit-1]) << (2 * digit - 2 + SHIFT));
        end
      end

      assign rows[TERM_ROWS * term + DIGITS] = SUM_BITS'(negative[DIGITS-1]) << (2 * DIGITS - 2 + SHIFT);
    end

    assign constant_term = coefficients_s7[COEF_BITS * 6 * result +: COEF_BITS];
    assign rows[TERMS * TERM_ROWS] = SUM_BITS'({~constant_term[COEF_BITS-1], constant_term[COEF_BITS-2:0]}) << 14;
    assign rows[TERMS * TERM_ROWS + 1] = SUM_CONSTANT;

    vid_csa_tree #(
      .ROWS  (TREE_ROWS),
      .WIDTH (SUM_BITS)
    ) u_sum_tree (
      .rows  (rows),
      .sum   (total_sum[result]),
      .carry (total_carry[result])
    );
  end

  // S8 REGISTER
  logic                     s8_clk;
  logic [1:0][SUM_BITS-1:0] total_sum_s8;
  logic [1:0][SUM_BITS-1:0] total_carry_s8;
  logic [15:0]              low_s8;
  logic [15:0]              high_s8;
  logic                     row_first_s8;
  logic                     view_first_s8;

  vid_clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      (valid_s7),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  always_ff @(posedge s8_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sum_s8 <= '0;
      total_carry_s8 <= '0;
      low_s8 <= '0;
      high_s8 <= '0;
      row_first_s8 <= 1'b0;
      view_first_s8 <= 1'b0;
    end else begin
      total_sum_s8 <= total_sum;
      total_carry_s8 <= total_carry;
      low_s8 <= low_s7;
      high_s8 <= high_s7;
      row_first_s8 <= row_first_s7;
      view_first_s8 <= view_first_s7;
    end
  end

  // ROUND AND SATURATE
  logic [1:0][15:0] result_s8;

  for (genvar result = 0; result < 2; result++) begin : g_saturate
    logic [SUM_BITS-15:0] scaled;

    assign scaled = (SUM_BITS - 14)'((total_sum_s8[result] + total_carry_s8[result]) >> 14);

    always_comb begin
      if (scaled[SUM_BITS-15:15] == {(SUM_BITS - 29){scaled[15]}}) begin
        result_s8[result] = scaled[15:0];
      end else if (scaled[SUM_BITS-15]) begin
        result_s8[result] = 16'h8000;
      end else begin
        result_s8[result] = 16'h7fff;
      end
    end
  end

  // S9 OUTPUT REGISTER
  logic s9_clk;

  vid_clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      (valid_s8),
    .test_enable (scan_en),
    .gated_clk   (s9_clk)
  );

  always_ff @(posedge s9_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_view_start <= 1'b0;
      res_row_start <= 1'b0;
    end else begin
      res_data <= {result_s8[1], result_s8[0], high_s8, low_s8};
      res_view_start <= view_first_s8;
      res_row_start <= row_first_s8;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
      res_valid <= valid_s8;
    end
  end

  assign busy = valid_s6 | valid_s7 | valid_s8 | res_valid;

endmodule
