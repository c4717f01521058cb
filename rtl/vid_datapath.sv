// Datapath from the row windows to the result register.
module vid_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SAMPLE
  input  logic         sample_accept,
  input  logic [15:0]  sample_live,
  input  logic [15:0]  sample_prev,
  input  logic [15:0]  sample_centre,
  input  logic [4:0]   sample_row,
  input  logic         sample_channel_odd,
  input  logic         sample_first_channel,
  input  logic         sample_results_on,
  input  logic         sample_centre_high,
  input  logic         window_clear,

  // CONFIGURATION
  input  logic [7:0]   penalty,
  input  logic [15:0]  threshold,
  input  logic [7:0]   slope,

  // COEFFICIENT SET LOAD
  input  logic         coef_load,
  input  logic         coef_load_set,
  input  logic [167:0] coef_load_data,

  // RESULT
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_view_start,
  output logic         res_row_start,
  output logic         pipeline_idle
);

  import vid_pkg::*;

  // CONFIGURATION COPY
  // The registers sit with the APB logic in the north channel. A local copy in
  // the band takes the long wires out of the paths that use them.
  logic [7:0]  penalty_local;
  logic [15:0] threshold_local;
  logic [7:0]  slope_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty_local <= 8'h10;
      threshold_local <= 16'h0100;
      slope_local <= 8'h40;
    end else begin
      penalty_local <= penalty;
      threshold_local <= threshold;
      slope_local <= slope;
    end
  end

  // WINDOWS
  logic                          centre_event;
  logic [N_DIRECTIONS-1:0][15:0] prev_pick_s0;
  logic [N_DIRECTIONS-1:0][15:0] live_pick_s0;
  logic [15:0]                   centre_pick_s0;
  logic                          row_first_s0;
  logic                          view_first_s0;
  logic                          set_s0;
  logic                          centre_high_s0;
  logic                          draining;

  vid_row_window u_row_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sample_accept        (sample_accept),
    .sample_live          (sample_live),
    .sample_prev          (sample_prev),
    .sample_centre        (sample_centre),
    .sample_row           (sample_row),
    .sample_channel_odd   (sample_channel_odd),
    .sample_first_channel (sample_first_channel),
    .sample_results_on    (sample_results_on),
    .sample_centre_high   (sample_centre_high),
    .window_clear         (window_clear),
    .centre_event         (centre_event),
    .prev_pick_s0         (prev_pick_s0),
    .live_pick_s0         (live_pick_s0),
    .centre_pick_s0       (centre_pick_s0),
    .row_first_s0         (row_first_s0),
    .view_first_s0        (view_first_s0),
    .set_s0               (set_s0),
    .centre_high_s0       (centre_high_s0),
    .draining             (draining)
  );

  // COST ARRAY
  logic                          valid_s1;
  logic [N_DIRECTIONS-1:0][15:0] cost_s1;
  logic [N_DIRECTIONS-1:0][15:0] candidate_s1;
  logic [15:0]                   centre_s1;
  logic                          row_first_s1;
  logic                          view_first_s1;
  logic                          set_s1;
  logic                          centre_high_s1;

  vid_direction_cost u_direction_cost (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .centre_event   (centre_event),
    .prev_pick_s0   (prev_pick_s0),
    .live_pick_s0   (live_pick_s0),
    .centre_pick_s0 (centre_pick_s0),
    .row_first_s0   (row_first_s0),
    .view_first_s0  (view_first_s0),
    .set_s0         (set_s0),
    .centre_high_s0 (centre_high_s0),
    .valid_s1       (valid_s1),
    .cost_s1        (cost_s1),
    .candidate_s1   (candidate_s1),
    .centre_s1      (centre_s1),
    .row_first_s1   (row_first_s1),
    .view_first_s1  (view_first_s1),
    .set_s1         (set_s1),
    .centre_high_s1 (centre_high_s1)
  );

  // DIRECTION TRACKER
  logic        valid_s2;
  logic        valid_s3;
  logic        valid_s4;
  logic [15:0] candidate_s4;
  logic [15:0] average_s4;

  vid_direction_tracker u_direction_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .penalty      (penalty_local),
    .valid_s1     (valid_s1),
    .cost_s1      (cost_s1),
    .candidate_s1 (candidate_s1),
    .row_first_s1 (row_first_s1),
    .valid_s2     (valid_s2),
    .valid_s3     (valid_s3),
    .valid_s4     (valid_s4),
    .candidate_s4 (candidate_s4),
    .average_s4   (average_s4)
  );

  // MOTION BLEND
  logic        valid_s5;
  logic [15:0] low_s5;
  logic [15:0] high_s5;
  logic        row_first_s5;
  logic        view_first_s5;
  logic        set_s5;

  vid_motion_blend u_motion_blend (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold_local),
    .slope          (slope_local),
    .valid_s1       (valid_s1),
    .motion_s1      (cost_s1[HALF]),
    .centre_s1      (centre_s1),
    .row_first_s1   (row_first_s1),
    .view_first_s1  (view_first_s1),
    .set_s1         (set_s1),
    .centre_high_s1 (centre_high_s1),
    .valid_s2       (valid_s2),
    .valid_s3       (valid_s3),
    .valid_s4       (valid_s4),
    .candidate_s4   (candidate_s4),
    .average_s4     (average_s4),
    .valid_s5       (valid_s5),
    .low_s5         (low_s5),
    .high_s5        (high_s5),
    .row_first_s5   (row_first_s5),
    .view_first_s5  (view_first_s5),
    .set_s5         (set_s5)
  );

  // DECOMPOSITION
  logic decompose_busy;

  vid_decompose u_decompose (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid_s5       (valid_s5),
    .low_s5         (low_s5),
    .high_s5        (high_s5),
    .row_first_s5   (row_first_s5),
    .view_first_s5  (view_first_s5),
    .set_s5         (set_s5),
    .coef_load      (coef_load),
    .coef_load_set  (coef_load_set),
    .coef_load_data (coef_load_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_view_start (res_view_start),
    .res_row_start  (res_row_start),
    .busy           (decompose_busy)
  );

  // IDLE
  // A row that has just entered slot HALF counts as in flight, since its result
  // reaches S1 at the next edge.
  assign pipeline_idle = ~(draining | centre_event | valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5 | decompose_busy);

endmodule
