`timescale 1ns / 1ps

module shandur_vid_tb;
  import vid_pkg::*;

  // REGISTER MAP
  localparam logic [14:0] CONTROL_ADDRESS    = 15'h0000;
  localparam logic [14:0] STATUS_ADDRESS     = 15'h0004;
  localparam logic [14:0] TRACK_ADDRESS      = 15'h0008;
  localparam logic [14:0] MOTION_ADDRESS     = 15'h000C;
  localparam logic [14:0] VIEW_COUNT_ADDRESS = 15'h0010;
  localparam logic [14:0] COEF_ADDRESS       = 15'h4000;

  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] TRACK_RESET  = 32'h0000_0010;
  localparam logic [31:0] MOTION_RESET = 32'h0040_0100;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0001;
  localparam logic [31:0] TRACK_MASK   = 32'h0000_00FF;
  localparam logic [31:0] MOTION_MASK  = 32'h00FF_FFFF;
  localparam logic [31:0] COEF_MASK    = 32'h0000_3FFF;
  localparam logic [31:0] ERROR_BITS   = 32'h0000_000E;

  // LIMITS AND TIMING
  localparam int COEF_COUNT = CHANNELS * COEFS_PER_CHANNEL;
  localparam int STIM_MAX = 1 << 17;
  localparam int RESULT_MAX = 1 << 16;
  localparam int VIEWS_MAX = STIM_MAX / SAMPLES_PER_VIEW;
  localparam int PIPELINE_DEPTH = 9;
  localparam int APB_CYCLES_MAX = 10;
  localparam int APB_TIMEOUT = 64;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_MIN = 80.0;
  localparam real RESET_SHORT = 20.0;   // core_ready stays low for more than a pclk period
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam real NEVER_TIME = 1.0e18;

  // The bridge sees a core reset through a two-flop synchronizer and answers one cycle later, so an
  // error response is only demanded when rst_n fell at least this long before the end of the access.
  localparam real RESPONSE_MARGIN = 3 * PCLK_PERIOD;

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

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "tests/cases/";
  int unsigned seed = 0;
  bit          verbose = 1'b0;
  real clk_period = 8.62;
  real pclk_phase = 1.0;
  int unsigned random_state = 32'h2545_F491;
  int unsigned traffic_state = 32'h9E37_79B9;

  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned range);
    random_state = step_random(random_state);
    return random_state % range;
  endfunction

  // FAILURES AND WATCHDOG
  int fail_count = 0;
  string phase = "start";
  real deadline = 0.0;
  longint edge_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 12) $display("ERROR %0.3f ns [%s]: %s", $realtime, phase, message);
  endfunction

  // The simulator completes the time step after $finish, so the caller is held until then.
  task automatic stop_now(string message);
    fail(message);
    $display("BENCH FAIL (%0d errors)", fail_count);
    $finish;
    #1.0;
  endtask

  task automatic arm_watchdog(string name, real span_ns);
    phase = name;
    deadline = $realtime + span_ns;
  endtask

  initial begin : watchdog
    forever begin
      #5000.0;
      if (deadline > 0.0 && $realtime > deadline) begin
        $display("ERROR %0.3f ns [%s]: watchdog expired", $realtime, phase);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  // A failing run ends soon after its first error, with a few more messages for the diagnosis.
  initial begin : stop_after_failure
    longint first_edge;
    first_edge = 0;
    wait (fail_count > 0);
    first_edge = edge_count;
    wait (fail_count >= 12 || edge_count >= first_edge + 2000);
    $display("BENCH FAIL (%0d errors)", fail_count);
    $finish;
  end

  // EDGES AND RESET EVENTS
  int unsigned presetn_falls = 0;
  real last_reset_change = 0.0;
  real rst_n_fall_time = -1.0;
  real presetn_fall_time = -1.0;

  // A sample taken in the time step of a reset fall is skipped, since the design may not have reacted yet.
  function automatic void drive_rst_n(logic level);
    if (!level && rst_n) rst_n_fall_time = $realtime;
    rst_n = level;
  endfunction

  function automatic void drive_presetn(logic level);
    if (!level && presetn) presetn_fall_time = $realtime;
    presetn = level;
  endfunction

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(negedge presetn) presetn_falls++;
  always @(rst_n or presetn) last_reset_change = $realtime;

  // CASE DATA
  logic [31:0] case_config [16];
  logic [31:0] second_config [16];
  logic [19:0] stimulus [STIM_MAX];
  logic [19:0] second_stimulus [STIM_MAX];
  logic [99:0] expected_a [RESULT_MAX];
  logic [99:0] expected_b [RESULT_MAX];
  logic [15:0] coef_file [COEF_COUNT];
  logic [13:0] coef_tables [2][COEF_COUNT];
  logic [13:0] coef_model [COEF_COUNT];
  bit          tables_read [2] = '{1'b0, 1'b0};
  int          loaded_table = -1;
  string       case_name = "";
  int          stim_count = 0;
  int          result_count = 0;
  bit          enable_set = 1'b0;
  int          capture_line [VIEWS_MAX * SAMPLES_PER_VIEW];
  longint      observed_edge [RESULT_MAX];

  // OUTPUT MONITOR AND INPUT DRIVER
  typedef enum int {WATCH_NONE, WATCH_ANY, WATCH_EXACT, WATCH_PREFIX, WATCH_RETUNE} watch_t;
  typedef enum int {DRIVE_IDLE, DRIVE_CASE, DRIVE_RANDOM} drive_t;

  watch_t      watch = WATCH_NONE;
  drive_t      drive = DRIVE_IDLE;
  bit          checks_armed = 1'b0;
  longint      case_base = NEVER;
  int          next_result = 0;
  bit          truncated = 1'b0;
  longint      prefix_earliest = NEVER;   // truncation allowed from this edge
  longint      prefix_latest = NEVER;     // no result after this edge
  longint      retune_old_last = NEVER;   // results up to this edge use the old settings
  longint      retune_new_after = NEVER;  // channels starting S1 after this edge use the new ones
  bit          retune_in_new = 1'b0;
  int          retune_old_checked = 0;
  int          retune_new_checked = 0;
  int          retune_new_differs = 0;
  logic [63:0] held_data = '0;
  logic        held_view_start = 1'b0;
  logic        held_row_start = 1'b0;

  function automatic string result_text(logic view_start, logic row_start, logic [63:0] data);
    return $sformatf("view_start %b row_start %b data %h", view_start, row_start, data);
  endfunction

  function automatic longint expected_edge(int index);
    return longint'(expected_a[index][99:68]);
  endfunction

  task automatic compare_result(string what, logic [65:0] wanted, longint relative);
    if ({res_view_start, res_row_start, res_data} !== wanted)
      fail($sformatf("%s %0d at edge %0d of %s: got %s, expected %s", what, next_result, relative, case_name,
                     result_text(res_view_start, res_row_start, res_data),
                     result_text(wanted[65], wanted[64], wanted[63:0])));
  endtask

  task automatic check_expected(longint relative);
    logic [99:0] entry;
    logic [99:0] other;
    bit          due;
    entry = next_result < RESULT_MAX ? expected_a[next_result] : '0;
    due = !truncated && next_result < result_count && expected_edge(next_result) == relative;
    if (due && res_valid !== 1'b1) begin
      if (watch == WATCH_PREFIX && relative >= prefix_earliest) begin
        truncated = 1'b1;
      end else begin
        fail($sformatf("result %0d of %s missing at edge %0d (res_valid %b)", next_result, case_name, relative,
                       res_valid));
        next_result++;
      end
    end else if (due) begin
      if (watch == WATCH_PREFIX && relative > prefix_latest)
        fail($sformatf("result %0d of %s left at edge %0d, after enable was cleared (edge %0d at the latest)",
                       next_result, case_name, relative, prefix_latest));
      if (watch != WATCH_RETUNE) begin
        compare_result("result", entry[65:0], relative);
      end else begin
        other = expected_b[next_result];
        if ({res_view_start, res_row_start} !== entry[65:64])
          fail($sformatf("result %0d at edge %0d: tags %b%b, expected %b", next_result, relative, res_view_start,
                         res_row_start, entry[65:64]));
        if (relative <= retune_old_last) begin
          compare_result("result (old settings)", entry[65:0], relative);
          retune_old_checked++;
        end else begin
          if (entry[64] && relative - PIPELINE_DEPTH + 1 > retune_new_after) retune_in_new = 1'b1;
          if (retune_in_new) begin
            compare_result("result (new settings)", other[65:0], relative);
            retune_new_checked++;
            if (other[63:0] != entry[63:0]) retune_new_differs++;
          end
        end
      end
      observed_edge[next_result] = relative;
      next_result++;
    end else if (res_valid !== 1'b0) begin
      fail($sformatf("extra result at edge %0d of %s (%0d results seen): res_valid %b, %s", relative, case_name,
                     next_result, res_valid, result_text(res_view_start, res_row_start, res_data)));
    end
  endtask

  task automatic check_outputs();
    longint relative;
    if (rst_n !== 1'b1) begin
      if ($realtime == rst_n_fall_time) begin
        held_data = res_data;
        held_view_start = res_view_start;
        held_row_start = res_row_start;
        return;
      end
      if ({res_valid, res_view_start, res_row_start} !== 3'b000 || res_data !== '0)
        fail($sformatf("result outputs not 0 during the core reset: res_valid %b, %s", res_valid,
                       result_text(res_view_start, res_row_start, res_data)));
      held_data = '0;
      held_view_start = 1'b0;
      held_row_start = 1'b0;
      return;
    end

    relative = edge_count - case_base;
    if (watch == WATCH_EXACT || watch == WATCH_PREFIX || watch == WATCH_RETUNE)
      check_expected(relative);
    else if (watch == WATCH_NONE && res_valid !== 1'b0)
      fail($sformatf("unexpected result: res_valid %b, %s", res_valid,
                     result_text(res_view_start, res_row_start, res_data)));

    if (res_valid === 1'b0) begin
      if (res_data !== held_data || res_view_start !== held_view_start || res_row_start !== held_row_start)
        fail($sformatf("result outputs changed while res_valid is 0: %s, held %s",
                       result_text(res_view_start, res_row_start, res_data),
                       result_text(held_view_start, held_row_start, held_data)));
    end else if (res_valid !== 1'b1) begin
      fail("res_valid is unknown");
    end
    held_data = res_data;
    held_view_start = res_view_start;
    held_row_start = res_row_start;
  endtask

  function automatic logic [19:0] random_line();
    logic [31:0] bits;
    logic        view_start;
    traffic_state = step_random(traffic_state);
    bits = traffic_state;
    view_start = bits[9:4] == 6'd0;
    return {bits[1:0] != 2'd0, view_start, bits[14:10] == 5'd0 || (view_start && bits[15]), bits[16],
            bits[31:16]};
  endfunction

  task automatic drive_inputs();
    longint      line;
    logic [19:0] word;
    line = edge_count + 1 - case_base;
    word = '0;
    if (drive == DRIVE_CASE && line >= 0 && line < stim_count) word = stimulus[line];
    else if (drive == DRIVE_RANDOM) word = random_line();
    {det_valid, det_view_start, det_row_start, det_energy, det_data} = word;
  endtask

  // Outputs are checked and inputs driven half a cycle after the edge, clear of any delta-cycle order.
  always @(negedge clk) begin
    if (checks_armed) check_outputs();
    drive_inputs();
  end

  always @(negedge pclk) begin
    if (checks_armed && presetn === 1'b0 && $realtime != presetn_fall_time
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("pready %b pslverr %b while presetn is low", apb_pready, apb_pslverr));
  end

  // APB MASTER
  logic [31:0] apb_read_data = '0;
  logic        apb_error = 1'b0;
  bit          apb_lost = 1'b0;
  int          apb_cycles = 0;
  real         apb_start_time = 0.0;
  real         apb_done_time = 0.0;
  real         pclk_fall_time = -1.0;

  // Starts at a falling pclk edge. Returns at the falling edge after the completing rising edge, so the
  // next access can start at once, or with apb_lost set when presetn fell during the access.
  task automatic apb_access(bit write, logic [14:0] address, logic [31:0] data);
    int unsigned falls_at_start;
    real         quiet_since;
    if ($realtime != pclk_fall_time) @(negedge pclk);
    falls_at_start = presetn_falls;
    quiet_since = last_reset_change;
    apb_start_time = $realtime;
    apb_done_time = NEVER_TIME;
    apb_lost = 1'b0;
    apb_error = 1'b0;
    apb_read_data = '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_cycles = 1;
    forever begin
      if (presetn !== 1'b1 || presetn_falls != falls_at_start) begin
        apb_lost = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr;
        @(negedge pclk);
        apb_cycles++;
        apb_done_time = $realtime - PCLK_PERIOD / 2.0;
        if (presetn_falls != falls_at_start) apb_lost = 1'b1;
        break;
      end
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at %h", address));
      if (apb_cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB %s at %h has no response after %0d cycles", write ? "write" : "read", address,
                       apb_cycles));
        apb_lost = 1'b1;
        break;
      end
      @(negedge pclk);
      apb_cycles++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_lost) return;

    if (apb_error !== 1'b0 && apb_error !== 1'b1) fail($sformatf("apb_pslverr unknown at %h", address));
    if ((write || apb_error) && apb_read_data !== '0)
      fail($sformatf("apb_prdata %h on a %s at %h, expected 0", apb_read_data,
                     apb_error ? "failed access" : "write", address));
    if (quiet_since < apb_start_time - 500.0 && last_reset_change == quiet_since && apb_cycles > APB_CYCLES_MAX)
      fail($sformatf("APB access at %h took %0d pclk cycles", address, apb_cycles));
  endtask

  task automatic write_register(logic [14:0] address, logic [31:0] data, bit error_expected = 1'b0);
    apb_access(1'b1, address, data);
    if (apb_lost) fail($sformatf("write of %h to %h got no response", data, address));
    else if (apb_error !== error_expected)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, apb_error, error_expected));
  endtask

  task automatic read_register(logic [14:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    apb_access(1'b0, address, '0);
    data = apb_read_data;
    if (apb_lost) fail($sformatf("read of %h got no response", address));
    else if (apb_error !== error_expected)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, apb_error, error_expected));
  endtask

  task automatic expect_register(logic [14:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_reset_values(string when);
    expect_register(CONTROL_ADDRESS, 32'h0, {"CONTROL ", when});
    expect_register(STATUS_ADDRESS, STATUS_RESET, {"STATUS ", when});
    expect_register(TRACK_ADDRESS, TRACK_RESET, {"TRACK ", when});
    expect_register(MOTION_ADDRESS, MOTION_RESET, {"MOTION ", when});
    expect_register(VIEW_COUNT_ADDRESS, 32'h0, {"VIEW_COUNT ", when});
  endtask

  // After rst_n the bridge may answer with errors until the core reset state has crossed into pclk.
  task automatic wait_core_ready();
    for (int attempt = 0; attempt < 24; attempt++) begin
      apb_access(1'b0, STATUS_ADDRESS, '0);
      if (!apb_lost && apb_error === 1'b0) return;
    end
    fail("the core still answers with errors 24 accesses after its reset");
  endtask

  function automatic logic [14:0] coef_address(int channel, int index);
    return COEF_ADDRESS + 15'(channel * 64 + index * 4);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_relative(longint relative);
    wait (edge_count - case_base >= relative);
  endtask

  // FILES
  task automatic check_file(string path, int lines);
    int    handle;
    int    count;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) stop_now($sformatf("cannot open %s", path));
    count = 0;
    while ($fgets(text, handle)) if (text.len() > 1) count++;
    $fclose(handle);
    if (count != lines) stop_now($sformatf("%s has %0d lines, expected %0d", path, count, lines));
  endtask

  task automatic read_table(int table_index);
    string path;
    if (tables_read[table_index]) return;
    path = {case_folder, table_index == 0 ? "coef_a.hex" : "coef_b.hex"};
    check_file(path, COEF_COUNT);
    $readmemh(path, coef_file);
    foreach (coef_file[slot]) coef_tables[table_index][slot] = coef_file[slot][13:0];
    tables_read[table_index] = 1'b1;
  endtask

  task automatic load_case(string name, bit second = 1'b0);
    string base;
    base = {case_folder, name};
    check_file({base, ".cfg.hex"}, 16);
    if (second) $readmemh({base, ".cfg.hex"}, second_config);
    else $readmemh({base, ".cfg.hex"}, case_config);
    if (second) begin
      if (second_config[5] != stim_count || second_config[6] != result_count || second_config[2] != case_config[2])
        stop_now($sformatf("%s does not match %s in size or table", name, case_name));
      check_file({base, ".stim.hex"}, stim_count);
      check_file({base, ".expect.hex"}, result_count);
      $readmemh({base, ".stim.hex"}, second_stimulus);
      $readmemh({base, ".expect.hex"}, expected_b);
      for (int line = 0; line < stim_count; line++)
        if (second_stimulus[line] != stimulus[line])
          stop_now($sformatf("%s differs from %s in stimulus line %0d", name, case_name, line));
      for (int index = 0; index < result_count; index++)
        if (expected_b[index][99:64] != expected_a[index][99:64])
          stop_now($sformatf("%s differs from %s in the edge or tags of result %0d", name, case_name, index));
      return;
    end
    case_name = name;
    stim_count = int'(case_config[5]);
    result_count = int'(case_config[6]);
    if (stim_count < 1 || stim_count > STIM_MAX || result_count > RESULT_MAX || case_config[2] > 1)
      stop_now($sformatf("%s: %0d lines, %0d results, table %0d do not fit the bench", name, stim_count,
                         result_count, case_config[2]));
    check_file({base, ".stim.hex"}, stim_count);
    if (result_count > 0) check_file({base, ".expect.hex"}, result_count);
    $readmemh({base, ".stim.hex"}, stimulus);
    if (result_count > 0) $readmemh({base, ".expect.hex"}, expected_a);
    for (int index = 1; index < result_count; index++)
      if (expected_edge(index) <= expected_edge(index - 1))
        stop_now($sformatf("%s: result edges out of order at %0d", name, index));
    read_table(int'(case_config[2]));
  endtask

  // CASE FLOW
  task automatic load_coefficients(int table_index);
    read_table(table_index);
    arm_watchdog("coefficient load", COEF_COUNT * 16 * PCLK_PERIOD);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        write_register(coef_address(channel, index),
                       {18'b0, coef_tables[table_index][channel * COEFS_PER_CHANNEL + index]});
    coef_model = coef_tables[table_index];
    loaded_table = table_index;
  endtask

  task automatic configure_case(logic [31:0] track, logic [31:0] motion);
    arm_watchdog({"configure ", case_name}, 20000.0);
    write_register(CONTROL_ADDRESS, 32'h0);
    enable_set = 1'b0;
    wait_edges(24);
    watch = WATCH_NONE;
    drive = DRIVE_IDLE;
    if (loaded_table != int'(case_config[2])) load_coefficients(int'(case_config[2]));
    write_register(TRACK_ADDRESS, track);
    write_register(MOTION_ADDRESS, motion);
    write_register(CONTROL_ADDRESS, 32'h1);
    enable_set = 1'b1;
  endtask

  task automatic start_case(watch_t mode);
    next_result = 0;
    truncated = 1'b0;
    prefix_earliest = NEVER;
    prefix_latest = NEVER;
    retune_old_last = NEVER;
    retune_new_after = NEVER;
    retune_in_new = 1'b0;
    retune_old_checked = 0;
    retune_new_checked = 0;
    retune_new_differs = 0;
    case_base = edge_count + 2;
    drive = DRIVE_CASE;
    watch = mode;
    arm_watchdog({"scan ", case_name}, real'(case_end()) * clk_period + 50000.0);
  endtask

  function automatic longint case_end();
    longint last;
    last = result_count > 0 ? expected_edge(result_count - 1) + 1 : 0;
    return (last > stim_count ? last : longint'(stim_count)) + 48;
  endfunction

  task automatic wait_case_end();
    arm_watchdog({"scan ", case_name}, real'(case_end() - (edge_count - case_base)) * clk_period + 50000.0);
    wait_relative(case_end());
  endtask

  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] views;
    wait_case_end();
    if (next_result != result_count)
      fail($sformatf("%s: %0d of %0d results seen", case_name, next_result, result_count));
    watch = WATCH_NONE;
    drive = DRIVE_IDLE;
    read_register(STATUS_ADDRESS, status);
    read_register(VIEW_COUNT_ADDRESS, views);
    if (status !== (case_config[3] & ERROR_BITS | 32'h1))
      fail($sformatf("STATUS after %s reads %h, expected %h", case_name, status, case_config[3] & ERROR_BITS | 32'h1));
    if (views !== case_config[4])
      fail($sformatf("VIEW_COUNT after %s reads %h, expected %h", case_name, views, case_config[4]));
  endtask

  task automatic run_case(string name);
    load_case(name);
    configure_case(case_config[0], case_config[1]);
    start_case(WATCH_EXACT);
    finish_case();
  endtask

  // FIGURES
  task automatic find_captures();
    int view;
    int position;
    view = -1;
    position = 0;
    foreach (capture_line[slot]) capture_line[slot] = -1;
    for (int line = 0; line < stim_count; line++) begin
      if (!stimulus[line][19]) continue;
      if (stimulus[line][18]) begin
        view++;
        position = 0;
      end
      if (view < 0) continue;
      if (view >= VIEWS_MAX || position >= SAMPLES_PER_VIEW) stop_now($sformatf("%s is not a plain scan", case_name));
      capture_line[view * SAMPLES_PER_VIEW + position] = line;
      position++;
    end
  endtask

  // Capture line of live row min(r + HALF, 31) of the result's channel in the next view.
  function automatic int dependency_of(int view, int position);
    int row;
    row = position % ROWS + HALF;
    if (row > ROWS - 1) row = ROWS - 1;
    return capture_line[(view + 1) * SAMPLES_PER_VIEW + position - position % ROWS + row];
  endfunction

  task automatic report_figures(bit throughput);
    int     worst;
    int     view;
    int     position;
    int     dependency;
    int     count;
    longint first_edge;
    longint last_edge;
    longint stretch_first;
    longint stretch_last;
    real    rate;
    if (fail_count > 0) return;
    find_captures();
    worst = 0;
    view = 0;
    position = 0;
    count = 0;
    first_edge = NEVER;
    last_edge = 0;
    stretch_first = longint'(case_config[7]);
    stretch_last = longint'(case_config[8]);
    if (throughput) begin
      if (case_config[7] == 32'hFFFF_FFFF || stretch_last < stretch_first || stretch_last >= stim_count)
        stop_now($sformatf("%s has no back-to-back stretch", case_name));
      for (longint line = stretch_first; line <= stretch_last; line++)
        if (!stimulus[line][19])
          stop_now($sformatf("%s: line %0d of its back-to-back stretch is idle", case_name, line));
    end
    for (int index = 0; index < result_count; index++) begin
      if (expected_a[index][65]) begin
        view++;
        position = 0;
      end
      if (view < 1 || view + 1 >= VIEWS_MAX || position >= SAMPLES_PER_VIEW)
        stop_now($sformatf("%s: result %0d has no place in a view", case_name, index));
      dependency = dependency_of(view, position);
      position++;
      if (dependency < 0) stop_now($sformatf("%s: result %0d depends on a sample never driven", case_name, index));
      if (observed_edge[index] - dependency > worst) worst = int'(observed_edge[index] - dependency);
      if (dependency >= stretch_first && dependency <= stretch_last) begin
        count++;
        if (observed_edge[index] < first_edge) first_edge = observed_edge[index];
        if (observed_edge[index] > last_edge) last_edge = observed_edge[index];
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst != int'(case_config[9]))
      fail($sformatf("%s: worst latency %0d edges, the model gives %0d", case_name, worst, case_config[9]));
    if (throughput) begin
      if (count == 0) stop_now($sformatf("%s: no result from the back-to-back stretch", case_name));
      rate = real'(count) / real'(last_edge - first_edge + 1);
      $display("FIGURE samples_per_cycle %0.4f", rate);
      if (rate < 1.0) fail($sformatf("%0d results in %0d edges", count, last_edge - first_edge + 1));
    end
  endtask

  // RESET PULSES
  real pulse_delay = 0.0;
  real pulse_width = 0.0;
  bit  pulse_core = 1'b0;
  bit  pulse_apb = 1'b0;
  bit  pulse_done = 1'b1;
  real pulse_fall = NEVER_TIME;
  real pulse_rise = NEVER_TIME;

  task automatic schedule_reset(real delay, real width, bit core, bit apb);
    pulse_delay = delay;
    pulse_width = width;
    pulse_core = core;
    pulse_apb = apb;
    pulse_fall = NEVER_TIME;
    pulse_rise = NEVER_TIME;
    pulse_done = 1'b0;
    fork
      begin
        #(pulse_delay);
        if (pulse_core) drive_rst_n(1'b0);
        if (pulse_apb) drive_presetn(1'b0);
        pulse_fall = $realtime;
        #(pulse_width);
        if (pulse_core) drive_rst_n(1'b1);
        if (pulse_apb) drive_presetn(1'b1);
        pulse_rise = $realtime;
        pulse_done = 1'b1;
      end
    join_none
  endtask

  // Error response of an access during which rst_n may have fallen.
  task automatic check_core_reset_response(string what);
    if (verbose)
      $display("NOTE: %s: rst_n fell at %0.3f ns, %0.1f ns after the start, %0.1f ns before the end, pslverr %b lost %b",
               what, pulse_fall,
               pulse_fall - apb_start_time, apb_done_time - pulse_fall, apb_error, apb_lost);
    if (apb_lost) return;
    if (pulse_fall < apb_done_time - RESPONSE_MARGIN && apb_error !== 1'b1)
      fail($sformatf("%s ended OKAY although rst_n fell %0.1f ns before its end", what, apb_done_time - pulse_fall));
    if (pulse_fall > apb_done_time && apb_error !== 1'b0)
      fail($sformatf("%s ended with an error although rst_n fell after its end", what));
  endtask

  task automatic initial_reset();
    arm_watchdog("initial reset", 20000.0);
    drive_rst_n(1'b0);
    drive_presetn(1'b0);
    #100.0;
    checks_armed = 1'b1;
    #120.0;
    @(negedge pclk);
    drive_presetn(1'b1);
    @(negedge clk);
    drive_rst_n(1'b1);
    repeat (3) @(negedge pclk);
    wait_core_ready();
  endtask

  // TESTS
  task automatic test_figures(string name, bit throughput);
    initial_reset();
    run_case(name);
    report_figures(throughput);
  endtask

  task automatic test_rescan();
    initial_reset();
    run_case("scan_a");
    write_register(CONTROL_ADDRESS, 32'h0);
    enable_set = 1'b0;
    run_case("scan_b");
  endtask

  task automatic test_malformed();
    logic [31:0] errors;
    initial_reset();
    run_case("malformed");
    errors = case_config[3] & ERROR_BITS;
    if (errors == 0) $display("NOTE: case malformed sets no error bit, so clearing is not tested");

    // neither a STATUS write nor a CONTROL write without clear touches the sticky bits
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_register(CONTROL_ADDRESS, 32'h1);
    expect_register(STATUS_ADDRESS, errors | 32'h1, "STATUS before clear");

    write_register(CONTROL_ADDRESS, 32'h3);
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after clear");
    expect_register(CONTROL_ADDRESS, 32'h1, "CONTROL after clear");
    expect_register(VIEW_COUNT_ADDRESS, case_config[4], "VIEW_COUNT after clear");
  endtask

  task automatic check_coefficient(int channel, int index, string what);
    logic [31:0] value;
    read_register(coef_address(channel, index), value);
    if (value !== {18'b0, coef_model[channel * COEFS_PER_CHANNEL + index]})
      fail($sformatf("%s: coefficient %0d of channel %0d reads %h, expected %h", what, index, channel, value,
                     coef_model[channel * COEFS_PER_CHANNEL + index]));
  endtask

  task automatic check_all_coefficients(string what);
    arm_watchdog({"readback ", what}, COEF_COUNT * 16 * PCLK_PERIOD);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        check_coefficient(channel, index, what);
  endtask

  task automatic test_reset_core();
    longint      reset_edge;
    bit          first_failed;
    real         reference;
    int          steps;
    int          channel;
    int          index;
    int          slot;
    logic [13:0] old_value;
    logic [13:0] new_value;
    logic [31:0] value;
    bit          write_failed;

    // rst_n alone in mid-traffic
    initial_reset();
    load_case("traffic");
    configure_case(case_config[0], case_config[1]);
    start_case(WATCH_EXACT);
    reset_edge = expected_edge(0) + longint'(pick(int'(expected_edge(result_count - 1) - expected_edge(0))));
    wait_relative(reset_edge);
    @(negedge clk);
    #1.0;
    watch = WATCH_NONE;
    drive_rst_n(1'b0);
    enable_set = 1'b0;
    if (next_result == 0) fail("no result was checked before the reset");
    $display("NOTE: rst_n falls after result %0d of %0d", next_result, result_count);

    // accesses while the core is in reset
    repeat (5) @(negedge pclk);
    write_register(TRACK_ADDRESS, 32'h5A, 1'b1);
    read_register(CONTROL_ADDRESS, value, 1'b1);
    write_register(coef_address(7, 3), {18'b0, ~coef_model[7 * COEFS_PER_CHANNEL + 3]}, 1'b1);
    read_register(coef_address(7, 3), value, 1'b1);
    #(real'(pick(20000)) / 1000.0);
    drive_rst_n(1'b1);

    // an access in the first pclk cycle after the release
    @(negedge pclk);
    apb_access(1'b1, TRACK_ADDRESS, 32'h33);
    first_failed = apb_error;
    if (apb_lost) fail("the first access after the core reset got no response");
    wait_core_ready();
    expect_register(TRACK_ADDRESS, first_failed ? TRACK_RESET : 32'h33, "TRACK written right after the core reset");
    write_register(TRACK_ADDRESS, TRACK_RESET);
    expect_reset_values("after the core reset");
    wait_relative(longint'(stim_count) + 48);
    drive = DRIVE_IDLE;

    // a fresh scan
    run_case("fresh");

    // rst_n in each clk cycle of a coefficient write
    arm_watchdog("coefficient writes under rst_n", 200000.0);
    write_register(CONTROL_ADDRESS, 32'h0);
    enable_set = 1'b0;
    wait_edges(24);
    write_register(coef_address(0, 0), {18'b0, coef_model[0]});
    reference = apb_done_time - apb_start_time;
    steps = int'(reference / clk_period) + 2;
    for (int step = 0; step < steps; step++) begin
      channel = (step * 37 + 11) % CHANNELS;
      index = step % COEFS_PER_CHANNEL;
      slot = channel * COEFS_PER_CHANNEL + index;
      old_value = coef_model[slot];
      new_value = old_value ^ 14'h3FFF;
      schedule_reset((real'(step) + 0.1 + real'(pick(800)) / 1000.0) * clk_period,
                     RESET_MIN + real'(pick(40)), 1'b1, 1'b0);
      apb_access(1'b1, coef_address(channel, index), {18'b0, new_value});
      write_failed = apb_error;
      if (apb_lost) fail("coefficient write got no response");
      wait (pulse_done);
      check_core_reset_response($sformatf("coefficient write %0d", step));
      @(negedge pclk);
      wait_core_ready();
      read_register(coef_address(channel, index), value);
      if (value[13:0] === new_value && value[31:14] == 0) begin
        coef_model[slot] = new_value;
      end else if (value[13:0] === old_value && value[31:14] == 0) begin
        if (!write_failed) fail($sformatf("coefficient write %0d ended OKAY but did not take effect", step));
      end else begin
        fail($sformatf("coefficient %0d of channel %0d reads %h after rst_n in write %0d, expected %h or %h", index,
                       channel, value, step, old_value, new_value));
        coef_model[slot] = value[13:0];
      end
      for (int other = 0; other < COEFS_PER_CHANNEL; other++)
        if (other != index) check_coefficient(channel, other, $sformatf("after coefficient write %0d", step));
      check_coefficient((channel + 1) % CHANNELS, index, $sformatf("after coefficient write %0d", step));
      check_coefficient((channel + CHANNELS - 1) % CHANNELS, index, $sformatf("after coefficient write %0d", step));
    end

    // A TRACK write cut by a minimum-length rst_n must leave the reset value. An effect before the reset
    // is cleared by it, and a request still high when the core leaves reset must be ignored.
    arm_watchdog("TRACK writes under rst_n", 200000.0);
    steps = 3 * (int'(reference / clk_period) + 2);
    for (int step = 0; step < steps; step++) begin
      schedule_reset((real'(step) + real'(pick(1000)) / 1000.0) * clk_period / 3.0, RESET_MIN, 1'b1, 1'b0);
      apb_access(1'b1, TRACK_ADDRESS, 32'h40 + 32'(step));
      if (apb_lost) fail("TRACK write got no response");
      wait (pulse_done);
      check_core_reset_response($sformatf("TRACK write %0d", step));
      @(negedge pclk);
      wait_core_ready();
      expect_register(TRACK_ADDRESS, TRACK_RESET, $sformatf("TRACK after rst_n in write %0d", step));
    end

    // TRACK writes around the release of rst_n. An error response means no effect.
    arm_watchdog("TRACK writes around the release", 200000.0);
    for (int step = 0; step < 64; step++) begin
      schedule_reset(0.0, RESET_MIN + real'(step) * 2.5 + real'(pick(2500)) / 1000.0, 1'b1, 1'b0);
      repeat (8) @(negedge pclk);
      apb_access(1'b1, TRACK_ADDRESS, 32'h80 + 32'(step));
      if (apb_lost) fail("TRACK write got no response");
      write_failed = apb_error;
      wait (pulse_done);
      if (verbose)
        $display("NOTE: release %0.1f ns after the start of write %0d, pslverr %b", pulse_rise - apb_start_time, step,
                 write_failed);
      @(negedge pclk);
      wait_core_ready();
      expect_register(TRACK_ADDRESS, write_failed ? TRACK_RESET : 32'h80 + 32'(step),
                      $sformatf("TRACK after write %0d across the release", step));
      write_register(TRACK_ADDRESS, TRACK_RESET);
    end

    // A TRACK write cut by a short rst_n that falls after the request rose. The bridge still sees the core
    // reset, but the request can now outlast it, and the core must ignore it after the release.
    arm_watchdog("TRACK writes under a short rst_n", 200000.0);
    for (int step = 0; step < 24; step++) begin
      repeat (4) @(negedge pclk);
      schedule_reset(1.5 * PCLK_PERIOD + 0.5 + real'(pick(40000)) / 1000.0, RESET_SHORT + real'(pick(10000)) / 1000.0,
                     1'b1, 1'b0);
      apb_access(1'b1, TRACK_ADDRESS, 32'hC0 + 32'(step));
      if (apb_lost) fail("TRACK write got no response");
      wait (pulse_done);
      check_core_reset_response($sformatf("TRACK write %0d under a short rst_n", step));
      @(negedge pclk);
      wait_core_ready();
      expect_register(TRACK_ADDRESS, TRACK_RESET, $sformatf("TRACK after a short rst_n in write %0d", step));
    end

    check_all_coefficients("after the interrupted writes");
  endtask

  task automatic test_reset_apb();
    longint      reset_edge;
    real         fall_time;
    real         reference;
    int          steps;
    logic [31:0] track;
    logic [31:0] wanted;
    logic [31:0] value;
    bit          completed;

    // presetn alone in mid-traffic, with an access attempted while it is low
    initial_reset();
    load_case("traffic");
    configure_case(case_config[0], case_config[1]);
    start_case(WATCH_EXACT);
    reset_edge = expected_edge(0) + longint'(pick(int'(expected_edge(result_count - 1) - expected_edge(0))));
    wait_relative(reset_edge);
    @(negedge pclk);
    #(1.0 + real'(pick(18000)) / 1000.0);
    drive_presetn(1'b0);
    fall_time = $realtime;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = TRACK_ADDRESS;
    apb_pwdata = ~case_config[0];
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(fall_time + 100.0 + real'(pick(60)) - $realtime);
    drive_presetn(1'b1);
    @(negedge pclk);
    expect_register(TRACK_ADDRESS, case_config[0], "TRACK after a write attempted during presetn");
    finish_case();

    // presetn in each pclk cycle of a register write, then of a register read
    write_register(TRACK_ADDRESS, case_config[0]);
    reference = apb_done_time - apb_start_time;
    steps = int'(reference / PCLK_PERIOD) + 2;
    track = case_config[0];
    for (int kind = 0; kind < 2; kind++) begin
      phase = kind == 0 ? "TRACK write under presetn" : "MOTION read under presetn";
      for (int step = 0; step < steps; step++) begin
        wanted = kind == 0 ? ((track + 32'h25) & TRACK_MASK) : case_config[1];
        schedule_reset(real'(step) * PCLK_PERIOD + 1.0 + real'(pick(18000)) / 1000.0,
                       RESET_MIN + real'(pick(60)), 1'b0, 1'b1);
        apb_access(kind == 0, kind == 0 ? TRACK_ADDRESS : MOTION_ADDRESS, wanted);
        completed = !apb_lost;
        if (completed && apb_error !== 1'b0) fail($sformatf("access %0d ended with an error", step));
        if (completed && kind == 1 && apb_read_data !== wanted)
          fail($sformatf("MOTION read %0d returned %h", step, apb_read_data));
        wait (pulse_done);
        @(negedge pclk);
        read_register(TRACK_ADDRESS, value);
        if (kind == 0) begin
          if (value === wanted) track = wanted;
          else if (value !== track || completed)
            fail($sformatf("TRACK reads %h after presetn in write %0d, expected %h%s", value, step, wanted,
                           completed ? "" : $sformatf(" or %h", track)));
        end else if (value !== track) begin
          fail($sformatf("TRACK reads %h after presetn in read %0d, expected %h", value, step, track));
        end
        expect_register(MOTION_ADDRESS, case_config[1], $sformatf("MOTION after presetn in access %0d", step));
        expect_register(CONTROL_ADDRESS, 32'h1, $sformatf("CONTROL after presetn in access %0d", step));
      end
    end
  endtask

  // Register contents that the random accesses of test reset_both keep track of.
  logic [31:0] control_model = '0;
  logic [31:0] track_model = TRACK_RESET;
  logic [31:0] motion_model = MOTION_RESET;

  task automatic random_access();
    int          kind;
    int          channel;
    int          index;
    logic [31:0] data;
    logic [31:0] value;
    kind = int'(pick(9));
    data = pick(32'hFFFF_FFFF);
    channel = int'(pick(CHANNELS));
    index = int'(pick(COEFS_PER_CHANNEL));
    case (kind)
      0: expect_register(CONTROL_ADDRESS, control_model, "CONTROL in random traffic");
      1: expect_register(TRACK_ADDRESS, track_model, "TRACK in random traffic");
      2: expect_register(MOTION_ADDRESS, motion_model, "MOTION in random traffic");
      3: begin
        write_register(TRACK_ADDRESS, data);
        track_model = data & TRACK_MASK;
      end
      4: begin
        write_register(MOTION_ADDRESS, data);
        motion_model = data & MOTION_MASK;
      end
      5: begin
        write_register(CONTROL_ADDRESS, data);
        control_model = data & CONTROL_MASK;
        enable_set = data[0];
      end
      6: read_register(pick(2) == 0 ? STATUS_ADDRESS : VIEW_COUNT_ADDRESS, value);
      7: begin
        apb_access(pick(2) == 0, 15'h0014 + 15'(4 * pick(4091)), data);
        if (apb_error !== 1'b1) fail("unmapped access in random traffic without error");
      end
      default: begin
        read_register(coef_address(channel, index), value, control_model[0]);
        if (!control_model[0] && value !== {18'b0, coef_model[channel * COEFS_PER_CHANNEL + index]})
          fail($sformatf("coefficient %0d of channel %0d reads %h in random traffic", index, channel, value));
        write_register(coef_address(channel, index), {18'b0, coef_model[channel * COEFS_PER_CHANNEL + index]},
                       control_model[0]);
      end
    endcase
  endtask

  // Runs the fresh case until some results have left, then clears enable.
  task automatic fresh_stretch(int results);
    configure_case(case_config[0], case_config[1]);
    control_model = 32'h1;
    track_model = case_config[0];
    motion_model = case_config[1];
    start_case(WATCH_EXACT);
    arm_watchdog("fresh stretch", real'(expected_edge(results)) * clk_period + 20000.0);
    wait (next_result >= results);
    @(negedge pclk);
    prefix_earliest = edge_count - case_base;
    watch = WATCH_PREFIX;
    write_register(CONTROL_ADDRESS, 32'h0);
    prefix_latest = edge_count - case_base + PIPELINE_DEPTH + 1;
    control_model = 32'h0;
    enable_set = 1'b0;
    wait_edges(32);
    watch = WATCH_NONE;
    drive = DRIVE_IDLE;
  endtask

  task automatic test_reset_both();
    real         reference;
    int          steps;
    bit          core;
    bit          apb;
    bit          write;
    bit          completed;
    logic [31:0] old_track;
    logic [31:0] wanted;
    logic [31:0] value;

    initial_reset();
    load_case("fresh");
    load_coefficients(int'(case_config[2]));
    write_register(TRACK_ADDRESS, TRACK_RESET);
    reference = apb_done_time - apb_start_time;
    steps = int'(reference / PCLK_PERIOD) + 2;
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      apb = kind != 0;
      for (int step = 0; step < steps; step++) begin
        phase = $sformatf("%s reset in cycle %0d", kind == 0 ? "core" : kind == 1 ? "APB" : "double", step);
        arm_watchdog(phase, 60000.0);

        // random state
        watch = WATCH_ANY;
        drive = DRIVE_RANDOM;
        repeat (2 + pick(5)) random_access();
        wait_edges(int'(pick(300)));
        @(negedge pclk);

        // reset in one cycle of a register transfer
        write = step % 2 == 0;
        old_track = track_model;
        wanted = write ? pick(256) : 32'h0;
        schedule_reset(real'(step) * PCLK_PERIOD + 1.0 + real'(pick(18000)) / 1000.0, RESET_MIN, core, apb);
        apb_access(write, write ? TRACK_ADDRESS : MOTION_ADDRESS, wanted);
        completed = !apb_lost;
        if (!apb_lost && !core && apb_error !== 1'b0) fail("register access ended with an error");
        if (!apb_lost && !write && !apb_error && apb_read_data !== motion_model)
          fail($sformatf("MOTION read %h, expected %h", apb_read_data, motion_model));
        wait (pulse_done);
        if (core) check_core_reset_response(phase);
        @(negedge pclk);
        if (core) begin
          wait_core_ready();
          control_model = '0;
          track_model = TRACK_RESET;
          motion_model = MOTION_RESET;
          enable_set = 1'b0;
          expect_reset_values(phase);
        end else begin
          read_register(TRACK_ADDRESS, value);
          if (write && value === wanted) track_model = wanted;
          else if (value !== old_track || (write && completed))
            fail($sformatf("TRACK reads %h after %s write, expected %h%s", value, completed ? "a completed" : "a lost",
                           completed ? wanted : old_track, write && !completed ? $sformatf(" or %h", wanted) : ""));
          expect_register(CONTROL_ADDRESS, control_model, "CONTROL after presetn");
          expect_register(MOTION_ADDRESS, motion_model, "MOTION after presetn");
        end

        // a short stretch of a fresh scan
        fresh_stretch(40);
      end
    end
    check_all_coefficients("after the resets");
  endtask

  task automatic send_stimulus(int count);
    stim_count = count;
    result_count = 0;
    start_case(WATCH_NONE);
    wait_relative(longint'(count) + 12);
    drive = DRIVE_IDLE;
  endtask

  function automatic logic [19:0] sample_line(int position, bit energy, bit view_start, bit row_start);
    return {1'b1, view_start, row_start, energy, 16'(position * 7 + 3)};
  endfunction

  task automatic send_views(int views, bit energy);
    for (int line = 0; line < views * SAMPLES_PER_VIEW; line++)
      stimulus[line] = sample_line(line, energy ^ (line >= SAMPLES_PER_VIEW), line % SAMPLES_PER_VIEW == 0,
                                   line % ROWS == 0);
    send_stimulus(views * SAMPLES_PER_VIEW);
  endtask

  task automatic expect_status(logic [31:0] errors, logic [31:0] views, string what);
    logic [31:0] value;
    read_register(STATUS_ADDRESS, value);
    if ((value & ERROR_BITS) !== errors)
      fail($sformatf("STATUS %s reads %h, expected error bits %h", what, value, errors));
    expect_register(VIEW_COUNT_ADDRESS, views, {"VIEW_COUNT ", what});
  endtask

  task automatic clear_errors();
    write_register(CONTROL_ADDRESS, 32'h3);
    expect_register(CONTROL_ADDRESS, 32'h1, "CONTROL after clear");
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after clear");
  endtask

  // Drives one sample that is captured `delay` clk edges after the pclk edge of the first access phase.
  task automatic sample_beside_access(logic [19:0] line, int delay, output real request_time,
                                      output real capture_time);
    wait (apb_psel === 1'b1 && apb_penable === 1'b1);
    @(posedge pclk);
    request_time = $realtime;
    stimulus[0] = line;
    stim_count = 1;
    result_count = 0;
    case_base = edge_count + delay;
    drive = DRIVE_CASE;
    wait (edge_count >= case_base);
    capture_time = $realtime;
    drive = DRIVE_IDLE;
  endtask

  // The request rises at the first access phase and crosses a two-flop synchronizer, so the core has
  // performed the access by the third clk edge after it. Only samples captured later are judged. The
  // bridge holds a new request until it has seen the last acknowledge fall, so the caller leaves eight
  // idle pclk cycles ahead of the access.
  function automatic bit after_access_taken(real request_time, real capture_time);
    return capture_time - request_time > 3.0 * clk_period + 0.01;
  endfunction

  task automatic test_apb();
    logic [31:0] value;
    real         request_time;
    real         capture_time;
    real         access_end;
    int          judged;
    int          in_access;
    logic [31:0] pattern;
    logic [14:0] address;
    logic [14:0] registers [5];
    int          channels [12];
    int          channel;

    initial_reset();
    arm_watchdog("registers", 200000.0);
    expect_reset_values("after reset");

    // read and write masks
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      pattern = bit_index < 32 ? 32'h1 << bit_index :
                bit_index == 32 ? 32'hFFFF_FFFF : bit_index == 33 ? 32'hA5A5_A5A5 : bit_index == 34 ? 32'h5A5A_5A5A : 0;
      write_register(TRACK_ADDRESS, pattern);
      write_register(MOTION_ADDRESS, ~pattern);
      write_register(CONTROL_ADDRESS, pattern);
      expect_register(TRACK_ADDRESS, pattern & TRACK_MASK, "TRACK");
      expect_register(MOTION_ADDRESS, ~pattern & MOTION_MASK, "MOTION");
      expect_register(CONTROL_ADDRESS, pattern & CONTROL_MASK, "CONTROL");
      expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS");
      expect_register(VIEW_COUNT_ADDRESS, 32'h0, "VIEW_COUNT");
    end

    // read-only registers
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_register(VIEW_COUNT_ADDRESS, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after a write");
    expect_register(VIEW_COUNT_ADDRESS, 32'h0, "VIEW_COUNT after a write");

    // address bits 1:0 are ignored
    write_register(TRACK_ADDRESS | 15'h3, 32'h0000_0077);
    expect_register(TRACK_ADDRESS | 15'h1, 32'h0000_0077, "TRACK through offset 0x9");
    write_register(MOTION_ADDRESS | 15'h2, 32'h0012_3456);
    expect_register(MOTION_ADDRESS | 15'h3, 32'h0012_3456, "MOTION through offset 0xF");

    // unmapped offsets, with each address bit set on every register
    registers = '{CONTROL_ADDRESS, STATUS_ADDRESS, TRACK_ADDRESS, MOTION_ADDRESS, VIEW_COUNT_ADDRESS};
    write_register(TRACK_ADDRESS, 32'h0000_0042);
    write_register(MOTION_ADDRESS, 32'h00AB_CDEF);
    for (int bit_index = 2; bit_index < 14; bit_index++) begin
      for (int register_index = 0; register_index < 5; register_index++) begin
        address = registers[register_index] | 15'(1 << bit_index);
        if (address <= VIEW_COUNT_ADDRESS) continue;
        read_register(address, value, 1'b1);
        write_register(address, 32'hFFFF_FFFF, 1'b1);
      end
    end
    foreach (registers[register_index]) begin
      address = 15'h3FFC - 15'(4 * register_index);
      read_register(address, value, 1'b1);
      write_register(address, 32'hFFFF_FFFF, 1'b1);
    end
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL after unmapped writes");
    expect_register(TRACK_ADDRESS, 32'h0000_0042, "TRACK after unmapped writes");
    expect_register(MOTION_ADDRESS, 32'h00AB_CDEF, "MOTION after unmapped writes");
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after unmapped writes");

    // coefficients on walking channel numbers
    arm_watchdog("coefficients", 400000.0);
    channels = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 85, 170};
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++) begin
        coef_model[channels[entry] * COEFS_PER_CHANNEL + index] = 14'(channels[entry] * 53 + index * 1361 + 5);
        write_register(coef_address(channels[entry], index),
                       {18'h3FFFF, coef_model[channels[entry] * COEFS_PER_CHANNEL + index]});
      end
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        check_coefficient(channels[entry], index, "walking channels");
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        write_register(coef_address(channels[entry], index), 32'(1 << (entry + index) % 14));
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++) begin
        coef_model[channels[entry] * COEFS_PER_CHANNEL + index] = 14'(1 << (entry + index) % 14);
        check_coefficient(channels[entry], index, "walking bits");
      end
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++) begin
        coef_model[channels[entry] * COEFS_PER_CHANNEL + index] = ~14'(1 << (entry + index) % 14);
        write_register(coef_address(channels[entry], index),
                       {18'h0, coef_model[channels[entry] * COEFS_PER_CHANNEL + index]});
      end
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        check_coefficient(channels[entry], index, "inverted walking bits");

    // coefficient indices 12 to 15 are unmapped
    foreach (channels[entry])
      for (int index = COEFS_PER_CHANNEL; index < 16; index++) begin
        read_register(coef_address(channels[entry], index), value, 1'b1);
        write_register(coef_address(channels[entry], index), 32'hFFFF_FFFF, 1'b1);
      end
    foreach (channels[entry])
      for (int index = 0; index < COEFS_PER_CHANNEL; index++)
        check_coefficient(channels[entry], index, "after writes to indices 12 to 15");

    // coefficients are refused while enable is 1
    write_register(CONTROL_ADDRESS, 32'h1);
    read_register(coef_address(85, 4), value, 1'b1);
    write_register(coef_address(85, 4), {18'b0, ~coef_model[85 * COEFS_PER_CHANNEL + 4]}, 1'b1);
    write_register(coef_address(0, 0), {18'b0, ~coef_model[0]}, 1'b1);
    write_register(CONTROL_ADDRESS, 32'h0);
    check_coefficient(85, 4, "after a write while enabled");
    check_coefficient(0, 0, "after a write while enabled");

    // every access fails while the core is in reset
    arm_watchdog("core reset", 50000.0);
    @(negedge clk);
    drive_rst_n(1'b0);
    repeat (4) @(negedge pclk);
    read_register(TRACK_ADDRESS, value, 1'b1);
    write_register(TRACK_ADDRESS, 32'h0000_0099, 1'b1);
    write_register(CONTROL_ADDRESS, 32'h0000_0001, 1'b1);
    read_register(coef_address(170, 9), value, 1'b1);
    write_register(coef_address(170, 9), {18'b0, ~coef_model[170 * COEFS_PER_CHANNEL + 9]}, 1'b1);
    read_register(15'h0020, value, 1'b1);
    @(negedge clk);
    drive_rst_n(1'b1);
    repeat (3) @(negedge pclk);
    wait_core_ready();
    expect_reset_values("after the core reset");
    check_coefficient(170, 9, "after a write during the core reset");

    // sticky errors, their clear, and the view count
    phase = "ingress errors";
    arm_watchdog(phase, 400000.0);
    write_register(CONTROL_ADDRESS, 32'h1);
    send_views(2, 1'b0);
    expect_status(32'h0, 32'h2, "after two views");

    stimulus[0] = sample_line(5, 1'b0, 1'b0, 1'b0);
    send_stimulus(1);
    expect_status(32'h2, 32'h0, "after a long view");
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_register(CONTROL_ADDRESS, 32'h1);
    expect_status(32'h2, 32'h0, "after writes without clear");
    clear_errors();

    for (int line = 0; line < ROWS; line++) stimulus[line] = sample_line(line, 1'b0, line == 0, line == 0);
    stimulus[ROWS] = sample_line(0, 1'b1, 1'b1, 1'b1);
    send_stimulus(ROWS + 1);
    expect_status(32'h2, 32'h1, "after a short view");
    clear_errors();

    for (int line = 1; line < SAMPLES_PER_VIEW; line++)
      stimulus[line - 1] = sample_line(line, 1'b0, 1'b0, line % ROWS == 0);
    stimulus[SAMPLES_PER_VIEW - 1] = sample_line(0, 1'b1, 1'b1, 1'b1);
    send_stimulus(SAMPLES_PER_VIEW);
    expect_status(32'h8, 32'h1, "after two views of one energy");
    clear_errors();

    for (int line = 1; line < 6; line++) stimulus[line - 1] = sample_line(line, 1'b0, 1'b0, 1'b0);
    stimulus[5] = sample_line(6, 1'b0, 1'b0, 1'b1);
    send_stimulus(6);
    expect_status(32'h4, 32'h0, "after a row start on row 6");
    clear_errors();

    stimulus[0] = sample_line(0, 1'b0, 1'b1, 1'b0);
    send_stimulus(1);
    expect_status(32'h4, 32'h0, "after a view start without row start");
    write_register(CONTROL_ADDRESS, 32'h2);
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL after clear with enable 0");
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after clear with enable 0");

    // a tag-order error swept across a clearing write
    phase = "clear beside an error";
    arm_watchdog(phase, 200000.0);
    write_register(CONTROL_ADDRESS, 32'h1);
    judged = 0;
    in_access = 0;
    for (int delay = 2; delay < 16; delay++) begin
      repeat (8) @(negedge pclk);
      fork
        write_register(CONTROL_ADDRESS, 32'h3);
        sample_beside_access(sample_line(0, 1'b0, 1'b1, 1'b0), delay, request_time, capture_time);
      join
      access_end = apb_done_time;
      wait_edges(16);
      read_register(STATUS_ADDRESS, value);
      if (verbose)
        $display("NOTE: error captured %0.2f ns after the request, %0.2f ns before the end, STATUS %h",
                 capture_time - request_time, access_end - capture_time, value);
      if (after_access_taken(request_time, capture_time)) begin
        judged++;
        if (capture_time < access_end) in_access++;
        if ((value & ERROR_BITS) !== 32'h4)
          fail($sformatf("STATUS reads %h after an error captured %0.2f ns after the clear was requested",
                         value, capture_time - request_time));
      end else if ((value & ERROR_BITS) !== 32'h4 && (value & ERROR_BITS) !== 32'h0) begin
        fail($sformatf("STATUS reads %h after a tag-order error beside a clear", value));
      end
      clear_errors();
    end
    $display("NOTE: clear beside an error, %0d attempts judged, %0d inside the access", judged, in_access);
    if (in_access == 0) fail("no error was captured inside a clearing access after the clear took effect");

    // a view start swept across a VIEW_COUNT read
    phase = "view count beside a view start";
    arm_watchdog(phase, 200000.0);
    judged = 0;
    in_access = 0;
    for (int delay = 2; delay < 16; delay++) begin
      write_register(CONTROL_ADDRESS, 32'h0);
      write_register(CONTROL_ADDRESS, 32'h1);
      repeat (8) @(negedge pclk);
      fork
        read_register(VIEW_COUNT_ADDRESS, value);
        sample_beside_access(sample_line(0, 1'b0, 1'b1, 1'b1), delay, request_time, capture_time);
      join
      access_end = apb_done_time;
      if (verbose)
        $display("NOTE: view start captured %0.2f ns after the request, %0.2f ns before the end, VIEW_COUNT %h",
                 capture_time - request_time, access_end - capture_time, value);
      if (after_access_taken(request_time, capture_time)) begin
        judged++;
        if (capture_time < access_end) in_access++;
        if (value !== 32'h0)
          fail($sformatf("VIEW_COUNT reads %h with the view started %0.2f ns after the read was requested", value,
                         capture_time - request_time));
      end else if (value !== 32'h0 && value !== 32'h1) begin
        fail($sformatf("VIEW_COUNT reads %h beside the start of view 0", value));
      end
      wait_edges(16);
      expect_register(VIEW_COUNT_ADDRESS, 32'h1, "VIEW_COUNT after a view start beside a read");
    end
    $display("NOTE: view count beside a view start, %0d attempts judged, %0d inside the access", judged, in_access);
    if (in_access == 0) fail("no view started inside a VIEW_COUNT read after the read took effect");
  endtask

  // Finds a result after which results keep leaving at most 8 edges apart for `span` edges, so that
  // some result is in S1 to S9 all the time.
  function automatic int busy_result(int from, int span);
    int last;
    for (int index = from; index < result_count; index++) begin
      last = index;
      while (last + 1 < result_count && expected_edge(last + 1) - expected_edge(last) <= PIPELINE_DEPTH - 1
             && expected_edge(last) < expected_edge(index) + span)
        last++;
      if (expected_edge(last) >= expected_edge(index) + span) return index;
    end
    return -1;
  endfunction

  task automatic expect_busy();
    logic [31:0] value;
    int          index;
    index = busy_result(next_result + 16, 64);
    if (index < 0) stop_now($sformatf("%s has no busy stretch of 64 edges", case_name));
    wait_relative(expected_edge(index) + 4);
    @(negedge pclk);
    read_register(STATUS_ADDRESS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads %h while results flow", value));
  endtask

  task automatic test_control();
    logic [31:0] value;
    int          index;

    // enable cleared in mid-view
    initial_reset();
    load_case("traffic");
    configure_case(case_config[0], case_config[1]);
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS before the first sample");
    start_case(WATCH_PREFIX);
    expect_busy();
    index = result_count / 2 + int'(pick(result_count / 4));
    wait_relative(expected_edge(index));
    @(negedge pclk);
    prefix_earliest = edge_count - case_base;
    write_register(CONTROL_ADDRESS, 32'h0);
    prefix_latest = edge_count - case_base + PIPELINE_DEPTH + 1;
    enable_set = 1'b0;
    wait_edges(32);
    expect_register(STATUS_ADDRESS, STATUS_RESET, "STATUS after enable was cleared");
    wait_case_end();
    if (next_result < index || next_result >= result_count)
      fail($sformatf("%0d results left with enable cleared near result %0d", next_result, index));
    $display("NOTE: enable cleared near result %0d, last result %0d", index, next_result - 1);
    watch = WATCH_NONE;
    drive = DRIVE_IDLE;

    // TRACK and MOTION in mid-scan
    load_case("retune_a");
    load_case("retune_b", 1'b1);
    configure_case(case_config[0], case_config[1]);
    start_case(WATCH_RETUNE);
    expect_busy();
    index = result_count / 3 + int'(pick(result_count / 3));
    wait_relative(expected_edge(index));
    @(negedge pclk);
    retune_old_last = edge_count - case_base + PIPELINE_DEPTH - 3;
    write_register(TRACK_ADDRESS, second_config[0]);
    write_register(MOTION_ADDRESS, second_config[1]);
    retune_new_after = edge_count - case_base + 3;
    finish_case();
    $display("NOTE: %0d results checked on the old settings, %0d on the new, %0d of those differ", retune_old_checked,
             retune_new_checked, retune_new_differs);
    if (retune_old_checked == 0 || retune_new_checked == 0 || retune_new_differs == 0)
      fail("the settings change was not observed on both sides");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.62;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/";
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545_F491 ^ (seed * 32'h85EB_CA6B);
    traffic_state = 32'h9E37_79B9 ^ (seed * 32'hC2B2_AE35);
    if (random_state == 0) random_state = 1;
    if (traffic_state == 0) traffic_state = 1;
    pclk_phase = 0.5 + real'((seed * 7919) % 1900) / 100.0;
    $display("NOTE: test %s, seed %0d, clk %0.3f ns, pclk phase %0.2f ns", test_name, seed, clk_period, pclk_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk_fall_time = $realtime;
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
    join_none

    case (test_name)
      "workload":   test_figures("workload", 1'b1);
      "gaps":       test_figures("gaps", 1'b0);
      "tracker":    test_figures("tracker", 1'b0);
      "rescan":     test_rescan();
      "malformed":  test_malformed();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "apb":        test_apb();
      "control":    test_control();
      default:      stop_now($sformatf("unknown test '%s'", test_name));
    endcase

    wait_edges(16);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", fail_count);
    $finish;
    #1.0;
  end

endmodule
