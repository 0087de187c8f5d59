module ulse_slot (
  input      clk_core,
  input      rst_n,
  input      slot,
  output reg start,
  output reg start_off_grid
);

  localparam WINDOW_LAST = 10'd767;

  reg       slot_previous;
  reg       started;
  reg [9:0] window_count;

  wire slot_rise;
  wire on_grid;
  wire restart;

  // edge detect
  assign slot_rise = slot & ~slot_previous;

  // a rise a whole number of windows after the last start
  assign on_grid = started & (window_count == 10'd0);
  assign restart = slot_rise & ~on_grid;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      slot_previous <= 1'b0;
      started <= 1'b0;
      window_count <= 10'd0;
      start <= 1'b0;
      start_off_grid <= 1'b0;
    end else begin
      slot_previous <= slot;
      start <= restart;
      start_off_grid <= restart & started;

      if (restart)
        started <= 1'b1;

      // window position, one on the cycle after a start
      if (restart)
        window_count <= 10'd1;
      else if (window_count == WINDOW_LAST)
        window_count <= 10'd0;
      else
        window_count <= window_count + 10'd1;
    end
  end

endmodule
