// Scan shift through all nine chains of the netlist, printing scan_out cycle by cycle.
`timescale 1ns / 1ps

module scan_shift_tb;

  // The clocks have unrelated periods, so a chain that mixed them would lose or repeat bits.
  localparam real CLK_PERIOD = 40.0;
  localparam real PCLK_PERIOD = 52.0;
  localparam real PCLK_PHASE = 7.0;
  localparam int PATTERN_MAX = 8192;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_view_start;
  logic        res_row_start;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  shandur_vid dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (1'b0),
    .det_data       (16'h0000),
    .det_view_start (1'b0),
    .det_row_start  (1'b0),
    .det_energy     (1'b0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_view_start (res_view_start),
    .res_row_start  (res_row_start),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (15'h0000),
    .apb_pwdata     (32'h0000_0000),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  logic [8:0] pattern [PATTERN_MAX];
  string      pattern_file;
  int         core_cycles;
  int         apb_cycles;

  // SHIFT
  // scan_in carries bit k before rising edge k + 1, and scan_out is printed at the falling
  // edge after rising edge k, so a chain of n flops returns bit k - n there.
  task automatic shift_core();
    scan_in[7:0] = pattern[0][7:0];
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      @(negedge clk);
      $display("CORE %0d %b", cycle, scan_out[7:0]);
      scan_in[7:0] = pattern[cycle][7:0];
    end
  endtask

  task automatic shift_apb();
    scan_in[8] = pattern[0][8];
    for (int cycle = 1; cycle <= apb_cycles; cycle++) begin
      @(negedge pclk);
      $display("APB %0d %b", cycle, scan_out[8]);
      scan_in[8] = pattern[cycle][8];
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("apb_cycles=%d", apb_cycles)) begin
      $display("ERROR: +patterns, +core_cycles and +apb_cycles are needed");
      $finish;
    end
    if (core_cycles >= PATTERN_MAX || apb_cycles >= PATTERN_MAX) begin
      $display("ERROR: more than %0d shift cycles", PATTERN_MAX - 1);
      $finish;
    end
    $readmemb(pattern_file, pattern);

    #100.0;
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    fork
      shift_core();
      shift_apb();
    join
    $display("SHIFT DONE");
    $finish;
  end

endmodule
