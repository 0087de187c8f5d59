module ulse_write_side (
  input          clk,
  input          rst_n,
  input          start,
  input          fill_begin,
  input          mod_valid,
  input  [31:0]  mod_data,
  input  [3:0]   mod_user,
  output         mod_ready,
  output         write_request,
  output         write_bank,
  output [7:0]   write_address,
  output [127:0] write_data,
  output         fetch_due,
  output         underrun,
  output         tag_error
);

  reg         mod_ready_q;
  reg         mod_valid_q;
  reg  [31:0] mod_data_q;
  reg  [3:0]  mod_user_q;

  reg         slot_q;
  reg  [3:0]  slot_user;
  reg  [5:0]  slot_sample;
  reg         slot_bank;

  reg  [127:0] word_q;

  wire        user_match;
  wire        sample_good;
  wire [31:0] sample;

  // port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      mod_ready_q <= 1'b0;
      mod_valid_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      if (start)
        mod_ready_q <= 1'b0;
      else if (fill_begin)
        mod_ready_q <= 1'b1;
      mod_valid_q <= mod_valid;
      slot_q <= mod_ready_q & ~start;
    end
  end

  always @(posedge clk) begin
    mod_data_q <= mod_data;
    mod_user_q <= mod_user;
  end

  assign mod_ready = mod_ready_q;

  // slot count of the sample held in the port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_user <= 4'd0;
      slot_sample <= 6'd0;
      slot_bank <= 1'b0;
    end else if (fill_begin) begin
      slot_user <= 4'd0;
      slot_sample <= 6'd0;
      slot_bank <= 1'b0;
    end else if (slot_q) begin
      slot_sample <= slot_sample + 6'd1;
      if (slot_sample == 6'd63) begin
        if (slot_user == 4'd11) begin
          slot_user <= 4'd0;
          slot_bank <= ~slot_bank;
        end else begin
          slot_user <= slot_user + 4'd1;
        end
      end
    end
  end

  // tag check
  assign user_match = mod_user_q == slot_user;
  assign sample_good = mod_valid_q & user_match;
  assign sample = sample_good ? mod_data_q : 32'd0;

  assign underrun = slot_q & ~mod_valid_q;
  assign tag_error = slot_q & mod_valid_q & ~user_match;

  // word assembly
  always @(posedge clk) begin
    if (slot_q && slot_sample[1:0] == 2'd0)
      word_q[31:0] <= sample;
    if (slot_q && slot_sample[1:0] == 2'd1)
      word_q[63:32] <= sample;
    if (slot_q && slot_sample[1:0] == 2'd2)
      word_q[95:64] <= sample;
    if (slot_q && slot_sample[1:0] == 2'd3)
      word_q[127:96] <= sample;
  end

  // the macro takes the word one edge after its fourth sample lands in word_q
  assign write_request = slot_q & (slot_sample[1:0] == 2'd3);
  assign write_bank = slot_bank;
  assign write_address = {slot_user, slot_sample[5:2]};
  assign write_data = word_q;

  assign fetch_due = slot_q & (slot_user == 4'd11) & (slot_sample == 6'd61);

endmodule
