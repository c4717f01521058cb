// Direction decision loop and candidate select (S2 to S4).
module vid_direction_tracker
  import vid_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    penalty,

  // S1
  input  logic                          valid_s1,
  input  logic [N_DIRECTIONS-1:0][15:0] cost_s1,
  input  logic [N_DIRECTIONS-1:0][15:0] candidate_s1,
  input  logic                          row_first_s1,

  // STAGE VALIDS
  output logic                          valid_s2,
  output logic                          valid_s3,
  output logic                          valid_s4,

  // S4
  output logic [15:0]                   candidate_s4,   // cand[dir[r]]
  output logic [15:0]                   average_s4
);

  typedef logic [DIRECTION_BITS-1:0] direction_t;

  // NEIGHBOUR SCORES
  logic [16:0]                   offset;
  logic [N_DIRECTIONS-1:0][16:0] neighbour_score;

  assign offset = {9'b0, penalty};

  for (genvar q = 0; q < N_DIRECTIONS; q++) begin : g_score
    assign neighbour_score[q] = {1'b0, cost_s1[q]} + offset;
  end

  // WINNER FOR EVERY PREVIOUS DECISION
  direction_t winner [N_DIRECTIONS];

  for (genvar p = 0; p < N_DIRECTIONS; p++) begin : g_winner
    localparam bit HAS_LOWER = p > 0;
    localparam bit HAS_UPPER = p < N_DIRECTIONS - 1;

    // tie rule: the lowest index wins
    localparam bit LOWER_TIE_BEATS_KEEP = 1'b1;
    localparam bit UPPER_TIE_BEATS_KEEP = 1'b0;
    localparam bit LOWER_TIE_BEATS_UPPER = 1'b1;

    logic lower_less;
    logic lower_equal;
    logic upper_less;
    logic upper_equal;
    logic pair_less;
    logic pair_equal;
    logic lower_beats_keep;
    logic upper_beats_keep;
    logic lower_beats_upper;

    if (HAS_LOWER) begin : g_lower
      assign lower_less = neighbour_score[p-1] < {1'b0, cost_s1[p]};
      assign lower_equal = neighbour_score[p-1] == {1'b0, cost_s1[p]};
    end else begin : g_no_lower
      assign lower_less = 1'b0;
      assign lower_equal = 1'b0;
    end

    if (HAS_UPPER) begin : g_upper
      assign upper_less = neighbour_score[p+1] < {1'b0, cost_s1[p]};
      assign upper_equal = neighbour_score[p+1] == {1'b0, cost_s1[p]};
    end else begin : g_no_upper
      assign upper_less = 1'b0;
      assign upper_equal = 1'b0;
    end

    if (HAS_LOWER && HAS_UPPER) begin : g_pair
      assign pair_less = neighbour_score[p-1] < neighbour_score[p+1];
      assign pair_equal = neighbour_score[p-1] == neighbour_score[p+1];
    end else begin : g_no_pair
      assign pair_less = HAS_LOWER;
      assign pair_equal = 1'b0;
    end

    // resolve
    assign lower_beats_keep = lower_less | (lower_equal & LOWER_TIE_BEATS_KEEP);
    assign upper_beats_keep = upper_less | (upper_equal & UPPER_TIE_BEATS_KEEP);
    assign lower_beats_upper = pair_less | (pair_equal & LOWER_TIE_BEATS_UPPER);

    always_comb begin
      if (lower_beats_keep & lower_beats_upper) begin
        winner[p] = direction_t'(p - 1);
      end else if (upper_beats_keep & ~lower_beats_upper) begin
        winner[p] = direction_t'(p + 1);
      end else begin
        winner[p] = direction_t'(p);
      end
    end
  end

  // S2 REGISTER
  // Row 0 starts from straight across, so every entry takes w[HALF] there and the
  // loop below stays a plain select.
  logic       s2_clk;
  direction_t winner_s2 [N_DIRECTIONS];
  logic [N_DIRECTIONS-1:0][15:0] candidate_s2;

  vid_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < N_DIRECTIONS; p++) begin
        winner_s2[p] <= direction_t'(HALF);
      end
      candidate_s2 <= '0;
    end else begin
      for (int p = 0; p < N_DIRECTIONS; p++) begin
        winner_s2[p] <= row_first_s1 ? winner[HALF] : winner[p];
      end
      candidate_s2 <= candidate_s1;
    end
  end

  // S3 DECISION LOOP
  logic       s3_clk;
  direction_t decision_s3;
  logic [N_DIRECTIONS-1:0][15:0] candidate_s3;

  vid_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_s3 <= direction_t'(HALF);
      candidate_s3 <= '0;
    end else begin
      decision_s3 <= winner_s2[decision_s3];
      candidate_s3 <= candidate_s2;
    end
  end

  // S4 CANDIDATE SELECT
  logic s4_clk;

  vid_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_s4 <= '0;
      average_s4 <= '0;
    end else begin
      candidate_s4 <= candidate_s3[decision_s3];
      average_s4 <= candidate_s3[HALF];
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

endmodule
