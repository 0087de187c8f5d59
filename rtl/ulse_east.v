module ulse_east (
  input         clk,
  input         rst_n,
  input         start,
  input         start_off_grid,
  input         drain_present,
  input  [43:0] drain_sum,
  output        tx_valid,
  output [31:0] tx_data,
  input         tx_ready,
  input         underrun,
  input         tag_error,
  input         status_clear_req,
  input  [3:0]  status_clear_mask,
  output        status_clear_ack,
  output [3:0]  status_flags,
  output [15:0] lost_count
);

  // round half up and saturate to 16 bits; the limits are decided from the sum itself,
  // beside the 16-bit increment, to keep the carry chain short
  function [15:0] round_saturate;
    input [21:0] sum;
    reg          low_ones;
    reg          above;
    reg          below;
    begin
      low_ones = &sum[15:0];
      above = ~sum[21] & ((sum[20:16] != 5'd0) | low_ones);
      below = (sum[21] & (sum[20:17] != 4'b1111)) | ((sum[21:16] == 6'b111110) & ~low_ones);
      if (above)
        round_saturate = 16'h7fff;
      else if (below)
        round_saturate = 16'h8000;
      else
        round_saturate = sum[16:1] + {15'd0, sum[0]};
    end
  endfunction

  // output registers
  reg        tx_valid_q;
  reg [31:0] tx_data_q;
  reg        tx_ready_q;
  reg        tx_valid_d;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      tx_ready_q <= 1'b0;
      tx_valid_d <= 1'b0;
    end else begin
      tx_valid_q <= drain_present & ~start;
      tx_ready_q <= tx_ready;
      tx_valid_d <= tx_valid_q;
    end
  end

  always @(posedge clk) begin
    if (drain_present)
      tx_data_q <= {round_saturate(drain_sum[21:0]), round_saturate(drain_sum[43:22])};
  end

  assign tx_valid = tx_valid_q;
  assign tx_data = tx_data_q;

  // status flags and lost count, cleared by a level handshake from the configuration side
  reg  [3:0]  flags_q;
  reg  [15:0] lost_q;
  reg         clear_ack_q;

  wire        lost;
  wire        clear_take;
  wire [3:0]  events;
  wire [3:0]  flags_kept;

  assign lost = tx_valid_d & ~tx_ready_q;
  assign clear_take = status_clear_req & ~clear_ack_q;
  assign events = {start & start_off_grid, lost, tag_error, underrun};
  assign flags_kept = clear_take ? flags_q & ~status_clear_mask : flags_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= 4'd0;
      lost_q <= 16'd0;
      clear_ack_q <= 1'b0;
    end else begin
      flags_q <= flags_kept | events;
      if (clear_take && status_clear_mask[2])
        lost_q <= {15'd0, lost};
      else if (lost && lost_q != 16'hffff)
        lost_q <= lost_q + 16'd1;
      if (clear_take)
        clear_ack_q <= 1'b1;
      else if (!status_clear_req)
        clear_ack_q <= 1'b0;
    end
  end

  assign status_clear_ack = clear_ack_q;
  assign status_flags = flags_q;
  assign lost_count = lost_q;

endmodule
