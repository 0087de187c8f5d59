`timescale 1ns/1ps

module reset_sim_tb;

  localparam LANES = 4;
  localparam USERS = 12;
  localparam L_SLOT = 1560;

  reg                  clk_core = 1'b0;
  reg                  clk_cfg = 1'b0;
  reg                  rst_core_n = 1'b0;
  reg                  rst_cfg_n = 1'b0;
  reg  [LANES-1:0]     mod_valid = '0;
  reg  [32*LANES-1:0]  mod_data = 'x;
  reg  [4*LANES-1:0]   mod_user = 'x;
  wire [LANES-1:0]     mod_ready;
  wire [LANES-1:0]     tx_valid;
  wire [32*LANES-1:0]  tx_data;
  reg  [LANES-1:0]     tx_ready = '1;
  reg                  tx_slot = 1'b0;
  reg                  cfg_awvalid = 1'b0;
  wire                 cfg_awready;
  reg  [11:0]          cfg_awaddr = 'x;
  reg                  cfg_wvalid = 1'b0;
  wire                 cfg_wready;
  reg  [31:0]          cfg_wdata = 'x;
  reg  [3:0]           cfg_wstrb = 'x;
  wire                 cfg_bvalid;
  reg                  cfg_bready = 1'b1;
  wire [1:0]           cfg_bresp;
  reg                  cfg_arvalid = 1'b0;
  wire                 cfg_arready;
  reg  [11:0]          cfg_araddr = 'x;
  wire                 cfg_rvalid;
  reg                  cfg_rready = 1'b1;
  wire [31:0]          cfg_rdata;
  wire [1:0]           cfg_rresp;
  reg                  scan_en = 1'b0;
  reg  [15:0]          scan_in = 'x;
  wire [15:0]          scan_out;

  ulse dut (.*);

  // clk_cfg is clk_core divided by two, rising with every second clk_core edge
  initial begin
    #0.339;
    forever begin
      clk_core = ~clk_core;
      #0.339;
    end
  end

  initial begin
    #0.339;
    forever begin
      clk_cfg = ~clk_cfg;
      #0.678;
    end
  end

  // control outputs, once the reset trees have acted
  integer errors = 0;
  integer samples = 0;
  reg     watching = 1'b0;

  task automatic miss(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $error("%s", text);
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown({mod_ready, tx_valid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, scan_out}))
        miss($sformatf("unknown control output at %0t: mod_ready %b tx_valid %b ready %b%b%b bvalid %b rvalid %b scan_out %h",
                       $time, mod_ready, tx_valid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, scan_out));
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))
        miss($sformatf("unknown cfg_bresp at %0t", $time));
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp))
        miss($sformatf("unknown cfg_rresp at %0t", $time));
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_valid[lane] === 1'b1) begin
          samples = samples + 1;
          if ($isunknown(tx_data[32*lane +: 32]))
            miss($sformatf("lane %0d: unknown tx_data %h at %0t", lane, tx_data[32*lane +: 32], $time));
        end
      end
    end
  end

  // The run must start from unknown values, or it proves nothing.
  initial begin
    #0.1;
    if (!$isunknown({mod_ready, cfg_arready}))
      miss("mod_ready and cfg_arready are known before any clock edge, so the run did not start from unknown values");
  end

  // register reads
  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
    integer wait_cycles;
    @(posedge clk_cfg);
    cfg_arvalid <= 1'b1;
    cfg_araddr <= address;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles = wait_cycles + 1;
    end while (cfg_arready !== 1'b1 && wait_cycles < 64);
    cfg_arvalid <= 1'b0;
    cfg_araddr <= 'x;
    while (cfg_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(posedge clk_cfg);
      wait_cycles = wait_cycles + 1;
    end
    data = cfg_rdata;
    response = cfg_rresp;
    if (wait_cycles >= 64)
      miss($sformatf("read of %h not answered", address));
  endtask

  // active contexts
  wire [117:0] context_main [0:LANES-1][0:USERS-1];
  wire [31:0]  context_phase [0:LANES-1][0:USERS-1];

  genvar lane_index;
  genvar user_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index++) begin : lanes
      for (user_index = 0; user_index < USERS; user_index++) begin : users
        assign context_main[lane_index][user_index] = dut.lane_stripe[lane_index].u_lane.u_context.g_user[user_index].main_q;
        assign context_phase[lane_index][user_index] = dut.lane_stripe[lane_index].u_lane.u_context.g_user[user_index].phase_q;
      end
    end
  endgenerate

  task automatic axi_write(input [11:0] address, input [31:0] value);
    integer wait_cycles;
    @(posedge clk_cfg);
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= address;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= value;
    cfg_wstrb <= 4'b1111;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles = wait_cycles + 1;
    end while (cfg_awready !== 1'b1 && wait_cycles < 64);
    cfg_awvalid <= 1'b0;
    cfg_awaddr <= 'x;
    cfg_wvalid <= 1'b0;
    cfg_wdata <= 'x;
    cfg_wstrb <= 'x;
    while (cfg_bvalid !== 1'b1 && wait_cycles < 2048) begin
      @(posedge clk_cfg);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles >= 2048 || cfg_bresp !== 2'b00)
      miss($sformatf("write of %h to %h answered %b", value, address, cfg_bresp));
  endtask

  // sequence
  logic [31:0] data;
  logic [1:0]  response;
  integer      reads = 0;

  task automatic reset_both();
    rst_core_n <= 1'b0;
    rst_cfg_n <= 1'b0;
    repeat (24) @(posedge clk_cfg);
    rst_core_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  // Every shadow reads 0 over AXI and every active context holds its reset value. After the first reset from an
  // unknown start the contexts are only required to be known, since a gate whose enable is still unknown gives an
  // edge that loads the reset value anyway.
  task automatic check_gated(input bit exact);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int user = 0; user < USERS; user++) begin
        for (int register = 0; register < 5; register++) begin
          axi_read({lane[2:0], user[3:0], register[2:0], 2'b00}, data, response);
          reads = reads + 1;
          if (response !== 2'b00 || data !== 32'd0)
            miss($sformatf("lane %0d user %0d register %0d reads %h with response %b after reset", lane, user, register, data, response));
        end
        if (exact ? context_main[lane][user] !== {32'd0, 32'd0, 32'd0, 12'd0, 1'b0, 9'h1ff} || context_phase[lane][user] !== 32'd0
                  : $isunknown({context_main[lane][user], context_phase[lane][user]}))
          miss($sformatf("lane %0d user %0d: active context %h %h after reset", lane, user, context_main[lane][user], context_phase[lane][user]));
      end
      for (int register = 0; register < 3; register++) begin
        axi_read({lane[2:0], 4'd15, register[2:0], 2'b00}, data, response);
        reads = reads + 1;
        if (response !== 2'b00 || data !== 32'd0)
          miss($sformatf("lane %0d control register %0d reads %h with response %b after reset", lane, register, data, response));
      end
    end
  endtask

  task automatic start_lanes();
    @(posedge clk_core);
    tx_slot <= 1'b1;
    @(posedge clk_core);
    tx_slot <= 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge clk_core);
    watching = 1'b1;
    reset_both();
    check_gated(1'b0);

    // One start with the modulator silent: every slot is written as zero, so an unknown sample at the east port
    // can only come from a register that the start left unknown (the tail store, the ring).
    start_lanes();
    repeat (L_SLOT + 64 * 12 + 24) @(posedge clk_core);
    if (samples < 64 * LANES)
      miss($sformatf("only %0d output samples after the start", samples));

    // mid-traffic: every shadow written and committed into the active contexts, then both resets again
    for (int lane = 0; lane < LANES; lane++) begin
      for (int user = 0; user < USERS; user++) begin
        axi_write({lane[2:0], user[3:0], 3'd0, 2'b00}, 32'h0600_0000 + user);
        axi_write({lane[2:0], user[3:0], 3'd1, 2'b00}, 32'h0000_0100 + user);
        axi_write({lane[2:0], user[3:0], 3'd2, 2'b00}, 32'h4000_0000 + user);
        axi_write({lane[2:0], user[3:0], 3'd3, 2'b00}, 32'h0010_0000 + user);
        axi_write({lane[2:0], user[3:0], 3'd4, 2'b00}, 32'h0001_0100 + user);
      end
      axi_write({lane[2:0], 4'd15, 3'd0, 2'b00}, 32'h0000_0fff);
    end
    start_lanes();
    repeat (L_SLOT) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int user = 0; user < USERS; user++) begin
        if (context_phase[lane][user] === 32'd0)
          miss($sformatf("lane %0d user %0d: the commit before the second reset did not reach the context", lane, user));
      end
    end
    reset_both();
    check_gated(1'b1);

    if (errors == 0)
      $display("reset_sim: pass, %0d register reads and %0d output samples known after reset", reads, samples);
    else
      $fatal(1, "reset_sim: %0d misses", errors);
    $finish;
  end

  initial begin
    #40000;
    $fatal(1, "reset_sim: watchdog");
  end

endmodule
