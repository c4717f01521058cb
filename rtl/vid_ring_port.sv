// One view ring macro with its pin registers and lane output register.
module vid_ring_port #(
  parameter logic [1:0] BANK = 2'd0,     // column, west to east
  parameter logic [1:0] GROUP = 2'd0     // channel[7:6]
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE STAGE
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [10:0] write_word,
  input  logic [1:0]  write_lane,
  input  logic [15:0] write_data,

  // STREAM REQUESTS
  input  logic        prev_request,
  input  logic [1:0]  prev_bank,
  input  logic [10:0] prev_word,
  input  logic        centre_request,
  input  logic [1:0]  centre_bank,
  input  logic [10:0] centre_word,

  // LANE OUTPUT
  output logic [15:0] read_data
);

  // DECODE
  logic write_here;
  logic prev_here;
  logic centre_here;
  logic read_here;

  assign write_here = write_valid & (write_bank == BANK) & (write_word[10:9] == GROUP);
  assign prev_here = prev_request & (prev_bank == BANK) & (prev_word[10:9] == GROUP);
  assign centre_here = centre_request & (centre_bank == BANK) & (centre_word[10:9] == GROUP);
  assign read_here = prev_here | centre_here;

  // MACRO PIN REGISTERS
  // These take no reset. The decode in front of them is reset, so the macro
  // is idle from the first edge after a reset asserts.
  logic        macro_select;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [15:0] macro_data;
  logic [3:0]  macro_lane;

  always_ff @(posedge clk) begin
    macro_select <= write_here | read_here;
    macro_write <= write_here;
    macro_read <= read_here & ~write_here;
    if (write_here) begin
      macro_address <= write_word[8:0];
      macro_data <= write_data;
      macro_lane <= 4'b0001 << write_lane;
    end else if (prev_here) begin
      macro_address <= prev_word[8:0];
    end else if (centre_here) begin
      macro_address <= centre_word[8:0];
    end
  end

  // LANE INTERLEAVE
  // Sample bit i of lane k is word bit 4i + k, so one sample is repeated over
  // all lanes and the mask picks the lane.
  logic [63:0] word_data;
  logic [63:0] word_mask;
  logic [63:0] word_read;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 4; k++) begin
        word_data[4 * i + k] = macro_data[i];
        word_mask[4 * i + k] = macro_lane[k];
      end
    end
  end

  vid_sram_512x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (macro_select),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (word_data),
    .write_mask (word_mask),
    .read_data  (word_read)
  );

  // LANE SEQUENCE
  // A read word is taken apart one lane per edge, lane 0 first, from the
  // macro output, which holds until the next read of this macro.
  logic       read_issued;
  logic [3:0] lane_phase;
  logic       lane_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      lane_phase <= 4'd0;
    end else begin
      read_issued <= read_here & ~write_here;
      lane_phase <= {lane_phase[2:0], read_issued};
    end
  end

  assign lane_load = |lane_phase;

  // LANE OUTPUT REGISTER
  logic [15:0] lane_select;
  logic        output_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_select[i] = |(lane_phase & word_read[4 * i +: 4]);
    end
  end

  vid_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= lane_select;
    end
  end

  // ACCESS CHECKS
  // Checks start one edge after reset, since the request logic holds no
  // defined value before the first reset.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  single_access: assert property (@(posedge clk) disable iff (!checks_on) !(write_here && read_here));
  single_stream: assert property (@(posedge clk) disable iff (!checks_on) !(prev_here && centre_here));
  output_holds: assert property (@(posedge clk) disable iff (!checks_on) !(read_here && (read_issued || lane_phase[0] || lane_phase[1])));

endmodule
