// Prefetch stream that reads an older view from the ring ahead of the live samples.
module vid_view_stream #(
  parameter int FIRST_VIEW = 0           // view of a scan that this stream reads first
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,      // one edge after the ingress restart
  input  logic                  restart_now,  // the ingress restart itself
  input  logic                  captured,     // the write stage holds a new sample
  input  logic                  pop,

  // WORD REQUEST
  output logic                  request,
  output logic [1:0]            request_bank,
  output logic [10:0]           request_word, // {channel, row[4:2]}

  // LANE REGISTERS OF THE RING PORTS
  input  logic [2:0][3:0][15:0] lane_data,    // [bank][group]

  // BUFFER HEAD
  output logic [15:0]           head
);

  localparam int BUFFER_DEPTH = 12;
  localparam int REQUEST_LIMIT = BUFFER_DEPTH - 4;
  localparam logic [1:0] FIRST_BANK = 2'(FIRST_VIEW % 3);

  // A word is read only once the write is a whole macro group (2,048 samples)
  // and one word past its end. Early in a scan the stream reads the view being
  // written, and this keeps the write and the read off one macro.
  localparam int GUARD = 2048 + 4;
  localparam logic [15:0] FIRST_READY = 16'(-(FIRST_VIEW * vid_pkg::SAMPLES_PER_VIEW + GUARD));

  // REQUEST STATE
  logic [15:0] ready;                   // written samples ahead of the read pointer, less the guard
  logic [3:0]  credits;                 // samples requested and not yet popped
  logic [7:0]  issued;                  // request history, bit k set k + 1 edges after a request
  logic        request_next;
  logic [10:0] word_pointer;
  logic [1:0]  bank_pointer;

  // No request leaves in the restart cycle, nor one decided in the edge before
  // it. The write stage can then hold the first sample of the new scan for
  // bank 0, group 0, which an old request could also address.
  assign request_next = ~restart & ~ready[15] & (credits <= 4'(REQUEST_LIMIT)) & ~|issued[2:0];

  // REQUEST REGISTER
  // The request crosses up to 2 mm to the columns, so it leaves from a register
  // and the port decode has the whole next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_bank <= 2'd0;
      request_word <= 11'd0;
    end else begin
      request <= request_next & ~restart_now;
      if (request_next) begin
        request_bank <= bank_pointer;
        request_word <= word_pointer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= FIRST_READY;
      credits <= 4'd0;
      issued <= '0;
      word_pointer <= '0;
      bank_pointer <= FIRST_BANK;
    end else if (restart) begin
      ready <= FIRST_READY + {15'd0, captured};
      credits <= 4'd0;
      issued <= '0;
      word_pointer <= '0;
      bank_pointer <= FIRST_BANK;
    end else begin
      ready <= ready + {15'd0, captured} - (request_next ? 16'd4 : 16'd0);
      credits <= credits + (request_next ? 4'd4 : 4'd0) - {3'd0, pop};
      issued <= {issued[6:0], request_next};
      if (request_next) begin
        word_pointer <= word_pointer + 11'd1;
        if (&word_pointer) begin
          bank_pointer <= (bank_pointer == 2'd2) ? 2'd0 : bank_pointer + 2'd1;
        end
      end
    end
  end

  // RETURN PATH
  // Edges after the decision: 1 request register, 2 address register at the
  // macro pins, 3 macro read, 4 lane register, 5 column exit, 6 band register
  // (the buffer entry).
  // Requests are at least four edges apart, so one word at a time uses the
  // column exit and the band register.
  logic [1:0]            stage_bank;
  logic [1:0]            stage_group;
  logic [1:0]            exit_bank;
  logic [2:0][1:0]       exit_group;      // one a column, beside its exit register
  logic [1:0]            band_bank;
  logic [2:0][15:0]      column_exit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bank <= 2'd0;
      stage_group <= 2'd0;
      exit_bank <= 2'd0;
      exit_group <= '0;
      band_bank <= 2'd0;
      column_exit <= '0;
    end else begin
      if (request_next) begin
        stage_bank <= bank_pointer;
        stage_group <= word_pointer[10:9];
      end
      if (issued[2]) begin
        exit_bank <= stage_bank;
      end
      if (issued[3]) begin
        band_bank <= exit_bank;
      end

      // A column's group select loads only for a word from that column, so the
      // three copies stay apart in synthesis and each sits at its own exit.
      for (int b = 0; b < 3; b++) begin
        if (issued[2] && stage_bank == 2'(b)) begin
          exit_group[b] <= stage_group;
        end
        column_exit[b] <= lane_data[b][exit_group[b]];
      end
    end
  end

  // PREFETCH BUFFER
  logic                             buffer_write;
  logic [15:0]                      band_data;
  logic [BUFFER_DEPTH-1:0][15:0]    buffer;
  logic [3:0]                       write_pointer;
  logic [3:0]                       read_pointer;

  assign buffer_write = |issued[7:4];
  assign band_data = column_exit[band_bank];
  assign head = buffer[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else if (restart) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (buffer_write) begin
        buffer[write_pointer] <= band_data;
        write_pointer <= (write_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // BUFFER CHECKS
  logic       checks_on;
  logic [3:0] filled;                   // samples in the buffer

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
      filled <= 4'd0;
    end else begin
      checks_on <= 1'b1;
      filled <= restart ? 4'd0 : filled + {3'd0, buffer_write} - {3'd0, pop};
    end
  end

  no_underflow: assert property (@(posedge clk) disable iff (!checks_on) !(pop && filled == 4'd0));
  no_overflow: assert property (@(posedge clk) disable iff (!checks_on) !(buffer_write && !pop && filled == 4'(BUFFER_DEPTH)));

endmodule
