// View interpolation and basis decomposition for one dual-energy detector stream.
module shandur_vid (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // DETECTOR INPUT
  input  logic        det_valid,
  input  logic [15:0] det_data,
  input  logic        det_view_start,
  input  logic        det_row_start,
  input  logic        det_energy,

  // RESULT OUTPUT
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_view_start,
  output logic        res_row_start,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [14:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // CONTROL
  logic         core_rst_n;
  logic         enable;
  logic         scan_start;
  logic [7:0]   penalty;
  logic [15:0]  threshold;
  logic [7:0]   slope;
  logic         error_view_length;
  logic         error_tag_order;
  logic         error_energy_order;
  logic [15:0]  view_count;
  logic         pipeline_idle;
  logic         coef_request;
  logic [7:0]   coef_request_channel;
  logic         coef_load;
  logic         coef_load_set;
  logic [167:0] coef_load_data;

  vid_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_rst_n           (core_rst_n),
    .enable               (enable),
    .scan_start           (scan_start),
    .penalty              (penalty),
    .threshold            (threshold),
    .slope                (slope),
    .error_view_length    (error_view_length),
    .error_tag_order      (error_tag_order),
    .error_energy_order   (error_energy_order),
    .view_count           (view_count),
    .pipeline_idle        (pipeline_idle),
    .coef_request         (coef_request),
    .coef_request_channel (coef_request_channel),
    .coef_load            (coef_load),
    .coef_load_set        (coef_load_set),
    .coef_load_data       (coef_load_data)
  );

  // INGRESS
  logic         sample_accept;
  logic [4:0]   sample_row;
  logic         sample_channel_odd;
  logic         sample_first_channel;
  logic         sample_results_on;
  logic         sample_centre_high;
  logic         window_clear;
  logic         stream_pop;
  logic         stream_restart;
  logic         restart_now;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [10:0]  write_word;
  logic [1:0]   write_lane;
  logic [15:0]  write_data;

  vid_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .det_valid            (det_valid),
    .det_data             (det_data),
    .det_view_start       (det_view_start),
    .det_row_start        (det_row_start),
    .det_energy           (det_energy),
    .enable               (enable),
    .scan_start           (scan_start),
    .sample_accept        (sample_accept),
    .sample_row           (sample_row),
    .sample_channel_odd   (sample_channel_odd),
    .sample_first_channel (sample_first_channel),
    .sample_results_on    (sample_results_on),
    .sample_centre_high   (sample_centre_high),
    .window_clear         (window_clear),
    .stream_pop           (stream_pop),
    .stream_restart       (stream_restart),
    .restart_now          (restart_now),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_word           (write_word),
    .write_lane           (write_lane),
    .write_data           (write_data),
    .error_view_length    (error_view_length),
    .error_tag_order      (error_tag_order),
    .error_energy_order   (error_energy_order),
    .view_count           (view_count),
    .coef_request         (coef_request),
    .coef_request_channel (coef_request_channel)
  );

  // PREFETCH STREAMS
  logic                  prev_request;
  logic [1:0]            prev_bank;
  logic [10:0]           prev_word;
  logic                  centre_request;
  logic [1:0]            centre_bank;
  logic [10:0]           centre_word;
  logic [2:0][3:0][15:0] lane_data;
  logic [15:0]           sample_prev;
  logic [15:0]           sample_centre;

  vid_view_stream #(
    .FIRST_VIEW (0)
  ) u_stream_prev (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (stream_restart),
    .restart_now  (restart_now),
    .captured     (write_valid),
    .pop          (stream_pop),
    .request      (prev_request),
    .request_bank (prev_bank),
    .request_word (prev_word),
    .lane_data    (lane_data),
    .head         (sample_prev)
  );

  vid_view_stream #(
    .FIRST_VIEW (1)
  ) u_stream_centre (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (stream_restart),
    .restart_now  (restart_now),
    .captured     (write_valid),
    .pop          (stream_pop),
    .request      (centre_request),
    .request_bank (centre_bank),
    .request_word (centre_word),
    .lane_data    (lane_data),
    .head         (sample_centre)
  );

  // VIEW RING
  // Bank is the macro column, group is channel[7:6].
  vid_ring_port #(
    .BANK  (2'd0),
    .GROUP (2'd0)
  ) u_ring_b0_g0 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[0][0])
  );

  vid_ring_port #(
    .BANK  (2'd0),
    .GROUP (2'd1)
  ) u_ring_b0_g1 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[0][1])
  );

  vid_ring_port #(
    .BANK  (2'd0),
    .GROUP (2'd2)
  ) u_ring_b0_g2 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[0][2])
  );

  vid_ring_port #(
    .BANK  (2'd0),
    .GROUP (2'd3)
  ) u_ring_b0_g3 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[0][3])
  );

  vid_ring_port #(
    .BANK  (2'd1),
    .GROUP (2'd0)
  ) u_ring_b1_g0 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[1][0])
  );

  vid_ring_port #(
    .BANK  (2'd1),
    .GROUP (2'd1)
  ) u_ring_b1_g1 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[1][1])
  );

  vid_ring_port #(
    .BANK  (2'd1),
    .GROUP (2'd2)
  ) u_ring_b1_g2 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[1][2])
  );

  vid_ring_port #(
    .BANK  (2'd1),
    .GROUP (2'd3)
  ) u_ring_b1_g3 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[1][3])
  );

  vid_ring_port #(
    .BANK  (2'd2),
    .GROUP (2'd0)
  ) u_ring_b2_g0 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[2][0])
  );

  vid_ring_port #(
    .BANK  (2'd2),
    .GROUP (2'd1)
  ) u_ring_b2_g1 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[2][1])
  );

  vid_ring_port #(
    .BANK  (2'd2),
    .GROUP (2'd2)
  ) u_ring_b2_g2 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[2][2])
  );

  vid_ring_port #(
    .BANK  (2'd2),
    .GROUP (2'd3)
  ) u_ring_b2_g3 (
    .*,
    .rst_n     (core_rst_n),
    .read_data (lane_data[2][3])
  );

  // DATAPATH
  vid_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .sample_accept        (sample_accept),
    .sample_live          (det_data),
    .sample_prev          (sample_prev),
    .sample_centre        (sample_centre),
    .sample_row           (sample_row),
    .sample_channel_odd   (sample_channel_odd),
    .sample_first_channel (sample_first_channel),
    .sample_results_on    (sample_results_on),
    .sample_centre_high   (sample_centre_high),
    .window_clear         (window_clear),
    .penalty              (penalty),
    .threshold            (threshold),
    .slope                (slope),
    .coef_load            (coef_load),
    .coef_load_set        (coef_load_set),
    .coef_load_data       (coef_load_data),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_view_start       (res_view_start),
    .res_row_start        (res_row_start),
    .pipeline_idle        (pipeline_idle)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
