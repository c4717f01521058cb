// APB3 slave that carries each access into the core clock by a four-phase request.
module vid_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,             // synchronized APB reset

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0] apb_paddr,           // bits 1:0 are ignored
  input  logic [31:0] apb_pwdata,          // no register field above bit 23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE HANDSHAKE
  input  logic        core_ready,          // clk domain, low while the core is in reset
  output logic        request,
  output logic        request_write,
  output logic [12:0] request_address,     // word address
  output logic [23:0] request_write_data,
  input  logic        acknowledge,         // clk domain
  input  logic [31:0] response_read_data,  // held by the core while acknowledge is high
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_running;
  logic access;
  logic request_start;

  // SYNCHRONIZERS
  // No reset, so both carry real samples by the time the bridge leaves reset.
  vid_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  vid_sync u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_running)
  );

  // ACCESS PHASE
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign request_start = access & ~request & core_running & ~acknowledge_sync;

  // REQUEST AND RESPONSE
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      if (request) begin
        if (!core_running) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          if (!request_write && !response_error) begin
            apb_prdata <= response_read_data;
          end
        end
      end else if (access && !core_running) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (request_start) begin
        request <= 1'b1;
      end
    end
  end

  // HELD RESPONSE CHECKS
  // The response crosses under the same two-period bound: it holds while the acknowledge
  // stands, and the bridge takes it only if the acknowledge was up two edges before.
  response_held: assert property (@(posedge pclk) disable iff (!presetn)
    (request && acknowledge && $past(acknowledge)) |-> $stable({response_error, response_read_data}));
  response_settled: assert property (@(posedge pclk) disable iff (!presetn)
    (request && core_running && acknowledge_sync) |-> $past(acknowledge, 2));

  // HELD FIELDS
  // No reset, so a presetn in mid-request never changes what the core sees.
  always_ff @(posedge pclk) begin
    if (request_start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[14:2];
      request_write_data <= apb_pwdata[23:0];
    end
  end

endmodule
