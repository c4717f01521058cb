// Coefficient store in three 256x64 macros, shared by the set loads and APB.
module vid_coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SET LOAD
  input  logic         coef_request,
  input  logic [7:0]   coef_request_channel,
  output logic         coef_load,
  output logic         coef_load_set,
  output logic [167:0] coef_load_data,

  // APB ACCESS, FIELDS HELD UNTIL DONE
  input  logic         apb_start,
  input  logic         apb_write,
  input  logic [7:0]   apb_channel,
  input  logic [3:0]   apb_index,          // 0 to 11
  input  logic [13:0]  apb_write_data,
  output logic         apb_done,
  output logic [13:0]  apb_read_data
);

  import vid_pkg::*;

  logic        apb_waiting;
  logic        apb_issue;
  logic        apb_issued;
  logic        apb_reading;
  logic        apb_captured;

  logic        load_issued;
  logic        load_reading;
  logic        load_set_issued;
  logic        load_set_reading;

  logic [2:0]        macro_select;         // strobe, the only macro pin with a reset
  logic [2:0]        macro_write;
  logic [2:0]        macro_read;
  logic [2:0][7:0]   macro_address;
  logic [2:0][13:0]  macro_write_data;
  logic [2:0][3:0]   macro_lane;
  logic [2:0][63:0]  macro_word;
  logic [2:0][63:0]  macro_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       read_data [3];         // bits 16l+15:16l+14 are padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][13:0]  apb_lane;              // APB read word, one register a macro

  // ARBITRATION
  // A set load always wins and a pending APB access waits for a free edge.
  assign apb_issue = (apb_waiting | apb_start) & ~coef_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_waiting <= 1'b0;
      macro_select <= 3'b000;
      apb_issued <= 1'b0;
      apb_reading <= 1'b0;
      apb_captured <= 1'b0;
      load_issued <= 1'b0;
      load_reading <= 1'b0;
      load_set_issued <= 1'b0;
      load_set_reading <= 1'b0;
    end else begin
      apb_waiting <= (apb_waiting | apb_start) & coef_request;

      if (coef_request) begin
        macro_select <= 3'b111;
      end else if (apb_issue) begin
        macro_select <= 3'b001 << apb_index[3:2];
      end else begin
        macro_select <= 3'b000;
      end

      apb_issued <= apb_issue;
      apb_reading <= apb_issued & ~apb_write;
      apb_captured <= apb_reading;

      load_issued <= coef_request;
      load_reading <= load_issued;
      load_set_issued <= coef_request_channel[0];
      load_set_reading <= load_set_issued;
    end
  end

  // MACRO PINS
  // Address, data and lane mask take no reset and load only when an access
  // is issued. A reset in mid-write clears the strobe alone, so the word is
  // written once as issued or not at all.
  // Each macro has its own pin registers, which load only for an access to
  // that macro, so that they stay apart in synthesis and sit at its pins.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (coef_request) begin
        macro_address[macro] <= coef_request_channel;
        macro_write[macro] <= 1'b0;
        macro_read[macro] <= 1'b1;
      end else if (apb_issue && apb_index[3:2] == 2'(macro)) begin
        macro_address[macro] <= apb_channel;
        macro_write[macro] <= apb_write;
        macro_read[macro] <= ~apb_write;
        macro_write_data[macro] <= apb_write_data;
        macro_lane[macro] <= 4'b0001 << apb_index[1:0];
      end
    end
  end

  // Padding bits of a lane are written as zero.
  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      for (int lane = 0; lane < 4; lane++) begin
        macro_word[macro][16 * lane +: 16] = {2'b00, macro_write_data[macro]};
        macro_mask[macro][16 * lane +: 16] = {16{macro_lane[macro][lane]}};
      end
    end
  end

  // MACROS
  vid_sram_256x64 u_coef0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (macro_select[0]),
    .write      (macro_write[0]),
    .read       (macro_read[0]),
    .address    (macro_address[0]),
    .write_data (macro_word[0]),
    .write_mask (macro_mask[0]),
    .read_data  (read_data[0])
  );

  vid_sram_256x64 u_coef1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (macro_select[1]),
    .write      (macro_write[1]),
    .read       (macro_read[1]),
    .address    (macro_address[1]),
    .write_data (macro_word[1]),
    .write_mask (macro_mask[1]),
    .read_data  (read_data[1])
  );

  vid_sram_256x64 u_coef2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (macro_select[2]),
    .write      (macro_write[2]),
    .read       (macro_read[2]),
    .address    (macro_address[2]),
    .write_data (macro_word[2]),
    .write_mask (macro_mask[2]),
    .read_data  (read_data[2])
  );

  // SET LOAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load <= 1'b0;
      coef_load_set <= 1'b0;
      coef_load_data <= '0;
    end else begin
      coef_load <= load_reading;
      if (load_reading) begin
        coef_load_set <= load_set_reading;
      end

      if (load_reading) begin
        for (int macro = 0; macro < 3; macro++) begin
          for (int lane = 0; lane < 4; lane++) begin
            coef_load_data[COEF_BITS * (4 * macro + lane) +: COEF_BITS] <= read_data[macro][16 * lane +: COEF_BITS];
          end
        end
      end
    end
  end

  // APB READ REGISTERS
  // An APB read takes its lane into a register beside the macro, because the macros'
  // clock-to-output leaves no room for the select across the die. The set load
  // register then feeds the datapath alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_lane <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        if (apb_reading && apb_index[3:2] == 2'(macro)) begin
          apb_lane[macro] <= read_data[macro][16 * apb_index[1:0] +: COEF_BITS];
        end
      end
    end
  end

  // APB RESPONSE
  // The index is still held by the bridge, so it selects the macro's register directly.
  assign apb_done = (apb_issued & apb_write) | apb_captured;
  assign apb_read_data = apb_lane[apb_index[3:2]];

endmodule
