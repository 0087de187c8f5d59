module ulse #(
  parameter LANES = 4
) (
  input                   clk_core,
  input                   clk_cfg,
  input                   rst_core_n,
  input                   rst_cfg_n,

  input  [LANES-1:0]      mod_valid,
  input  [32*LANES-1:0]   mod_data,
  input  [4*LANES-1:0]    mod_user,
  output [LANES-1:0]      mod_ready,

  output [LANES-1:0]      tx_valid,
  output [32*LANES-1:0]   tx_data,
  input  [LANES-1:0]      tx_ready,
  input                   tx_slot,

  input                   cfg_awvalid,
  output                  cfg_awready,
  input  [11:0]           cfg_awaddr,
  input                   cfg_wvalid,
  output                  cfg_wready,
  input  [31:0]           cfg_wdata,
  input  [3:0]            cfg_wstrb,
  output                  cfg_bvalid,
  input                   cfg_bready,
  output [1:0]            cfg_bresp,
  input                   cfg_arvalid,
  output                  cfg_arready,
  input  [11:0]           cfg_araddr,
  output                  cfg_rvalid,
  input                   cfg_rready,
  output [31:0]           cfg_rdata,
  output [1:0]            cfg_rresp,

  input                   scan_en,
  input  [15:0]           scan_in,
  output [15:0]           scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // scan inputs and the byte address bits
  wire [19:0] unused_inputs;

  assign unused_inputs = {scan_in, cfg_awaddr[1:0], cfg_araddr[1:0]};

  // core reset tree
  reg             rst_core_pin_q;
  reg [LANES-1:0] rst_core_branch_q;
  reg [LANES-1:0] rst_core_lane_q;
  reg             core_in_reset_q;

  always @(posedge clk_core) begin
    rst_core_pin_q <= rst_core_n;
    rst_core_branch_q <= {LANES{rst_core_pin_q}};
    rst_core_lane_q <= rst_core_branch_q;
  end

  // held from the first tree stage that falls until the lanes have left reset
  always @(posedge clk_core) begin
    core_in_reset_q <= ~(rst_core_pin_q & (&rst_core_branch_q) & (&rst_core_lane_q));
  end

  // cfg reset tree
  reg             rst_cfg_pin_q;
  reg             rst_cfg_axi_q;
  reg [LANES-1:0] rst_cfg_shadow_q;

  always @(posedge clk_cfg) begin
    rst_cfg_pin_q <= rst_cfg_n;
    rst_cfg_axi_q <= rst_cfg_pin_q;
    rst_cfg_shadow_q <= {LANES{rst_cfg_pin_q}};
  end

  // slot strobe, as deep as the core reset tree
  reg             tx_slot_q;
  wire            start;
  wire            start_off_grid;
  reg [LANES-1:0] start_lane_q;
  reg [LANES-1:0] start_off_grid_lane_q;

  always @(posedge clk_core) begin
    tx_slot_q <= tx_slot;
  end

  // the slot unit leaves reset two cycles ahead of the lanes, matching the strobe's two stages to them
  ulse_slot u_slot (
    .clk_core       (clk_core),
    .rst_n          (rst_core_pin_q),
    .slot           (tx_slot_q),
    .start          (start),
    .start_off_grid (start_off_grid)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : strobe_tree
      always @(posedge clk_core) begin
        if (!rst_core_branch_q[lane]) begin
          start_lane_q[lane] <= 1'b0;
          start_off_grid_lane_q[lane] <= 1'b0;
        end else begin
          start_lane_q[lane] <= start;
          start_off_grid_lane_q[lane] <= start_off_grid;
        end
      end
    end
  endgenerate

  // configuration slave
  wire [LANES-1:0]    command_valid;
  wire                command_write;
  wire [3:0]          command_user;
  wire [2:0]          command_register;
  wire [31:0]         command_data;
  wire [LANES-1:0]    command_done;
  wire [LANES-1:0]    command_error;
  wire [32*LANES-1:0] command_read_data;

  ulse_axi #(
    .LANES (LANES)
  ) u_axi (
    .clk_cfg           (clk_cfg),
    .rst_n             (rst_cfg_axi_q),
    .core_in_reset     (core_in_reset_q),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr[11:2]),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr[11:2]),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_user      (command_user),
    .command_register  (command_register),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );

  // lanes with their shadow registers
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_stripe
      wire [383:0] shd_delay;
      wire [383:0] shd_drift;
      wire [383:0] shd_phase;
      wire [383:0] shd_step;
      wire [143:0] shd_gain;
      wire [11:0]  shd_enable;
      wire [59:0]  shd_dirty;
      wire [11:0]  commit_pending;
      wire [11:0]  commit_ack;
      wire         status_clear_req;
      wire [3:0]   status_clear_mask;
      wire         status_clear_ack;
      wire [3:0]   status_flags;
      wire [15:0]  lost_count;

      ulse_shadow u_shadow (
        .clk_cfg           (clk_cfg),
        .scan_en           (scan_en),
        .rst_n             (rst_cfg_shadow_q[lane]),
        .core_in_reset     (core_in_reset_q),
        .command_valid     (command_valid[lane]),
        .command_write     (command_write),
        .command_user      (command_user),
        .command_register  (command_register),
        .command_data      (command_data),
        .command_done      (command_done[lane]),
        .command_error     (command_error[lane]),
        .command_read_data (command_read_data[32 * lane +: 32]),
        .shd_delay         (shd_delay),
        .shd_drift         (shd_drift),
        .shd_phase         (shd_phase),
        .shd_step          (shd_step),
        .shd_gain          (shd_gain),
        .shd_enable        (shd_enable),
        .shd_dirty         (shd_dirty),
        .commit_pending    (commit_pending),
        .commit_ack        (commit_ack),
        .status_clear_req  (status_clear_req),
        .status_clear_mask (status_clear_mask),
        .status_clear_ack  (status_clear_ack),
        .status_flags      (status_flags),
        .lost_count        (lost_count)
      );

      ulse_lane u_lane (
        .clk_core          (clk_core),
        .scan_en           (scan_en),
        .rst_n             (rst_core_lane_q[lane]),
        .start             (start_lane_q[lane]),
        .start_off_grid    (start_off_grid_lane_q[lane]),
        .mod_valid         (mod_valid[lane]),
        .mod_data          (mod_data[32 * lane +: 32]),
        .mod_user          (mod_user[4 * lane +: 4]),
        .mod_ready         (mod_ready[lane]),
        .tx_valid          (tx_valid[lane]),
        .tx_data           (tx_data[32 * lane +: 32]),
        .tx_ready          (tx_ready[lane]),
        .shd_delay         (shd_delay),
        .shd_drift         (shd_drift),
        .shd_phase         (shd_phase),
        .shd_step          (shd_step),
        .shd_gain          (shd_gain),
        .shd_enable        (shd_enable),
        .shd_dirty         (shd_dirty),
        .commit_pending    (commit_pending),
        .commit_ack        (commit_ack),
        .status_clear_req  (status_clear_req),
        .status_clear_mask (status_clear_mask),
        .status_clear_ack  (status_clear_ack),
        .status_flags      (status_flags),
        .lost_count        (lost_count)
      );
    end
  endgenerate

endmodule
