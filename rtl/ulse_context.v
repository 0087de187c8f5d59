module ulse_context (
  input         clk,
  input         scan_en,
  input         rst_n,
  input         main_write,
  input  [11:0] main_select,
  input  [31:0] main_delay,
  input  [31:0] main_drift,
  input  [31:0] main_step,
  input  [11:0] main_gain,
  input         main_enable,
  input  [8:0]  main_last,
  input         phase_write,
  input  [11:0] phase_select,
  input  [31:0] phase_data,
  input  [11:0] read_select,
  output [31:0] read_delay,
  output [31:0] read_drift,
  output [31:0] read_phase,
  output [31:0] read_step,
  output [11:0] read_gain,
  output        read_enable,
  output [8:0]  read_last
);

  localparam USERS = 12;
  localparam MAIN_BITS = 118;

  wire [MAIN_BITS-1:0] main_data;
  wire [MAIN_BITS-1:0] main_reset;
  wire [MAIN_BITS-1:0] main_next;
  wire [31:0]          phase_next;
  wire [MAIN_BITS-1:0] main_terms [0:USERS];
  wire [31:0]          phase_terms [0:USERS];

  assign main_data = {main_delay, main_drift, main_step, main_gain, main_enable, main_last};
  assign main_reset = {32'd0, 32'd0, 32'd0, 12'd0, 1'b0, 9'h1ff};

  // reset values go in through the data, with every gate open during reset
  assign main_next = rst_n ? main_data : main_reset;
  assign phase_next = rst_n ? phase_data : 32'd0;

  genvar u;
  generate
    for (u = 0; u < USERS; u = u + 1) begin : g_user
      wire                 main_gate_enable;
      wire                 phase_gate_enable;
      wire                 main_clk;
      wire                 phase_clk;
      reg  [MAIN_BITS-1:0] main_q;
      reg  [31:0]          phase_q;

      assign main_gate_enable = (main_write & main_select[u]) | ~rst_n;
      assign phase_gate_enable = (phase_write & phase_select[u]) | ~rst_n;

      ulse_clock_gate u_main_gate (
        .clk(clk),
        .enable(main_gate_enable),
        .test_enable(scan_en),
        .gated_clk(main_clk)
      );

      ulse_clock_gate u_phase_gate (
        .clk(clk),
        .enable(phase_gate_enable),
        .test_enable(scan_en),
        .gated_clk(phase_clk)
      );

      always @(posedge main_clk) begin
        main_q <= main_next;
      end

      always @(posedge phase_clk) begin
        phase_q <= phase_next;
      end

      assign main_terms[u+1] = main_terms[u] | (main_q & {MAIN_BITS{read_select[u]}});
      assign phase_terms[u+1] = phase_terms[u] | (phase_q & {32{read_select[u]}});
    end
  endgenerate

  assign main_terms[0] = {MAIN_BITS{1'b0}};
  assign phase_terms[0] = 32'd0;

  assign read_delay = main_terms[USERS][117:86];
  assign read_drift = main_terms[USERS][85:54];
  assign read_step = main_terms[USERS][53:22];
  assign read_gain = main_terms[USERS][21:10];
  assign read_enable = main_terms[USERS][9];
  assign read_last = main_terms[USERS][8:0];
  assign read_phase = phase_terms[USERS];

endmodule
