// Live and v-1 windows, centre line and the clamped row picks around slot HALF.
module vid_row_window
  import vid_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SAMPLE
  input  logic                          sample_accept,
  input  logic [15:0]                   sample_live,
  input  logic [15:0]                   sample_prev,
  input  logic [15:0]                   sample_centre,
  input  logic [4:0]                    sample_row,
  input  logic                          sample_channel_odd,
  input  logic                          sample_first_channel,
  input  logic                          sample_results_on,
  input  logic                          sample_centre_high,
  input  logic                          window_clear,

  // CENTRE EVENT
  output logic                          centre_event,     // a result row entered slot HALF
  output logic [N_DIRECTIONS-1:0][15:0] prev_pick_s0,     // a(r + q - HALF)
  output logic [N_DIRECTIONS-1:0][15:0] live_pick_s0,     // b(r - q + HALF)
  output logic [15:0]                   centre_pick_s0,   // m(r)
  output logic                          row_first_s0,
  output logic                          view_first_s0,
  output logic                          set_s0,
  output logic                          centre_high_s0,
  output logic                          draining          // rows of a complete channel still short of slot HALF
);

  localparam int SLOTS = 2 * HALF + 1;

  typedef struct packed {
    logic       occupied;
    logic [4:0] row;
    logic       channel_odd;
    logic       first_channel;
    logic       results_on;
    logic       centre_high;
  } slot_tag_t;

  logic [15:0] live_slot [SLOTS];
  logic [15:0] prev_slot [SLOTS];
  logic [15:0] centre_slot [HALF + 1];
  slot_tag_t   tag [HALF + 1];

  // CHANNEL END DRAIN
  logic [HALF-1:0]  last_row;
  logic [HALF-2:0]  newer_row;
  logic [SLOTS-1:0] drain_shift;
  logic [HALF-1:1]  pad_entry;
  logic [SLOTS-1:0] slot_enable;

  for (genvar j = 0; j < HALF; j++) begin : g_last
    assign last_row[j] = tag[j].occupied & (tag[j].row == 5'd31);
  end

  assign draining = |last_row;

  // Rows in front of a row 31 belong to the incomplete newer channel and stay put.
  for (genvar j = 0; j < HALF - 1; j++) begin : g_newer
    assign newer_row[j] = tag[j].occupied & ~last_row[j] & (|last_row[HALF-1:j+1]);
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_drain
    if (j < HALF - 1) begin : g_front
      assign drain_shift[j] = draining & ~newer_row[j];
    end else begin : g_back
      assign drain_shift[j] = draining;
    end
  end

  for (genvar j = 1; j < HALF; j++) begin : g_pad
    assign pad_entry[j] = drain_shift[j] & newer_row[j-1];
  end

  // The late sample_accept only passes the OR in front of each gate.
  assign slot_enable = drain_shift | {SLOTS{sample_accept | window_clear}};

  // SLOTS
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic        slot_clk;
    logic [15:0] live;
    logic [15:0] prev;

    vid_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (j == 0) begin : g_input
      logic [15:0] centre;
      slot_tag_t   slot_tag;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          live <= '0;
          prev <= '0;
          centre <= '0;
          slot_tag <= '0;
        end else begin
          live <= sample_live;
          prev <= sample_prev;
          centre <= sample_centre;
          slot_tag.occupied <= sample_accept;   // padding when only draining
          slot_tag.row <= sample_row;
          slot_tag.channel_odd <= sample_channel_odd;
          slot_tag.first_channel <= sample_first_channel;
          slot_tag.results_on <= sample_results_on;
          slot_tag.centre_high <= sample_centre_high;
        end
      end

      assign centre_slot[j] = centre;
      assign tag[j] = slot_tag;
    end else if (j <= HALF) begin : g_centre
      logic [15:0] centre;
      slot_tag_t   slot_tag;
      logic        occupied_next;

      if (j < HALF) begin : g_padded
        assign occupied_next = tag[j-1].occupied & ~window_clear & (sample_accept | ~pad_entry[j]);
      end else begin : g_plain
        assign occupied_next = tag[j-1].occupied & ~window_clear;
      end

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          live <= '0;
          prev <= '0;
          centre <= '0;
          slot_tag <= '0;
        end else begin
          live <= live_slot[j-1];
          prev <= prev_slot[j-1];
          centre <= centre_slot[j-1];
          slot_tag.occupied <= occupied_next;
          slot_tag.row <= tag[j-1].row;
          slot_tag.channel_odd <= tag[j-1].channel_odd;
          slot_tag.first_channel <= tag[j-1].first_channel;
          slot_tag.results_on <= tag[j-1].results_on;
          slot_tag.centre_high <= tag[j-1].centre_high;
        end
      end

      assign centre_slot[j] = centre;
      assign tag[j] = slot_tag;
    end else begin : g_tail
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          live <= '0;
          prev <= '0;
        end else begin
          live <= live_slot[j-1];
          prev <= prev_slot[j-1];
        end
      end
    end

    assign live_slot[j] = live;
    assign prev_slot[j] = prev;
  end

  // CENTRE EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_event <= 1'b0;
    end else begin
      centre_event <= (sample_accept | draining) & tag[HALF-1].occupied & tag[HALF-1].results_on & ~window_clear;
    end
  end

  // CLAMPED PICKS
  // Row r + k - HALF of the channel in slot HALF, with rows past either end of the channel
  // replaced by row 0 or row 31. Padding and other channels are never picked.
  logic [4:0]  centre_row;
  logic [15:0] prev_near [SLOTS];
  logic [15:0] live_near [SLOTS];

  assign centre_row = tag[HALF].row;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      prev_near[k] = prev_slot[SLOTS - 1 - k];
      live_near[k] = live_slot[SLOTS - 1 - k];
      for (int s = 0; s < k - HALF; s++) begin
        if (centre_row == 5'(31 - s)) begin
          prev_near[k] = prev_slot[HALF - s];
          live_near[k] = live_slot[HALF - s];
        end
      end
      for (int s = 0; s < HALF - k; s++) begin
        if (centre_row == 5'(s)) begin
          prev_near[k] = prev_slot[HALF + s];
          live_near[k] = live_slot[HALF + s];
        end
      end
    end
  end

  for (genvar q = 0; q < N_DIRECTIONS; q++) begin : g_pick
    assign prev_pick_s0[q] = prev_near[q];
    assign live_pick_s0[q] = live_near[2 * HALF - q];
  end

  // CENTRE TAGS
  assign centre_pick_s0 = centre_slot[HALF];
  assign row_first_s0 = centre_row == 5'd0;
  assign view_first_s0 = row_first_s0 & tag[HALF].first_channel;
  assign set_s0 = tag[HALF].channel_odd;
  assign centre_high_s0 = tag[HALF].centre_high;

endmodule
