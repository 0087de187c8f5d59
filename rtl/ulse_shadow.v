module ulse_shadow (
  input              clk_cfg,
  input              scan_en,
  input              rst_n,
  input              core_in_reset,

  input              command_valid,
  input              command_write,
  input      [3:0]   command_user,
  input      [2:0]   command_register,
  input      [31:0]  command_data,
  output reg         command_done,
  output reg         command_error,
  output reg [31:0]  command_read_data,

  output     [383:0] shd_delay,
  output     [383:0] shd_drift,
  output     [383:0] shd_phase,
  output     [383:0] shd_step,
  output     [143:0] shd_gain,
  output     [11:0]  shd_enable,
  output reg [59:0]  shd_dirty,
  output reg [11:0]  commit_pending,
  input      [11:0]  commit_ack,
  output reg         status_clear_req,
  output reg [3:0]   status_clear_mask,
  input              status_clear_ack,
  input      [3:0]   status_flags,
  input      [15:0]  lost_count
);

  localparam USERS = 12;
  localparam FIELDS = 5;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] COMMIT_WAIT = 2'd1;
  localparam [1:0] CLEAR_WAIT = 2'd2;
  localparam [1:0] CLEAR_ACK_WAIT = 2'd3;

  reg [1:0] state;

  // command decode
  wire        control;
  wire        user_pending;
  wire        shadow_write;
  wire        commit_write;
  wire        status_write;
  wire        read;
  wire [11:0] user_select;
  wire [4:0]  field_select;
  wire [59:0] field_write;

  assign control = command_user == 4'd15;
  assign user_pending = |(commit_pending & user_select);
  assign shadow_write = command_valid & command_write & ~control & ~user_pending;
  assign commit_write = command_valid & command_write & control & (command_register == 3'd0);
  assign status_write = command_valid & command_write & control & (command_register == 3'd1);
  assign read = command_valid & ~command_write;

  genvar user;
  genvar field;

  generate
    for (user = 0; user < USERS; user = user + 1) begin : user_decode
      assign user_select[user] = command_user == user;
    end

    for (field = 0; field < FIELDS; field = field + 1) begin : field_decode
      assign field_select[field] = command_register == field;
    end

    for (user = 0; user < USERS; user = user + 1) begin : field_enable
      assign field_write[FIELDS * user +: FIELDS] = {FIELDS{shadow_write & user_select[user]}} & field_select;
    end
  endgenerate

  // shadow registers, one clock gate per user and field
  wire [140:0] user_record [0:USERS-1];

  generate
    for (user = 0; user < USERS; user = user + 1) begin : user_shadow
      wire [FIELDS-1:0] gate_enable;
      wire [FIELDS-1:0] gated_clk;
      reg  [31:0]       delay;
      reg  [31:0]       drift;
      reg  [31:0]       phase;
      reg  [31:0]       step;
      reg  [11:0]       gain;
      reg               enable;

      // reset must reach the gated registers too
      assign gate_enable = field_write[FIELDS * user +: FIELDS] | {FIELDS{~rst_n}};

      for (field = 0; field < FIELDS; field = field + 1) begin : gate
        ulse_clock_gate u_gate (
          .clk         (clk_cfg),
          .enable      (gate_enable[field]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk[field])
        );
      end

      always @(posedge gated_clk[0]) begin
        if (!rst_n)
          delay <= 32'd0;
        else
          delay <= command_data;
      end

      always @(posedge gated_clk[1]) begin
        if (!rst_n)
          drift <= 32'd0;
        else
          drift <= command_data;
      end

      always @(posedge gated_clk[2]) begin
        if (!rst_n)
          phase <= 32'd0;
        else
          phase <= command_data;
      end

      always @(posedge gated_clk[3]) begin
        if (!rst_n)
          step <= 32'd0;
        else
          step <= command_data;
      end

      always @(posedge gated_clk[4]) begin
        if (!rst_n) begin
          gain <= 12'd0;
          enable <= 1'b0;
        end else begin
          gain <= command_data[11:0];
          enable <= command_data[16];
        end
      end

      assign shd_delay[32 * user +: 32] = delay;
      assign shd_drift[32 * user +: 32] = drift;
      assign shd_phase[32 * user +: 32] = phase;
      assign shd_step[32 * user +: 32] = step;
      assign shd_gain[12 * user +: 12] = gain;
      assign shd_enable[user] = enable;
      assign user_record[user] = {enable, gain, step, phase, drift, delay};
    end
  endgenerate

  // commit handshake
  wire        commit_blocked;
  wire [11:0] commit_set;
  wire [11:0] commit_taken;

  assign commit_blocked = |(commit_ack & command_data[11:0]);
  assign commit_set = (state == COMMIT_WAIT & ~commit_blocked) ? command_data[11:0] : 12'd0;
  assign commit_taken = commit_pending & commit_ack;

  always @(posedge clk_cfg) begin
    if (!rst_n)
      commit_pending <= 12'd0;
    else
      commit_pending <= (commit_pending & ~commit_ack) | commit_set;
  end

  // dirty bits, cleared when the core has taken the commit
  generate
    for (user = 0; user < USERS; user = user + 1) begin : user_dirty
      always @(posedge clk_cfg) begin
        if (!rst_n)
          shd_dirty[FIELDS * user +: FIELDS] <= {FIELDS{1'b0}};
        else if (commit_taken[user])
          shd_dirty[FIELDS * user +: FIELDS] <= {FIELDS{1'b0}};
        else
          shd_dirty[FIELDS * user +: FIELDS] <= shd_dirty[FIELDS * user +: FIELDS] | field_write[FIELDS * user +: FIELDS];
      end
    end
  endgenerate

  // status clear handshake and command completion
  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      state <= IDLE;
      status_clear_req <= 1'b0;
      status_clear_mask <= 4'd0;
      command_done <= 1'b0;
      command_error <= 1'b0;
    end else begin
      command_done <= 1'b0;
      command_error <= 1'b0;

      case (state)
        IDLE: begin
          if (commit_write)
            state <= COMMIT_WAIT;
          else if (status_write)
            state <= CLEAR_WAIT;
          else if (command_valid) begin
            command_done <= 1'b1;
            command_error <= command_write & ~shadow_write;
          end
        end

        // a user whose acknowledge is still high waits for it to fall
        COMMIT_WAIT: begin
          if (!commit_blocked) begin
            command_done <= 1'b1;
            state <= IDLE;
          end
        end

        CLEAR_WAIT: begin
          if (!status_clear_ack) begin
            status_clear_req <= 1'b1;
            status_clear_mask <= command_data[3:0];
            state <= CLEAR_ACK_WAIT;
          end
        end

        // a core reset abandons the clear, which the reset has done anyway
        default: begin
          if (status_clear_ack) begin
            status_clear_req <= 1'b0;
            command_done <= 1'b1;
            state <= IDLE;
          end else if (core_in_reset) begin
            status_clear_req <= 1'b0;
            command_done <= 1'b1;
            command_error <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  reg [140:0] selected_record;
  reg [31:0]  read_value;
  integer     index;

  always @(*) begin
    selected_record = 141'd0;
    for (index = 0; index < USERS; index = index + 1)
      if (user_select[index])
        selected_record = user_record[index];
  end

  // the slave passes only mapped addresses
  always @(*) begin
    if (control) begin
      case (command_register)
        3'd0: read_value = {20'd0, commit_pending};
        3'd1: read_value = {28'd0, status_flags};
        default: read_value = {16'd0, lost_count};
      endcase
    end else begin
      case (command_register)
        3'd0: read_value = selected_record[31:0];
        3'd1: read_value = selected_record[63:32];
        3'd2: read_value = selected_record[95:64];
        3'd3: read_value = selected_record[127:96];
        default: read_value = {15'd0, selected_record[140], 4'd0, selected_record[139:128]};
      endcase
    end
  end

  always @(posedge clk_cfg) begin
    if (read)
      command_read_data <= read_value;
  end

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
      assert ((commit_set & commit_ack) == 12'd0);
      assert (!(command_valid && state != IDLE));
      assert (!(status_clear_req && state != CLEAR_ACK_WAIT));
    end
  end
`endif

endmodule
