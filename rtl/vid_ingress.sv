// Detector ingress: sample acceptance, view counting and the view ring write stage.
module vid_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // DETECTOR INPUT
  input  logic        det_valid,
  input  logic [15:0] det_data,
  input  logic        det_view_start,
  input  logic        det_row_start,
  input  logic        det_energy,

  // SCAN CONTROL
  input  logic        enable,
  input  logic        scan_start,

  // SAMPLE TO THE DATAPATH
  output logic        sample_accept,
  output logic [4:0]  sample_row,
  output logic        sample_channel_odd,
  output logic        sample_first_channel,
  output logic        sample_results_on,
  output logic        sample_centre_high,
  output logic        window_clear,

  // PREFETCH STREAMS
  output logic        stream_pop,
  output logic        stream_restart,
  output logic        restart_now,       // the restart decided at this edge

  // VIEW RING WRITE
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [10:0] write_word,        // {channel, row[4:2]}
  output logic [1:0]  write_lane,
  output logic [15:0] write_data,

  // STATUS AND COEFFICIENTS
  output logic        error_view_length,
  output logic        error_tag_order,
  output logic        error_energy_order,
  output logic [15:0] view_count,
  output logic        coef_request,
  output logic [7:0]  coef_request_channel
);

  // VIEW POSITION
  logic [12:0] position;                 // next sample of the live view, {channel, row}
  logic        in_view;                  // position is below 8,192
  logic        complete;                 // all 8,192 samples of the live view are in
  logic        live_energy;
  logic        centre_energy;            // energy of the view before the live one
  logic [1:0]  live_bank;

  // EXPECTED TAGS
  // One-hot flags for the next sample, registered so that the acceptance
  // decision is a few gates behind the ports.
  logic        expect_row_first;         // in a view, row 0 is due
  logic        expect_row_other;         // in a view, rows 1 to 31 are due
  logic        complete_low;             // view complete, last view low energy
  logic        complete_high;            // view complete, last view high energy
  logic        results_now;              // live view index is at least 2
  logic        results_next;             // next view index is at least 2

  // ACCEPTANCE
  logic tag_match;

  assign tag_match = det_row_start ? (det_view_start | expect_row_first) : (~det_view_start & expect_row_other);
  assign sample_accept = enable & det_valid & tag_match;

  // ERRORS
  logic checked;
  logic energy_repeat;
  logic view_length_fault;
  logic tag_order_fault;
  logic energy_order_fault;
  logic restart;

  assign checked = enable & det_valid;
  assign energy_repeat = det_energy ? complete_high : complete_low;
  assign view_length_fault = checked & (det_view_start ? (det_row_start & in_view) : complete);
  assign tag_order_fault = checked & (det_view_start ? ~det_row_start : (det_row_start ? expect_row_other : expect_row_first));
  assign energy_order_fault = checked & det_view_start & det_row_start & energy_repeat;
  assign restart = scan_start | view_length_fault | tag_order_fault | energy_order_fault;
  assign window_clear = ~enable | restart;
  assign restart_now = restart;

  // SAMPLE FIELDS
  logic next_view;
  logic results_resume;
  logic [1:0] next_bank;

  assign next_view = det_view_start & (det_energy ? complete_low : complete_high);
  assign results_resume = next_view & results_next;
  assign next_bank = (live_bank == 2'd2) ? 2'd0 : live_bank + 2'd1;

  assign sample_row = det_view_start ? 5'd0 : position[4:0];
  assign sample_channel_odd = ~det_view_start & position[5];
  assign sample_first_channel = det_view_start | (position[12:5] == 8'd0);
  assign sample_results_on = det_view_start ? results_resume : results_now;
  assign sample_centre_high = det_view_start ? live_energy : centre_energy;
  assign stream_pop = sample_accept & sample_results_on;

  // NEXT STATE
  logic        row_last;
  logic        view_last;
  logic [12:0] position_next;
  logic        in_view_next;
  logic        complete_next;
  logic        expect_row_first_next;
  logic        expect_row_other_next;
  logic        complete_low_next;
  logic        complete_high_next;
  logic        live_energy_next;
  logic        centre_energy_next;
  logic [1:0]  live_bank_next;
  logic [15:0] view_count_next;
  logic        results_now_next;
  logic        results_next_next;

  assign row_last = (position[4:0] == 5'd31);
  assign view_last = (position == 13'h1FFF);

  always_comb begin
    position_next = position;
    in_view_next = in_view;
    complete_next = complete;
    expect_row_first_next = expect_row_first;
    expect_row_other_next = expect_row_other;
    complete_low_next = complete_low;
    complete_high_next = complete_high;
    live_energy_next = live_energy;
    centre_energy_next = centre_energy;
    live_bank_next = live_bank;
    view_count_next = view_count;
    results_now_next = results_now;
    results_next_next = results_next;

    if (sample_accept && det_view_start) begin
      position_next = 13'd1;
      in_view_next = 1'b1;
      complete_next = 1'b0;
      expect_row_first_next = 1'b0;
      expect_row_other_next = 1'b1;
      complete_low_next = 1'b0;
      complete_high_next = 1'b0;
      live_energy_next = det_energy;
      centre_energy_next = live_energy;
      if (next_view) begin
        live_bank_next = next_bank;
        view_count_next = view_count + {15'd0, ~&view_count};
        results_now_next = results_next;
        results_next_next = (view_count != 16'd0);
      end else begin
        live_bank_next = 2'd0;
        view_count_next = 16'd1;
        results_now_next = 1'b0;
        results_next_next = 1'b0;
      end
    end else if (sample_accept) begin
      position_next = position + 13'd1;
      in_view_next = ~view_last;
      complete_next = view_last;
      expect_row_first_next = ~view_last & row_last;
      expect_row_other_next = ~view_last & ~row_last;
      complete_low_next = view_last & ~live_energy;
      complete_high_next = view_last & live_energy;
    end else if (restart || !enable) begin
      position_next = 13'd0;
      in_view_next = 1'b0;
      complete_next = 1'b0;
      expect_row_first_next = 1'b0;
      expect_row_other_next = 1'b0;
      complete_low_next = 1'b0;
      complete_high_next = 1'b0;
      if (restart) begin
        view_count_next = 16'd0;
        results_now_next = 1'b0;
        results_next_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      in_view <= 1'b0;
      complete <= 1'b0;
      expect_row_first <= 1'b0;
      expect_row_other <= 1'b0;
      complete_low <= 1'b0;
      complete_high <= 1'b0;
      live_energy <= 1'b0;
      centre_energy <= 1'b0;
      live_bank <= 2'd0;
      view_count <= '0;
      results_now <= 1'b0;
      results_next <= 1'b0;
    end else begin
      position <= position_next;
      in_view <= in_view_next;
      complete <= complete_next;
      expect_row_first <= expect_row_first_next;
      expect_row_other <= expect_row_other_next;
      complete_low <= complete_low_next;
      complete_high <= complete_high_next;
      live_energy <= live_energy_next;
      centre_energy <= centre_energy_next;
      live_bank <= live_bank_next;
      view_count <= view_count_next;
      results_now <= results_now_next;
      results_next <= results_next_next;
    end
  end

  // RING WRITE STAGE
  // The captured sample is registered here in the band and written from this
  // stage, so the late acceptance never has to cross to the macro columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= 2'd0;
      write_word <= '0;
      write_lane <= 2'd0;
      write_data <= '0;
    end else begin
      write_valid <= sample_accept;
      write_data <= det_data;
      if (det_view_start) begin
        write_bank <= next_view ? next_bank : 2'd0;
        write_word <= '0;
        write_lane <= 2'd0;
      end else begin
        write_bank <= live_bank;
        write_word <= position[12:2];
        write_lane <= position[1:0];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_restart <= 1'b0;
      error_view_length <= 1'b0;
      error_tag_order <= 1'b0;
      error_energy_order <= 1'b0;
      coef_request <= 1'b0;
      coef_request_channel <= '0;
    end else begin
      stream_restart <= restart;
      error_view_length <= view_length_fault;
      error_tag_order <= tag_order_fault;
      error_energy_order <= energy_order_fault;
      coef_request <= stream_pop & det_row_start;
      coef_request_channel <= det_view_start ? 8'd0 : position[12:5];
    end
  end

endmodule
