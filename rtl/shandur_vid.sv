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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
