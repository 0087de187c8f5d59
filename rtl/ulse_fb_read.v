module ulse_fb_read (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              fill_begin,

  input              read_request,
  input              read_bank,
  input      [7:0]   read_address,
  input              write_request,
  input              write_bank,
  input      [7:0]   write_address,
  input      [127:0] write_data,

  input      [1:0]   tap_phase,
  input              tap_bank,
  input              word_valid,
  input      [5:0]   word_sample,
  input      [11:0]  word_select,

  output reg [127:0] p04_taps,
  output             read_taken
);

  // macro ports, one register set per bank
  reg  [1:0] p00_fb_enable;
  reg  [1:0] p00_fb_write;
  reg  [7:0] p00_fb_address_0;
  reg  [7:0] p00_fb_address_1;

  wire       write_0;
  wire       write_1;
  wire       read_0;
  wire       read_1;

  assign write_0 = write_request & ~write_bank;
  assign write_1 = write_request & write_bank;
  assign read_0 = read_request & ~read_bank;
  assign read_1 = read_request & read_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      p00_fb_enable <= 2'b00;
      p00_fb_write <= 2'b00;
    end else begin
      p00_fb_enable <= {read_1 | write_1, read_0 | write_0};
      p00_fb_write <= {write_1, write_0};
    end
  end

  always @(posedge clk) begin
    p00_fb_address_0 <= write_0 ? write_address : read_address;
    p00_fb_address_1 <= write_1 ? write_address : read_address;
  end

  assign read_taken = |(p00_fb_enable & ~p00_fb_write);

  wire [127:0] bank_data_0;
  wire [127:0] bank_data_1;

  ulse_fb_ram u_bank_0 (
    .clk(clk),
    .enable(p00_fb_enable[0]),
    .write_enable(p00_fb_write[0]),
    .address(p00_fb_address_0),
    .write_data(write_data),
    .read_data(bank_data_0)
  );

  ulse_fb_ram u_bank_1 (
    .clk(clk),
    .enable(p00_fb_enable[1]),
    .write_enable(p00_fb_write[1]),
    .address(p00_fb_address_1),
    .write_data(write_data),
    .read_data(bank_data_1)
  );

  // tap window: the first sample of a word goes straight from the macro, the other three wait in p01_window
  reg  [3:0]   tap_select;
  reg          word_bank;
  reg  [95:0]  history;
  reg  [191:0] p01_window;
  reg  [95:0]  tail_selected;

  wire [127:0] word;
  wire [95:0]  tail_read;
  wire         word_second;
  wire         burst_last_word;
  wire         tail_write;
  wire         tail_fetch;
  wire [11:0]  next_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      tap_select <= 4'd0;
      word_bank <= 1'b0;
    end else begin
      tap_select <= 4'd1 << tap_phase;
      word_bank <= tap_bank;
    end
  end

  assign word = word_bank ? bank_data_1 : bank_data_0;

  always @(posedge clk) begin
    if (tap_select[0])
      p01_window <= {word, history[95:32]};
  end

  always @(posedge clk) begin
    p04_taps <= ({word[31:0], history} & {128{tap_select[0]}})
              | (p01_window[127:0] & {128{tap_select[1]}})
              | (p01_window[159:32] & {128{tap_select[2]}})
              | (p01_window[191:64] & {128{tap_select[3]}});
  end

  // history of the next word: the last three samples of this word, or the next user's tail
  assign word_second = word_sample[1:0] == 2'd1;
  assign burst_last_word = word_sample[5:2] == 4'd15;
  assign tail_write = word_valid & word_second & burst_last_word;
  assign tail_fetch = word_sample == 6'd32;
  assign next_select = {word_select[10:0], word_select[11]};

  always @(posedge clk) begin
    if (fill_begin)
      history <= 96'd0;
    else if (word_valid && word_second && burst_last_word)
      history <= tail_selected;
    else if (word_valid && word_second)
      history <= p01_window[191:96];
  end

  always @(posedge clk) begin
    if (tail_fetch)
      tail_selected <= tail_read;
  end

  ulse_tail_store u_tail (
    .clk(clk),
    .scan_en(scan_en),
    .clear(fill_begin),
    .write(tail_write),
    .write_select(word_select),
    .write_data(p01_window[191:96]),
    .read_select(next_select),
    .read_data(tail_read)
  );

`ifndef SYNTHESIS
  // registers power up at random, so the checks start once reset has been low for four edges, one more than the
  // deepest reset tree, which has then reached every register that they read
  integer reset_edges = 0;
  always @(posedge clk) begin
    if (reset_edges < 4)
      reset_edges <= rst_n ? 0 : reset_edges + 1;
  end
  wire checking = rst_n && reset_edges == 4;

  always @(posedge clk) begin
    if (checking) begin
      assert (!(read_0 && write_0));
      assert (!(read_1 && write_1));
      assert (!(read_request && write_request));
    end
  end
`endif

endmodule
