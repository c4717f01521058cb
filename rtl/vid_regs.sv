// Core-side end of the APB handshake with the configuration and status registers.
module vid_regs (
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_ready,          // out of reset and able to see a request rise

  // APB REQUEST, HELD IN PCLK
  input  logic        request,
  input  logic        request_write,
  input  logic [12:0] request_address,     // word address
  input  logic [23:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,

  // CONFIGURATION AND STATUS
  output logic        enable,
  output logic        scan_start,
  output logic [7:0]  penalty,
  output logic [15:0] threshold,
  output logic [7:0]  slope,
  input  logic        error_view_length,
  input  logic        error_tag_order,
  input  logic        error_energy_order,
  input  logic [15:0] view_count,
  input  logic        pipeline_idle,

  // COEFFICIENT STORE
  output logic        coef_start,
  input  logic        coef_done,
  input  logic [13:0] coef_read_data
);

  import vid_pkg::*;

  localparam logic [11:0] CONTROL    = 12'd0;
  localparam logic [11:0] STATUS     = 12'd1;
  localparam logic [11:0] TRACK      = 12'd2;
  localparam logic [11:0] MOTION     = 12'd3;
  localparam logic [11:0] VIEW_COUNT = 12'd4;

  logic        request_sync;
  logic [1:0]  sync_warmup;
  logic        request_was_low;
  logic        coef_busy;
  logic        request_rise;
  logic        request_start;

  logic        register_hit;
  logic        coef_hit;
  logic        register_done;
  logic [31:0] register_read_data;
  logic        register_write;
  logic        control_write;
  logic        status_clear;

  logic        sticky_view_length;
  logic        sticky_tag_order;
  logic        sticky_energy_order;

  // REQUEST DETECTION
  vid_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer reads 0 for two edges after reset. Those edges must not
  // count as a low request, or a request held over the reset would be served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_warmup <= 2'b00;
      request_was_low <= 1'b0;
    end else begin
      sync_warmup <= {sync_warmup[0], 1'b1};
      request_was_low <= sync_warmup[1] & ~request_sync;
    end
  end

  assign core_ready = sync_warmup[1];
  assign request_rise = request_sync & request_was_low & ~coef_busy;

  // REQUEST START
  // The start is a register, so the net that fans out to the response registers, the
  // coefficient store and the acknowledge leaves a register and has a whole core period
  // to cross the die. Taken straight from the synchronizer through the start logic it
  // missed setup by 1.628 ns at the slow corner (release 1.0 sign-off, APB readback to
  // response_read_data). It costs each access one core cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_start <= 1'b0;
    end else begin
      request_start <= request_rise;
    end
  end

  // ADDRESS DECODE
  assign register_hit = ~request_address[12] & (request_address[11:0] <= VIEW_COUNT);
  assign coef_hit = request_address[12] & (request_address[3:0] < 4'(COEFS_PER_CHANNEL)) & ~enable;

  assign coef_start = request_start & coef_hit;
  assign register_done = request_start & ~coef_hit;

  assign register_write = request_start & request_write & register_hit;
  assign control_write = register_write & (request_address[11:0] == CONTROL);
  assign status_clear = control_write & request_write_data[1];

  // READ MUX
  always_comb begin
    register_read_data = '0;
    case (request_address[11:0])
      CONTROL: begin
        register_read_data[0] = enable;
      end
      STATUS: begin
        register_read_data[3:0] = {sticky_energy_order, sticky_tag_order, sticky_view_length, pipeline_idle};
      end
      TRACK: begin
        register_read_data[7:0] = penalty;
      end
      MOTION: begin
        register_read_data[23:0] = {slope, threshold};
      end
      VIEW_COUNT: begin
        register_read_data[15:0] = view_count;
      end
      default: begin
      end
    endcase
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      scan_start <= 1'b0;
      penalty <= 8'h10;
      threshold <= 16'h0100;
      slope <= 8'h40;
    end else begin
      scan_start <= control_write & request_write_data[0] & ~enable;

      if (control_write) begin
        enable <= request_write_data[0];
      end

      if (register_write && request_address[11:0] == TRACK) begin
        penalty <= request_write_data[7:0];
      end

      if (register_write && request_address[11:0] == MOTION) begin
        threshold <= request_write_data[15:0];
        slope <= request_write_data[23:16];
      end
    end
  end

  // STICKY ERRORS
  // A new error in the same edge as a clear is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_view_length <= 1'b0;
      sticky_tag_order <= 1'b0;
      sticky_energy_order <= 1'b0;
    end else begin
      sticky_view_length <= error_view_length | (sticky_view_length & ~status_clear);
      sticky_tag_order <= error_tag_order | (sticky_tag_order & ~status_clear);
      sticky_energy_order <= error_energy_order | (sticky_energy_order & ~status_clear);
    end
  end

  // ACKNOWLEDGE
  // A response is only raised while the request is still high, so a request
  // dropped by presetn leaves no acknowledge behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (coef_start) begin
        coef_busy <= 1'b1;
      end else if (coef_done) begin
        coef_busy <= 1'b0;
      end

      acknowledge <= (acknowledge | register_done | coef_done) & request_sync;
    end
  end

  // HELD FIELD CHECKS
  // The constraints bound the held fields by two core periods and cut their hold check.
  // Both rest on these: the fields hold while a request stands unanswered, and the core
  // takes them only if the request was up three edges before (two synchronizer stages and
  // the start register). The request may have fallen since, by presetn, but the fields have
  // no reset and no new access can load them while presetn is low, so they still hold.
  held_fields: assert property (@(posedge clk) disable iff (!core_ready)
    (request && $past(request) && !$past(acknowledge)) |-> $stable({request_write, request_address, request_write_data}));
  fields_settled: assert property (@(posedge clk) disable iff (!core_ready)
    request_start |-> $past(request, 3));

  // HELD RESPONSE
  // No reset, because pclk may sample these while rst_n is falling.
  always_ff @(posedge clk) begin
    if (register_done) begin
      response_error <= ~register_hit;
      if (register_hit && !request_write) begin
        response_read_data <= register_read_data;
      end else begin
        response_read_data <= '0;
      end
    end else if (coef_done) begin
      response_error <= 1'b0;
      response_read_data <= {18'd0, coef_read_data};
    end
  end

endmodule
