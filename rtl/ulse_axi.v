module ulse_axi #(
  parameter LANES = 4
) (
  input                       clk_cfg,
  input                       rst_n,
  input                       core_in_reset,

  input                       cfg_awvalid,
  output reg                  cfg_awready,
  input      [11:2]           cfg_awaddr,
  input                       cfg_wvalid,
  output reg                  cfg_wready,
  input      [31:0]           cfg_wdata,
  input      [3:0]            cfg_wstrb,
  output reg                  cfg_bvalid,
  input                       cfg_bready,
  output     [1:0]            cfg_bresp,
  input                       cfg_arvalid,
  output reg                  cfg_arready,
  input      [11:2]           cfg_araddr,
  output reg                  cfg_rvalid,
  input                       cfg_rready,
  output reg [31:0]           cfg_rdata,
  output     [1:0]            cfg_rresp,

  output reg [LANES-1:0]      command_valid,
  output reg                  command_write,
  output reg [3:0]            command_user,
  output reg [2:0]            command_register,
  output     [31:0]           command_data,
  input      [LANES-1:0]      command_done,
  input      [LANES-1:0]      command_error,
  input      [32*LANES-1:0]   command_read_data
);

  localparam [11:0] GAIN_MAX = 12'd3126;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] TAKE = 3'd1;
  localparam [2:0] DECODE = 3'd2;
  localparam [2:0] EXECUTE = 3'd3;
  localparam [2:0] RESPOND = 3'd4;

  // pin registers
  reg        awvalid_q;
  reg        wvalid_q;
  reg        arvalid_q;
  reg [11:2] awaddr_q;
  reg [31:0] wdata_q;
  reg [3:0]  wstrb_q;
  reg [11:2] araddr_q;

  reg [2:0]       state;
  reg             write;
  reg [LANES-1:0] command_lane;
  reg             write_error;
  reg             read_error;

  // SLVERR or OKAY
  assign cfg_bresp = {write_error, 1'b0};
  assign cfg_rresp = {read_error, 1'b0};

  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= cfg_awvalid;
      wvalid_q <= cfg_wvalid;
      arvalid_q <= cfg_arvalid;
    end
  end

  // address and data are taken only in the cycle of their handshake, so they hold until the next one
  always @(posedge clk_cfg) begin
    if (cfg_awready)
      awaddr_q <= cfg_awaddr;
    if (cfg_wready) begin
      wdata_q <= cfg_wdata;
      wstrb_q <= cfg_wstrb;
    end
    if (cfg_arready)
      araddr_q <= cfg_araddr;
  end

  assign command_data = wdata_q;

  // address decode
  wire [11:2] address;
  wire [2:0]  lane;
  wire [3:0]  user;
  wire [2:0]  register;

  assign address = write ? awaddr_q : araddr_q;
  assign lane = address[11:9];
  assign user = address[8:5];
  assign register = address[4:2];

  wire lane_present;
  wire shadow_address;
  wire control;
  wire commit_address;
  wire status_address;
  wire lost_address;
  wire address_valid;
  wire core_backed;
  wire strobe_error;
  wire gain_error;
  wire decode_error;

  assign lane_present = {29'd0, lane} < LANES;
  assign shadow_address = (user < 4'd12) & (register < 3'd5);
  assign control = user == 4'd15;
  assign commit_address = control & (register == 3'd0);
  assign status_address = control & (register == 3'd1);
  assign lost_address = control & (register == 3'd2);
  assign address_valid = lane_present & (shadow_address | commit_address | status_address | (lost_address & ~write));
  assign core_backed = commit_address | status_address | lost_address;

  // write checks
  assign strobe_error = write & (wstrb_q != 4'b1111);
  assign gain_error = write & shadow_address & (register == 3'd4) & (wdata_q[11:0] > GAIN_MAX);
  assign decode_error = ~address_valid | strobe_error | gain_error | (core_backed & core_in_reset);

  // lane answer
  wire        done;
  wire        lane_error;
  reg  [31:0] lane_read_data;
  integer     index;

  assign done = |command_done;
  assign lane_error = |(command_error & command_lane);

  always @(*) begin
    lane_read_data = 32'd0;
    for (index = 0; index < LANES; index = index + 1)
      lane_read_data = lane_read_data | (command_read_data[32 * index +: 32] & {32{command_lane[index]}});
  end

  wire response_taken;

  assign response_taken = (cfg_bvalid & cfg_bready) | (cfg_rvalid & cfg_rready);

  // transaction sequence
  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      state <= IDLE;
      write <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      write_error <= 1'b0;
      cfg_rvalid <= 1'b0;
      read_error <= 1'b0;
      command_valid <= {LANES{1'b0}};
      command_lane <= {LANES{1'b0}};
    end else begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      command_valid <= {LANES{1'b0}};

      case (state)
        IDLE: begin
          if (awvalid_q & wvalid_q) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            write <= 1'b1;
            state <= TAKE;
          end else if (arvalid_q) begin
            cfg_arready <= 1'b1;
            write <= 1'b0;
            state <= TAKE;
          end
        end

        TAKE: begin
          state <= DECODE;
        end

        DECODE: begin
          if (decode_error) begin
            cfg_bvalid <= write;
            cfg_rvalid <= ~write;
            if (write)
              write_error <= 1'b1;
            else
              read_error <= 1'b1;
            state <= RESPOND;
          end else begin
            command_valid <= command_select(lane);
            command_lane <= command_select(lane);
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (done) begin
            cfg_bvalid <= write;
            cfg_rvalid <= ~write;
            write_error <= write & lane_error;
            read_error <= 1'b0;
            state <= RESPOND;
          end
        end

        default: begin
          if (response_taken) begin
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command fields and read data
  always @(posedge clk_cfg) begin
    if (state == DECODE) begin
      command_write <= write;
      command_user <= user;
      command_register <= register;
    end

    if (state == DECODE & ~write)
      cfg_rdata <= 32'd0;
    else if (state == EXECUTE & done & ~write)
      cfg_rdata <= lane_read_data;
  end

  function [LANES-1:0] command_select;
    input [2:0] number;
    integer position;
    begin
      for (position = 0; position < LANES; position = position + 1)
        command_select[position] = number == position[2:0];
    end
  endfunction

`ifndef SYNTHESIS
  // registers power up at random, so the checks start once reset has been low for four edges, one more than the
  // deepest reset tree, which has then reached every register that they read
  integer reset_edges = 0;
  always @(posedge clk_cfg) begin
    if (reset_edges < 4)
      reset_edges <= rst_n ? 0 : reset_edges + 1;
  end
  wire checking = rst_n && reset_edges == 4;

  // invariants
  always @(posedge clk_cfg) begin
    if (checking) begin
      assert (!(cfg_bvalid && cfg_rvalid));
      assert ((command_valid & (command_valid - 1'b1)) == {LANES{1'b0}});
      assert (!(done && state != EXECUTE));
    end
  end
`endif

endmodule
