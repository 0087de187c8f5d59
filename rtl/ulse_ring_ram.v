module ulse_ring_ram (
  input         clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [43:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [43:0] write_data
);

  // the upper 20 bits of a word are written zero and never read
  wire [19:0] unused_read_bits;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out({unused_read_bits, read_data}),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in({20'd0, write_data}),
    .wmask_in({64{1'b1}})
  );

endmodule
