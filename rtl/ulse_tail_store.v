module ulse_tail_store (
  input         clk,
  input         scan_en,
  input         clear,
  input         write,
  input  [11:0] write_select,
  input  [95:0] write_data,
  input  [11:0] read_select,
  output [95:0] read_data
);

  localparam USERS = 12;

  wire [95:0] store_data;
  wire [95:0] user_tail [0:USERS-1];
  wire [95:0] read_terms [0:USERS];

  assign store_data = clear ? 96'd0 : write_data;

  genvar u;
  generate
    for (u = 0; u < USERS; u = u + 1) begin : g_user
      wire       gate_enable;
      wire       gated_clk;
      reg [95:0] tail_q;

      assign gate_enable = (write & write_select[u]) | clear;

      ulse_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        tail_q <= store_data;
      end

      assign user_tail[u] = tail_q;
      assign read_terms[u+1] = read_terms[u] | (user_tail[u] & {96{read_select[u]}});
    end
  endgenerate

  assign read_terms[0] = 96'd0;
  assign read_data = read_terms[USERS];

endmodule
