// Empty SRAM macros for scan shift, which only watch that the array stays disabled.
`timescale 1ns / 1ps

module scan_sram_stub #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  // Unknown data shows any path from a macro into the chains.
  assign A_DOUT = 'x;

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0) $display("MACRO %m A_MEN is %b at %0.3f ns", A_MEN, $realtime);
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  scan_sram_stub #(.ADDRESS_BITS(9)) u_stub (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  scan_sram_stub #(.ADDRESS_BITS(8)) u_stub (.*);

endmodule
