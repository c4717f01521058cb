// Cost and candidate of every direction at the centre event (S1).
module vid_direction_cost
  import vid_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // WINDOW
  input  logic                          centre_event,
  input  logic [N_DIRECTIONS-1:0][15:0] prev_pick_s0,
  input  logic [N_DIRECTIONS-1:0][15:0] live_pick_s0,
  input  logic [15:0]                   centre_pick_s0,
  input  logic                          row_first_s0,
  input  logic                          view_first_s0,
  input  logic                          set_s0,
  input  logic                          centre_high_s0,

  // S1
  output logic                          valid_s1,
  output logic [N_DIRECTIONS-1:0][15:0] cost_s1,        // motion at HALF
  output logic [N_DIRECTIONS-1:0][15:0] candidate_s1,   // average at HALF
  output logic [15:0]                   centre_s1,
  output logic                          row_first_s1,
  output logic                          view_first_s1,
  output logic                          set_s1,
  output logic                          centre_high_s1
);

  // COST AND CANDIDATE
  logic [N_DIRECTIONS-1:0][15:0] cost_next;
  logic [N_DIRECTIONS-1:0][15:0] candidate_next;

  for (genvar q = 0; q < N_DIRECTIONS; q++) begin : g_direction
    logic [16:0] difference;
    logic [15:0] reverse;

    assign difference = {1'b0, prev_pick_s0[q]} - {1'b0, live_pick_s0[q]};
    assign reverse = live_pick_s0[q] - prev_pick_s0[q];
    assign cost_next[q] = difference[16] ? reverse : difference[15:0];
    assign candidate_next[q] = 16'(({1'b0, prev_pick_s0[q]} + {1'b0, live_pick_s0[q]} + 17'd1) >> 1);
  end

  // S1 REGISTER
  logic stage_clk;

  vid_clock_gate u_gate (
    .clk         (clk),
    .enable      (centre_event),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_s1 <= '0;
      candidate_s1 <= '0;
      centre_s1 <= '0;
      row_first_s1 <= 1'b0;
      view_first_s1 <= 1'b0;
      set_s1 <= 1'b0;
      centre_high_s1 <= 1'b0;
    end else begin
      cost_s1 <= cost_next;
      candidate_s1 <= candidate_next;
      centre_s1 <= centre_pick_s0;
      row_first_s1 <= row_first_s0;
      view_first_s1 <= view_first_s0;
      set_s1 <= set_s0;
      centre_high_s1 <= centre_high_s0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= centre_event;
    end
  end

endmodule
