module ulse_ring (
  input             clk,
  input             rst_n,
  input             halt,
  input             sweep_begin,
  input             drain_begin,

  input             entry_valid,
  input      [7:0]  entry_pos,
  input      [37:0] p17_contrib,

  output            drain_present,
  output reg [43:0] drain_rd_sum,
  output            accumulate_taken,
  output     [7:0]  accumulate_pos
);

  localparam LINE = 11;
  localparam READ_ENTRY = 9;

  // ring address pipeline; stage k holds the sample whose taps were in p04 k+1 edges ago
  reg  [LINE:1]     line_valid;
  reg  [8*LINE-1:0] line_pos;
  reg  [LINE:1]     line_hit_1;
  reg  [LINE:1]     line_hit_2;

  wire [7:0]        read_pos;
  wire [7:0]        write_pos;

  assign read_pos = line_pos[8*READ_ENTRY-1 -: 8];
  assign write_pos = line_pos[8*LINE-1 -: 8];

  always @(posedge clk) begin
    if (!rst_n)
      line_valid <= {LINE{1'b0}};
    else
      line_valid <= {line_valid[LINE-1:1], entry_valid} & {LINE{~halt}};
  end

  // a sample reads the position that one of the two samples before it is still writing
  always @(posedge clk) begin
    line_pos <= {line_pos[8*LINE-9:0], entry_pos};
    line_hit_1 <= {line_hit_1[LINE-1:1], line_valid[1] & (entry_pos == line_pos[7:0])};
    line_hit_2 <= {line_hit_2[LINE-1:1], line_valid[2] & (entry_pos == line_pos[15:8])};
  end

  // sweep after a start
  reg        sweep_active;
  reg  [6:0] sweep_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_count <= 7'd0;
    end else if (halt) begin
      sweep_active <= 1'b0;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
      sweep_count <= 7'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 7'd1;
      if (sweep_count == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  // drain: one position every 12 cycles, read in one of the first three cycles, cleared after
  reg        drain_run;
  reg  [3:0] drain_phase;
  reg  [5:0] drain_index;
  reg  [1:0] drain_window;
  reg        drain_issued;
  reg        drain_cleared;
  reg        drain_wait_1;
  reg        drain_wait_2;

  wire [7:0] drain_pos;
  wire       drain_bank;
  wire       drain_read_try;
  wire       drain_clear_try;

  assign drain_pos = {drain_window, drain_index};
  assign drain_bank = drain_pos[0];
  assign drain_read_try = drain_run & ~drain_issued & (drain_phase <= 4'd2);
  assign drain_clear_try = drain_run & drain_issued & ~drain_cleared & (drain_phase >= 4'd3);
  assign drain_present = drain_run & (drain_phase == 4'd5);

  // read port, one register set per bank
  reg  [1:0] ring_read_enable;
  reg  [6:0] ring_read_address_0;
  reg  [6:0] ring_read_address_1;

  wire       accumulate_read_0;
  wire       accumulate_read_1;
  wire       drain_read_0;
  wire       drain_read_1;

  assign accumulate_read_0 = line_valid[READ_ENTRY] & ~read_pos[0];
  assign accumulate_read_1 = line_valid[READ_ENTRY] & read_pos[0];
  assign drain_read_0 = drain_read_try & ~drain_bank & ~accumulate_read_0;
  assign drain_read_1 = drain_read_try & drain_bank & ~accumulate_read_1;

  always @(posedge clk) begin
    if (!rst_n)
      ring_read_enable <= 2'b00;
    else
      ring_read_enable <= {accumulate_read_1 | drain_read_1, accumulate_read_0 | drain_read_0};
  end

  always @(posedge clk) begin
    ring_read_address_0 <= accumulate_read_0 ? read_pos[7:1] : drain_pos[7:1];
    ring_read_address_1 <= accumulate_read_1 ? read_pos[7:1] : drain_pos[7:1];
  end

  // write port, one register set per bank
  reg  [1:0] ring_write_enable;
  reg  [1:0] ring_write_zero;
  reg  [6:0] ring_write_address_0;
  reg  [6:0] ring_write_address_1;
  reg        add_forward;

  wire       accumulate_write_0;
  wire       accumulate_write_1;
  wire       clear_write_0;
  wire       clear_write_1;
  wire [6:0] free_address;

  assign accumulate_write_0 = line_valid[LINE] & ~write_pos[0];
  assign accumulate_write_1 = line_valid[LINE] & write_pos[0];
  assign clear_write_0 = drain_clear_try & ~drain_bank & ~accumulate_write_0;
  assign clear_write_1 = drain_clear_try & drain_bank & ~accumulate_write_1;
  assign free_address = sweep_active ? sweep_count : drain_pos[7:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_write_enable <= 2'b00;
      ring_write_zero <= 2'b11;
    end else begin
      ring_write_enable[0] <= accumulate_write_0 | clear_write_0 | sweep_active;
      ring_write_enable[1] <= accumulate_write_1 | clear_write_1 | sweep_active;
      ring_write_zero <= {~accumulate_write_1, ~accumulate_write_0};
    end
  end

  always @(posedge clk) begin
    ring_write_address_0 <= accumulate_write_0 ? write_pos[7:1] : free_address;
    ring_write_address_1 <= accumulate_write_1 ? write_pos[7:1] : free_address;
    add_forward <= line_hit_1[LINE];
  end

  assign accumulate_taken = |(ring_write_enable & ~ring_write_zero);
  assign accumulate_pos = ring_write_enable[1] & ~ring_write_zero[1] ? {ring_write_address_1, 1'b1} : {ring_write_address_0, 1'b0};

  // macros
  wire [43:0] ring_data_0;
  wire [43:0] ring_data_1;
  wire [43:0] write_data_0;
  wire [43:0] write_data_1;

  ulse_ring_ram u_bank_0 (
    .clk(clk),
    .read_enable(ring_read_enable[0]),
    .read_address(ring_read_address_0),
    .read_data(ring_data_0),
    .write_enable(ring_write_enable[0]),
    .write_address(ring_write_address_0),
    .write_data(write_data_0)
  );

  ulse_ring_ram u_bank_1 (
    .clk(clk),
    .read_enable(ring_read_enable[1]),
    .read_address(ring_read_address_1),
    .read_data(ring_data_1),
    .write_enable(ring_write_enable[1]),
    .write_address(ring_write_address_1),
    .write_data(write_data_1)
  );

  // read data straight after the macros; the copy of the word written two edges ago stands in for a stale read
  reg  [43:0] p17_ring_read;
  reg  [43:0] p18_ring_copy;

  wire [43:0] ring_word;

  assign ring_word = write_pos[0] ? ring_data_1 : ring_data_0;

  always @(posedge clk) begin
    if (line_hit_2[LINE])
      p17_ring_read <= p18_ring_copy;
    else
      p17_ring_read <= ring_word;
  end

  // add straight into the macros' write data; a word still being written by the sample just before comes from the copy
  wire [43:0] add_base;
  wire [21:0] contrib_i;
  wire [21:0] contrib_q;
  wire [21:0] sum_i;
  wire [21:0] sum_q;
  wire [43:0] ring_sum;

  assign add_base = add_forward ? p18_ring_copy : p17_ring_read;
  assign contrib_i = {{3{p17_contrib[18]}}, p17_contrib[18:0]};
  assign contrib_q = {{3{p17_contrib[37]}}, p17_contrib[37:19]};
  assign sum_i = add_base[43:22] + contrib_i;
  assign sum_q = add_base[21:0] + contrib_q;
  assign ring_sum = {sum_i, sum_q};
  assign write_data_0 = ring_sum & {44{~ring_write_zero[0]}};
  assign write_data_1 = ring_sum & {44{~ring_write_zero[1]}};

  always @(posedge clk) begin
    p18_ring_copy <= ring_sum;
  end

  // drain sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_run <= 1'b0;
      drain_phase <= 4'd0;
      drain_index <= 6'd0;
      drain_window <= 2'd0;
      drain_issued <= 1'b0;
      drain_cleared <= 1'b0;
      drain_wait_1 <= 1'b0;
      drain_wait_2 <= 1'b0;
    end else if (halt) begin
      drain_run <= 1'b0;
      drain_issued <= 1'b0;
      drain_cleared <= 1'b0;
      drain_wait_1 <= 1'b0;
      drain_wait_2 <= 1'b0;
    end else begin
      if (drain_begin) begin
        drain_run <= 1'b1;
        drain_phase <= 4'd0;
        drain_index <= 6'd0;
        drain_window <= 2'd0;
      end else if (drain_run) begin
        if (drain_phase == 4'd11) begin
          drain_phase <= 4'd0;
          drain_index <= drain_index + 6'd1;
          if (drain_index == 6'd63)
            drain_window <= drain_window + 2'd1;
        end else begin
          drain_phase <= drain_phase + 4'd1;
        end
      end
      if (drain_phase == 4'd11) begin
        drain_issued <= 1'b0;
        drain_cleared <= 1'b0;
      end else begin
        if (drain_read_0 || drain_read_1)
          drain_issued <= 1'b1;
        if (clear_write_0 || clear_write_1)
          drain_cleared <= 1'b1;
      end
      drain_wait_1 <= drain_read_0 | drain_read_1;
      drain_wait_2 <= drain_wait_1;
    end
  end

  always @(posedge clk) begin
    if (drain_wait_2)
      drain_rd_sum <= drain_bank ? ring_data_1 : ring_data_0;
  end

`ifndef SYNTHESIS
  // registers power up at random, so the checks start once reset has been low for four edges, one more than the
  // deepest reset tree, which has then reached every register that they read
  integer reset_edges = 0;
  always @(posedge clk) begin
    if (reset_edges < 4)
      reset_edges <= rst_n ? 0 : reset_edges + 1;
  end
  wire checking = rst_n && reset_edges == 4;

  // every bank has a free read and write slot in any three cycles, so the drain keeps its fixed phases
  always @(posedge clk) begin
    if (checking) begin
      if (drain_run && drain_phase == 4'd3)
        assert (drain_issued);
      if (drain_run && drain_phase == 4'd6)
        assert (drain_cleared);
      assert (!(sweep_active && (line_valid[LINE] || drain_run)));
    end
  end
`endif

endmodule
