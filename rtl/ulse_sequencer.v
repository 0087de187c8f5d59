module ulse_sequencer (
  input             clk,
  input             rst_n,
  input             start,
  input             fetch_due,

  input      [31:0] ctx_delay,
  input      [31:0] ctx_drift,
  input      [31:0] ctx_phase,
  input      [31:0] ctx_step,
  input      [11:0] ctx_gain,
  input             ctx_enable,
  input      [8:0]  ctx_last,
  output     [11:0] ctx_read_select,

  output            ctx_main_write,
  output     [11:0] ctx_main_select,
  output     [31:0] ctx_main_delay,
  output     [31:0] ctx_main_drift,
  output     [31:0] ctx_main_step,
  output     [11:0] ctx_main_gain,
  output            ctx_main_enable,
  output     [8:0]  ctx_main_last,
  output            ctx_phase_write,
  output     [11:0] ctx_phase_select,
  output     [31:0] ctx_phase_data,

  input      [383:0] shd_delay,
  input      [383:0] shd_drift,
  input      [383:0] shd_phase,
  input      [383:0] shd_step,
  input      [143:0] shd_gain,
  input      [11:0]  shd_enable,
  input      [59:0]  shd_dirty,
  input      [11:0]  commit_pending,
  output     [11:0]  commit_ack,

  output            fill_begin,
  output            drain_begin,

  output            read_request,
  output            read_bank,
  output     [7:0]  read_address,
  output     [1:0]  tap_phase,
  output            tap_bank,
  output            word_valid,
  output     [5:0]  word_sample,
  output     [11:0] word_select,

  output reg [11:0] p04_mu,
  output reg [11:0] p04_gain,
  output reg [31:0] p04_phase,

  output     [1:0]  tap_word_phase,
  output reg        entry_valid,
  output reg [7:0]  entry_pos
);

  localparam USERS = 12;

  integer i;

  // start pause and fill
  reg        pause_active;
  reg  [3:0] pause_count;

  assign fill_begin = pause_active & (pause_count == 4'd15) & ~start;

  always @(posedge clk) begin
    if (!rst_n) begin
      pause_active <= 1'b0;
      pause_count <= 4'd0;
    end else if (start) begin
      pause_active <= 1'b1;
      pause_count <= 4'd0;
    end else if (pause_active) begin
      pause_count <= pause_count + 4'd1;
      if (fill_begin)
        pause_active <= 1'b0;
    end
  end

  // fetch count: user, sample and window of the word read from the frame buffer
  reg         fetch_armed;
  reg         fetch_run;
  reg         drain_armed;
  reg  [3:0]  fetch_user;
  reg  [5:0]  fetch_sample;
  reg  [1:0]  fetch_window;
  reg  [11:0] fetch_select;

  wire fetch_begin;
  wire burst_last;
  wire window_last;

  assign fetch_begin = fetch_armed & fetch_due & ~start;
  assign burst_last = fetch_sample == 6'd63;
  assign window_last = burst_last & (fetch_user == 4'd11);
  assign drain_begin = drain_armed & fetch_run & window_last & ~start;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_armed <= 1'b0;
      fetch_run <= 1'b0;
      drain_armed <= 1'b0;
    end else if (start) begin
      fetch_armed <= 1'b0;
      fetch_run <= 1'b0;
      drain_armed <= 1'b0;
    end else begin
      if (fill_begin)
        fetch_armed <= 1'b1;
      if (fetch_begin) begin
        fetch_armed <= 1'b0;
        fetch_run <= 1'b1;
        drain_armed <= 1'b1;
      end
      if (drain_begin)
        drain_armed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_user <= 4'd0;
      fetch_sample <= 6'd0;
      fetch_window <= 2'd0;
      fetch_select <= 12'd1;
    end else if (fetch_begin) begin
      fetch_user <= 4'd0;
      fetch_sample <= 6'd0;
      fetch_window <= 2'd0;
      fetch_select <= 12'd1;
    end else if (fetch_run) begin
      fetch_sample <= fetch_sample + 6'd1;
      if (burst_last) begin
        fetch_select <= {fetch_select[10:0], fetch_select[11]};
        if (fetch_user == 4'd11) begin
          fetch_user <= 4'd0;
          fetch_window <= fetch_window + 2'd1;
        end else begin
          fetch_user <= fetch_user + 4'd1;
        end
      end
    end
  end

  assign read_request = fetch_run & (fetch_sample[1:0] == 2'd0);
  assign read_bank = fetch_window[0];
  assign read_address = {fetch_user, fetch_sample[5:2]};

  // sample control, one and two cycles behind the fetch count
  reg         ctl1_valid;
  reg  [5:0]  ctl1_sample;
  reg  [1:0]  ctl1_window;
  reg  [11:0] ctl1_select;
  reg         ctl2_valid;
  reg  [5:0]  ctl2_sample;
  reg  [1:0]  ctl2_window;
  reg  [11:0] ctl2_select;
  reg         ctl3_valid;
  reg  [5:0]  ctl3_sample;
  reg  [1:0]  ctl3_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctl1_valid <= 1'b0;
      ctl1_sample <= 6'd0;
      ctl1_window <= 2'd0;
      ctl1_select <= 12'd0;
      ctl2_valid <= 1'b0;
      ctl2_sample <= 6'd0;
      ctl2_window <= 2'd0;
      ctl2_select <= 12'd0;
      ctl3_valid <= 1'b0;
      ctl3_sample <= 6'd0;
      ctl3_window <= 2'd0;
    end else begin
      ctl1_valid <= fetch_run & ~start;
      ctl1_sample <= fetch_sample;
      ctl1_window <= fetch_window;
      ctl1_select <= fetch_select;
      ctl2_valid <= ctl1_valid & ~start;
      ctl2_sample <= ctl1_sample;
      ctl2_window <= ctl1_window;
      ctl2_select <= ctl1_select;
      ctl3_valid <= ctl2_valid & ~start;
      ctl3_sample <= ctl2_sample;
      ctl3_window <= ctl2_window;
    end
  end

  assign tap_phase = ctl1_sample[1:0];
  assign tap_bank = ctl1_window[0];
  assign word_valid = ctl2_valid;
  assign word_sample = ctl2_sample;
  assign word_select = ctl2_select;
  assign tap_word_phase = ctl3_sample[1:0];

  // burst staging, first cycle: context and shadow of the coming user, merged by the commit
  reg  [11:0] commit_ack_q;
  reg  [11:0] reload_q;
  reg  [11:0] last_clear_q;

  reg  [31:0] shadow_delay;
  reg  [31:0] shadow_drift;
  reg  [31:0] shadow_phase;
  reg  [31:0] shadow_step;
  reg  [11:0] shadow_gain;
  reg         shadow_enable;
  reg  [4:0]  shadow_dirty;

  wire        stage_go;
  wire [11:0] take_now;
  wire        take;
  wire        reload_now;
  wire        last_clear_now;
  wire [4:0]  copy;
  wire [8:0]  last_less;
  wire [8:0]  last_prior;

  always @(*) begin
    shadow_delay = 32'd0;
    shadow_drift = 32'd0;
    shadow_phase = 32'd0;
    shadow_step = 32'd0;
    shadow_gain = 12'd0;
    shadow_enable = 1'b0;
    shadow_dirty = 5'd0;
    for (i = 0; i < USERS; i = i + 1) begin
      shadow_delay = shadow_delay | (shd_delay[32*i +: 32] & {32{fetch_select[i]}});
      shadow_drift = shadow_drift | (shd_drift[32*i +: 32] & {32{fetch_select[i]}});
      shadow_phase = shadow_phase | (shd_phase[32*i +: 32] & {32{fetch_select[i]}});
      shadow_step = shadow_step | (shd_step[32*i +: 32] & {32{fetch_select[i]}});
      shadow_gain = shadow_gain | (shd_gain[12*i +: 12] & {12{fetch_select[i]}});
      shadow_enable = shadow_enable | (shd_enable[i] & fetch_select[i]);
      shadow_dirty = shadow_dirty | (shd_dirty[5*i +: 5] & {5{fetch_select[i]}});
    end
  end

  assign ctx_read_select = fetch_select;

  // a start in the cycle of a burst's first fetch cancels that burst before its commit take and store-back
  assign stage_go = fetch_run & (fetch_sample == 6'd0) & ~start;
  assign take_now = {USERS{stage_go}} & fetch_select & commit_pending & ~commit_ack_q;
  assign take = |take_now;
  assign reload_now = |(reload_q & fetch_select);
  assign last_clear_now = |(last_clear_q & fetch_select);
  assign copy = (shadow_dirty | {5{reload_now}}) & {5{take}};

  // prior last position, moved into the new window: max(last - 64, -1)
  assign last_less = ctx_last - 9'd64;
  assign last_prior = (last_clear_now | last_less[8]) ? 9'h1ff : last_less;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_ack_q <= 12'd0;
      reload_q <= 12'hfff;
      last_clear_q <= 12'hfff;
    end else begin
      commit_ack_q <= take_now | (commit_ack_q & commit_pending);
      reload_q <= reload_q & ~take_now;
      if (start)
        last_clear_q <= 12'hfff;
      else if (stage_go)
        last_clear_q <= last_clear_q & ~fetch_select;
    end
  end

  assign commit_ack = commit_ack_q;

  reg         s1_valid;
  reg  [11:0] s1_select;
  reg  [31:0] s1_delay;
  reg  [31:0] s1_drift;
  reg  [31:0] s1_phase;
  reg  [31:0] s1_step;
  reg  [11:0] s1_gain;
  reg         s1_enable;
  reg  [8:0]  s1_last_prior;
  reg         s1_previous;
  reg         cur_valid;

  // s1_previous marks a burst in progress at stage_go, which completes with its phase store-back
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_previous <= 1'b0;
    end else begin
      s1_valid <= stage_go;
      s1_previous <= stage_go & cur_valid;
    end
  end

  always @(posedge clk) begin
    s1_select <= fetch_select;
    s1_delay <= copy[0] ? shadow_delay : ctx_delay;
    s1_drift <= copy[1] ? shadow_drift : ctx_drift;
    s1_phase <= copy[2] ? shadow_phase : ctx_phase;
    s1_step <= copy[3] ? shadow_step : ctx_step;
    s1_gain <= copy[4] ? shadow_gain : ctx_gain;
    s1_enable <= copy[4] ? shadow_enable : ctx_enable;
    s1_last_prior <= last_prior;
  end

  // burst staging, second cycle: store-back values and the suppression limit
  reg         s2_valid;
  reg  [11:0] s2_select;
  reg  [18:0] s2_delay_high;
  reg  [31:0] s2_delay_sum;
  reg  [31:0] s2_drift;
  reg  [31:0] s2_phase;
  reg  [31:0] s2_step;
  reg  [11:0] s2_gain;
  reg         s2_enable;
  reg  [8:0]  s2_limit;
  reg  [8:0]  s2_last_new;
  reg         s2_previous;

  wire [8:0]  s1_offset;
  wire [8:0]  s1_offset_end;

  assign s1_offset = {2'b00, s1_delay[31:25]};
  assign s1_offset_end = s1_offset + 9'd63;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_previous <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_previous <= s1_previous;
    end
  end

  always @(posedge clk) begin
    s2_select <= s1_select;
    s2_delay_high <= s1_delay[31:13];
    s2_delay_sum <= s1_delay + s1_drift;
    s2_drift <= s1_drift;
    s2_phase <= s1_phase;
    s2_step <= s1_step;
    s2_gain <= s1_gain;
    s2_enable <= s1_enable;
    s2_limit <= s1_last_prior - s1_offset;
    if (!s1_last_prior[8] && s1_last_prior > s1_offset_end)
      s2_last_new <= s1_last_prior;
    else
      s2_last_new <= s1_offset_end;
  end

  // context store at the burst start
  assign ctx_main_write = s2_valid;
  assign ctx_main_select = s2_select;
  assign ctx_main_delay = s2_delay_sum;
  assign ctx_main_drift = s2_drift;
  assign ctx_main_step = s2_step;
  assign ctx_main_gain = s2_gain;
  assign ctx_main_enable = s2_enable;
  assign ctx_main_last = s2_last_new;

  // burst registers and the running phase
  reg  [11:0] cur_select;
  reg  [6:0]  cur_offset;
  reg  [31:0] cur_step;
  reg  [11:0] cur_gain;
  reg         cur_enable;
  reg  [8:0]  cur_limit;

  reg         phase_end_valid;
  reg  [11:0] phase_end_select;
  reg  [31:0] phase_end;

  wire        burst_start;
  wire [31:0] phase_next;
  wire        first_silent;
  wire        later_silent;

  assign burst_start = ctl2_sample == 6'd0;
  assign phase_next = p04_phase + cur_step;

  // a disabled user, and a sample landing on or before the user's last position, get gain zero,
  // which makes the contribution exactly zero
  assign first_silent = ~s2_enable | ~s2_limit[8];
  assign later_silent = ~cur_enable | (~cur_limit[8] & ({3'b000, ctl2_sample} <= cur_limit));

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      phase_end_valid <= 1'b0;
    end else begin
      if (start)
        cur_valid <= 1'b0;
      else if (ctl2_valid && burst_start)
        cur_valid <= 1'b1;
      phase_end_valid <= s2_previous;
    end
  end

  always @(posedge clk) begin
    if (burst_start) begin
      cur_select <= s2_select;
      cur_offset <= s2_delay_high[18:12];
      cur_step <= s2_step;
      cur_gain <= s2_gain;
      cur_enable <= s2_enable;
      cur_limit <= s2_limit;
      phase_end_select <= cur_select;
      phase_end <= phase_next;
    end
  end

  always @(posedge clk) begin
    if (burst_start) begin
      p04_mu <= s2_delay_high[11:0];
      p04_gain <= s2_gain & {12{~first_silent}};
      p04_phase <= s2_phase;
    end else begin
      p04_gain <= cur_gain & {12{~later_silent}};
      p04_phase <= phase_next;
    end
  end

  // the phase store-back lands one cycle after the next burst's context store
  assign ctx_phase_write = s2_valid | phase_end_valid;
  assign ctx_phase_select = phase_end_valid ? phase_end_select : s2_select;
  assign ctx_phase_data = phase_end_valid ? phase_end : s2_phase;

  // ring position of the sample now in p04
  wire [7:0] position;

  assign position = {ctl3_window, 6'd0} + {1'b0, cur_offset} + {2'b00, ctl3_sample};

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= ctl3_valid & ~start;
  end

  always @(posedge clk) begin
    entry_pos <= position;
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

  always @(posedge clk) begin
    if (checking)
      assert (!(s2_valid && phase_end_valid));
  end
`endif

endmodule
