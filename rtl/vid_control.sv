// Control block with the APB bridge, registers, coefficient store and reset synchronizers.
module vid_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [14:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CORE
  output logic         core_rst_n,
  output logic         enable,
  output logic         scan_start,
  output logic [7:0]   penalty,
  output logic [15:0]  threshold,
  output logic [7:0]   slope,
  input  logic         error_view_length,
  input  logic         error_tag_order,
  input  logic         error_energy_order,
  input  logic [15:0]  view_count,
  input  logic         pipeline_idle,

  // COEFFICIENT SETS
  input  logic         coef_request,
  input  logic [7:0]   coef_request_channel,
  output logic         coef_load,
  output logic         coef_load_set,
  output logic [167:0] coef_load_data
);

  logic        apb_rst_n;
  logic        core_ready;

  logic        request;
  logic        request_write;
  logic [12:0] request_address;
  logic [23:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  logic        coef_start;
  logic        coef_done;
  logic [13:0] coef_read_data;

  // RESET SYNCHRONIZERS
  vid_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  vid_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // PCLK DOMAIN
  vid_apb_bridge u_bridge (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_ready         (core_ready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  // CLK DOMAIN
  vid_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .enable             (enable),
    .scan_start         (scan_start),
    .penalty            (penalty),
    .threshold          (threshold),
    .slope              (slope),
    .error_view_length  (error_view_length),
    .error_tag_order    (error_tag_order),
    .error_energy_order (error_energy_order),
    .view_count         (view_count),
    .pipeline_idle      (pipeline_idle),
    .coef_start         (coef_start),
    .coef_done          (coef_done),
    .coef_read_data     (coef_read_data)
  );

  // The coefficient fields come straight from the bridge, which holds them
  // until the access has been acknowledged.
  vid_coef_store u_coef_store (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .coef_request         (coef_request),
    .coef_request_channel (coef_request_channel),
    .coef_load            (coef_load),
    .coef_load_set        (coef_load_set),
    .coef_load_data       (coef_load_data),
    .apb_start            (coef_start),
    .apb_write            (request_write),
    .apb_channel          (request_address[11:4]),
    .apb_index            (request_address[3:0]),
    .apb_write_data       (request_write_data[13:0]),
    .apb_done             (coef_done),
    .apb_read_data        (coef_read_data)
  );

endmodule
