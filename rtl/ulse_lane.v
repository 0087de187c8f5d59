module ulse_lane (
  input          clk_core,
  input          scan_en,
  input          rst_n,
  input          start,
  input          start_off_grid,
  input          mod_valid,
  input  [31:0]  mod_data,
  input  [3:0]   mod_user,
  output         mod_ready,
  output         tx_valid,
  output [31:0]  tx_data,
  input          tx_ready,
  input  [383:0] shd_delay,
  input  [383:0] shd_drift,
  input  [383:0] shd_phase,
  input  [383:0] shd_step,
  input  [143:0] shd_gain,
  input  [11:0]  shd_enable,
  input  [59:0]  shd_dirty,
  input  [11:0]  commit_pending,
  output [11:0]  commit_ack,
  input          status_clear_req,
  input  [3:0]   status_clear_mask,
  output         status_clear_ack,
  output [3:0]   status_flags,
  output [15:0]  lost_count
);

  // edges from the frame-buffer read to the ring write of a word's fourth sample
  localparam LATENCY = 18;
  localparam LATENCY_BOUND = 28;
  localparam TAP_EDGE = 4;

  wire         fill_begin;
  wire         drain_begin;
  wire         fetch_due;
  wire         underrun;
  wire         tag_error;

  wire         write_request;
  wire         write_bank;
  wire [7:0]   write_address;
  wire [127:0] write_data;

  wire         read_request;
  wire         read_bank;
  wire [7:0]   read_address;
  wire         read_taken;
  wire [1:0]   tap_phase;
  wire         tap_bank;
  wire         word_valid;
  wire [5:0]   word_sample;
  wire [11:0]  word_select;
  wire [1:0]   tap_word_phase;

  wire [127:0] p04_taps;
  wire [11:0]  p04_mu;
  wire [11:0]  p04_gain;
  wire [31:0]  p04_phase;
  wire [37:0]  p17_contrib;

  wire         entry_valid;
  wire [7:0]   entry_pos;
  wire         drain_present;
  wire [43:0]  drain_sum;
  wire         accumulate_taken;
  wire [7:0]   accumulate_pos;

  wire [31:0]  ctx_delay;
  wire [31:0]  ctx_drift;
  wire [31:0]  ctx_phase;
  wire [31:0]  ctx_step;
  wire [11:0]  ctx_gain;
  wire         ctx_enable;
  wire [8:0]   ctx_last;
  wire [11:0]  ctx_read_select;
  wire         ctx_main_write;
  wire [11:0]  ctx_main_select;
  wire [31:0]  ctx_main_delay;
  wire [31:0]  ctx_main_drift;
  wire [31:0]  ctx_main_step;
  wire [11:0]  ctx_main_gain;
  wire         ctx_main_enable;
  wire [8:0]   ctx_main_last;
  wire         ctx_phase_write;
  wire [11:0]  ctx_phase_select;
  wire [31:0]  ctx_phase_data;

  ulse_write_side u_write_side (
    .clk(clk_core),
    .rst_n(rst_n),
    .start(start),
    .fill_begin(fill_begin),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_user(mod_user),
    .mod_ready(mod_ready),
    .write_request(write_request),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .fetch_due(fetch_due),
    .underrun(underrun),
    .tag_error(tag_error)
  );

  ulse_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .start(start),
    .fetch_due(fetch_due),
    .ctx_delay(ctx_delay),
    .ctx_drift(ctx_drift),
    .ctx_phase(ctx_phase),
    .ctx_step(ctx_step),
    .ctx_gain(ctx_gain),
    .ctx_enable(ctx_enable),
    .ctx_last(ctx_last),
    .ctx_read_select(ctx_read_select),
    .ctx_main_write(ctx_main_write),
    .ctx_main_select(ctx_main_select),
    .ctx_main_delay(ctx_main_delay),
    .ctx_main_drift(ctx_main_drift),
    .ctx_main_step(ctx_main_step),
    .ctx_main_gain(ctx_main_gain),
    .ctx_main_enable(ctx_main_enable),
    .ctx_main_last(ctx_main_last),
    .ctx_phase_write(ctx_phase_write),
    .ctx_phase_select(ctx_phase_select),
    .ctx_phase_data(ctx_phase_data),
    .shd_delay(shd_delay),
    .shd_drift(shd_drift),
    .shd_phase(shd_phase),
    .shd_step(shd_step),
    .shd_gain(shd_gain),
    .shd_enable(shd_enable),
    .shd_dirty(shd_dirty),
    .commit_pending(commit_pending),
    .commit_ack(commit_ack),
    .fill_begin(fill_begin),
    .drain_begin(drain_begin),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .tap_phase(tap_phase),
    .tap_bank(tap_bank),
    .word_valid(word_valid),
    .word_sample(word_sample),
    .word_select(word_select),
    .p04_mu(p04_mu),
    .p04_gain(p04_gain),
    .p04_phase(p04_phase),
    .tap_word_phase(tap_word_phase),
    .entry_valid(entry_valid),
    .entry_pos(entry_pos)
  );

  ulse_context u_context (
    .clk(clk_core),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .main_write(ctx_main_write),
    .main_select(ctx_main_select),
    .main_delay(ctx_main_delay),
    .main_drift(ctx_main_drift),
    .main_step(ctx_main_step),
    .main_gain(ctx_main_gain),
    .main_enable(ctx_main_enable),
    .main_last(ctx_main_last),
    .phase_write(ctx_phase_write),
    .phase_select(ctx_phase_select),
    .phase_data(ctx_phase_data),
    .read_select(ctx_read_select),
    .read_delay(ctx_delay),
    .read_drift(ctx_drift),
    .read_phase(ctx_phase),
    .read_step(ctx_step),
    .read_gain(ctx_gain),
    .read_enable(ctx_enable),
    .read_last(ctx_last)
  );

  ulse_fb_read u_fb_read (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_begin(fill_begin),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_request(write_request),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .tap_phase(tap_phase),
    .tap_bank(tap_bank),
    .word_valid(word_valid),
    .word_sample(word_sample),
    .word_select(word_select),
    .p04_taps(p04_taps),
    .read_taken(read_taken)
  );

  ulse_datapath u_datapath (
    .clk(clk_core),
    .p04_taps(p04_taps),
    .p04_mu(p04_mu),
    .p04_phase(p04_phase),
    .p04_gain(p04_gain),
    .p17_contrib(p17_contrib)
  );

  ulse_ring u_ring (
    .clk(clk_core),
    .rst_n(rst_n),
    .halt(start),
    .sweep_begin(fill_begin),
    .drain_begin(drain_begin),
    .entry_valid(entry_valid),
    .entry_pos(entry_pos),
    .p17_contrib(p17_contrib),
    .drain_present(drain_present),
    .drain_rd_sum(drain_sum),
    .accumulate_taken(accumulate_taken),
    .accumulate_pos(accumulate_pos)
  );

  ulse_east u_east (
    .clk(clk_core),
    .rst_n(rst_n),
    .start(start),
    .start_off_grid(start_off_grid),
    .drain_present(drain_present),
    .drain_sum(drain_sum),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_ready(tx_ready),
    .underrun(underrun),
    .tag_error(tag_error),
    .status_clear_req(status_clear_req),
    .status_clear_mask(status_clear_mask),
    .status_clear_ack(status_clear_ack),
    .status_flags(status_flags),
    .lost_count(lost_count)
  );

`ifndef SYNTHESIS
  // registers power up at random, so the checks start once reset has been low for four edges, one more than the
  // deepest reset tree, which has then reached every register that they read
  integer reset_edges = 0;
  always @(posedge clk_core) begin
    if (reset_edges < 4)
      reset_edges <= rst_n ? 0 : reset_edges + 1;
  end
  wire checking = rst_n && reset_edges == 4;

  // a word read at edge 00 has its fourth sample in p04 at edge 04 and in the ring at edge 18,
  // unless a start has cleared it from the ring pipeline on the way
  always @(posedge clk_core) begin
    if (checking && $past($past(read_taken, 9), LATENCY - 9) && $past($past(entry_valid, 9), LATENCY - TAP_EDGE - 11) && accumulate_taken) begin
      assert ($past($past(tap_word_phase, 9), LATENCY - TAP_EDGE - 10) == 2'd3);
      assert (accumulate_pos == $past($past(entry_pos, 9), LATENCY - TAP_EDGE - 11));
      assert (LATENCY <= LATENCY_BOUND);
    end
  end
`endif

endmodule
