`timescale 1ps/1ps

module ulse_reset_tb;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 4000;

  logic                 clk_core;
  logic                 clk_cfg;
  logic                 rst_core_n;
  logic                 rst_cfg_n;
  logic [LANES-1:0]     mod_valid;
  logic [32*LANES-1:0]  mod_data;
  logic [4*LANES-1:0]   mod_user;
  wire  [LANES-1:0]     mod_ready;
  wire  [LANES-1:0]     tx_valid;
  wire  [32*LANES-1:0]  tx_data;
  logic [LANES-1:0]     tx_ready;
  logic                 tx_slot;
  logic                 cfg_awvalid;
  wire                  cfg_awready;
  logic [11:0]          cfg_awaddr;
  logic                 cfg_wvalid;
  wire                  cfg_wready;
  logic [31:0]          cfg_wdata;
  logic [3:0]           cfg_wstrb;
  wire                  cfg_bvalid;
  logic                 cfg_bready;
  wire  [1:0]           cfg_bresp;
  logic                 cfg_arvalid;
  wire                  cfg_arready;
  logic [11:0]          cfg_araddr;
  wire                  cfg_rvalid;
  logic                 cfg_rready;
  wire  [31:0]          cfg_rdata;
  wire  [1:0]           cfg_rresp;
  logic                 scan_en;
  logic [15:0]          scan_in;
  wire  [15:0]          scan_out;

  ulse dut (.*);

  int cycles_after;

  // clk_cfg rises with every second clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #339;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #339;
      clk_core = 1'b0;
    end
  end

  // both resets from the first edge, then a start and idle traffic
  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    mod_valid = '0;
    mod_data = '0;
    mod_user = '0;
    tx_ready = '1;
    tx_slot = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 12'd0;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'd0;
    cfg_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cycles_after = 0;
    fork
      forever @(negedge clk_core) cycles_after++;
    join_none
    repeat (8) @(negedge clk_core);
    tx_slot = 1'b1;
    @(negedge clk_core);
    tx_slot = 1'b0;

    // one STATUS read of lane 0 on the way
    repeat (40) @(negedge clk_core);
    @(negedge clk_cfg);
    cfg_araddr = 12'h1e4;
    cfg_arvalid = 1'b1;
    while (!cfg_arready)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("assert_reset: %0d cycles in reset and %0d after it", RESET_CYCLES, cycles_after);
    $finish;
  end

endmodule
