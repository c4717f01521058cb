// Four-state run from power-up through both resets, watching the control outputs for X.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.62;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_MIN = 80.0;
  localparam logic [14:0] CONTROL_ADDRESS = 15'h0000;
  localparam logic [14:0] STATUS_ADDRESS = 15'h0004;
  localparam logic [14:0] VIEW_COUNT_ADDRESS = 15'h0010;
  localparam int APB_TIMEOUT = 64;
  localparam int READY_ATTEMPTS = 24;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        det_valid = 1'b0;
  logic [15:0] det_data = '0;
  logic        det_view_start = 1'b0;
  logic        det_row_start = 1'b0;
  logic        det_energy = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_view_start;
  logic        res_row_start;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [14:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  shandur_vid dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .det_view_start (det_view_start),
    .det_row_start  (det_row_start),
    .det_energy     (det_energy),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_view_start (res_view_start),
    .res_row_start  (res_row_start),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real reset_length = RESET_MIN;
  real pclk_phase = 3.1;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("pclk_phase=%f", pclk_phase)) pclk_phase = 3.1;
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // VERDICT
  int  fail_count = 0;
  bit  core_watch = 1'b0;
  bit  apb_watch = 1'b0;
  int  core_cycles = 0;
  int  apb_cycles = 0;

  task automatic finish_run();
    $display("NOTE: clk outputs watched for %0d cycles, pclk outputs for %0d cycles", core_cycles, apb_cycles);
    if (core_cycles == 0 || apb_cycles == 0) begin
      $display("ERROR: a domain was never watched");
      fail_count++;
    end
    if (fail_count == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL (%0d errors)", fail_count);
    $finish;
  endtask

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 8) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // X WATCH
  // Outputs are sampled at the falling edge of their clock, from the first rising edge after release.
  initial begin
    wait (rst_n === 1'b1);
    @(posedge clk);
    core_watch = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    @(posedge pclk);
    apb_watch = 1'b1;
  end

  function automatic void watch(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) fail($sformatf("%s is %b", name, value));
  endfunction

  always @(negedge clk) begin
    if (core_watch) begin
      core_cycles++;
      watch("res_valid", res_valid);
      watch("res_view_start", res_view_start);
      watch("res_row_start", res_row_start);
      for (int index = 0; index < 8; index++) watch($sformatf("scan_out[%0d]", index), scan_out[index]);
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_cycles++;
      watch("apb_pready", apb_pready);
      watch("apb_pslverr", apb_pslverr);
      watch("scan_out[8]", scan_out[8]);
    end
  end

  initial begin
    #100000.0;
    fail("watchdog expired");
    finish_run();
  end

  // APB MASTER
  logic [31:0] read_data;
  logic        read_error;
  bit          answered;

  task automatic apb_access(bit write, logic [14:0] address, logic [31:0] data);
    int cycles;
    @(negedge pclk);
    answered = 1'b0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (cycles = 1; cycles <= APB_TIMEOUT; cycles++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
    end
    answered = apb_pready === 1'b1;
    read_data = apb_prdata;
    read_error = apb_pslverr;
    if (answered) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!answered) fail($sformatf("APB access at %h has no response after %0d cycles", address, APB_TIMEOUT));
  endtask

  // The bridge answers with an error until the core reset state has crossed into pclk.
  task automatic read_status(string when);
    for (int attempt = 0; attempt < READY_ATTEMPTS; attempt++) begin
      apb_access(1'b0, STATUS_ADDRESS, '0);
      if (!answered) return;
      if (read_error === 1'b0) begin
        $display("NOTE: STATUS %s reads %h after %0d attempts", when, read_data, attempt + 1);
        return;
      end
    end
    fail($sformatf("STATUS %s still answers with an error after %0d attempts", when, READY_ATTEMPTS));
  endtask

  // DETECTOR BURST
  int unsigned noise = 32'h1357_9BDF;

  task automatic burst(int samples);
    for (int sample = 0; sample < samples; sample++) begin
      @(negedge clk);
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      det_valid = 1'b1;
      det_view_start = sample == 0;
      det_row_start = sample % 32 == 0;
      det_data = noise[15:0];
    end
    @(negedge clk);
    {det_valid, det_view_start, det_row_start, det_data} = '0;
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_length)) reset_length = RESET_MIN;
    $display("NOTE: both resets low from 0 ns for at least %0.1f ns, pclk phase %0.2f ns", reset_length, pclk_phase);

    fork
      begin
        #(reset_length);
        @(negedge clk);
        rst_n = 1'b1;
        $display("NOTE: rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(reset_length);
        @(negedge pclk);
        presetn = 1'b1;
        $display("NOTE: presetn released at %0.3f ns", $realtime);
      end
    join

    repeat (300) @(posedge clk);
    read_status("after reset");

    burst(32);
    repeat (20) @(posedge clk);
    apb_access(1'b1, CONTROL_ADDRESS, 32'h1);
    if (answered && read_error !== 1'b0) fail("enable write ended with an error");
    repeat (20) @(posedge clk);
    burst(64);
    repeat (200) @(posedge clk);
    read_status("after the burst");

    // A view that never started would leave the burst untested.
    apb_access(1'b0, VIEW_COUNT_ADDRESS, '0);
    if (answered && (read_error !== 1'b0 || read_data !== 32'd1))
      fail($sformatf("VIEW_COUNT reads %h with pslverr %b, expected 1 after the burst", read_data, read_error));

    repeat (16) @(posedge clk);
    finish_run();
  end

endmodule
