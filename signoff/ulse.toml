include = "signoff/ulse.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ulse/synth.v"
def = "build/ulse/final.def"
gds = "build/ulse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulse_shift.sdc"]

# own models: the kit's fakeram model ORs writes, and its fakeregfile model has other pins
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join clk_cfg flops to clk_core flops in the scan chains, open while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[retimed]]
registers = [
  "command_valid*",
  "lane_stripe*.shd_delay*",
  "lane_stripe*.shd_drift*",
  "lane_stripe*.status_clear_mask*",
  "lane_stripe*.status_flags*",
  "lane_stripe*.u_lane.read_address*",
  "lane_stripe*.u_lane.tap_phase*",
  "lane_stripe*.u_lane.u_datapath.p15_gain*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p05_angle*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p05_clockwise*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p05_quadrant*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p06_angle*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p09_first",
  "lane_stripe*.u_lane.u_datapath.u_angle.p10_clockwise_rest*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p11_clockwise_rest*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p12_clockwise_rest*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p13_clockwise_rest*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p14_clockwise_rest*",
  "lane_stripe*.u_lane.u_datapath.u_angle.p15_quadrant*",
  "lane_stripe*.u_lane.u_datapath.u_gain.p16_gain_high*",
  "lane_stripe*.u_lane.u_datapath.u_interp.p05_mu*",
  "lane_stripe*.u_lane.u_datapath.u_interp.p06_mu*",
  "lane_stripe*.u_lane.u_datapath.u_interp.p07_mu*",
  "lane_stripe*.u_lane.u_datapath.u_interp.p08_mu_high*",
  "lane_stripe*.u_lane.u_datapath.u_rotator.p14_x*",
  "lane_stripe*.u_lane.u_fb_read.next_select*",
  "lane_stripe*.u_lane.u_fb_read.p00_fb_enable*",
  "lane_stripe*.u_lane.u_fb_read.p00_fb_write*",
  "lane_stripe*.u_lane.u_fb_read.tap_select*",
  "lane_stripe*.u_lane.u_fb_read.word_sample*",
  "lane_stripe*.u_lane.u_fb_read.write_address*",
  "lane_stripe*.u_lane.u_ring.add_forward",
  "lane_stripe*.u_lane.u_ring.drain_index*",
  "lane_stripe*.u_lane.u_ring.drain_phase*",
  "lane_stripe*.u_lane.u_ring.drain_wait_2",
  "lane_stripe*.u_lane.u_ring.line_hit_2*",
  "lane_stripe*.u_lane.u_ring.line_pos*",
  "lane_stripe*.u_lane.u_ring.ring_read_enable*",
  "lane_stripe*.u_lane.u_ring.ring_write_enable*",
  "lane_stripe*.u_lane.u_ring.ring_write_zero*",
  "lane_stripe*.u_lane.u_sequencer.ctl1_sample*",
  "lane_stripe*.u_lane.u_sequencer.ctl1_select*",
  "lane_stripe*.u_lane.u_sequencer.ctl2_select*",
  "lane_stripe*.u_lane.u_sequencer.fetch_sample*",
  "lane_stripe*.u_lane.u_sequencer.p04_phase*",
  "lane_stripe*.u_lane.u_sequencer.pause_count*",
  "lane_stripe*.u_lane.u_sequencer.phase_end_valid",
  "lane_stripe*.u_lane.u_write_side.slot_sample*",
  "lane_stripe*.u_shadow.state*",
  "mod_ready*",
  "rst_cfg_shadow_q*",
  "rst_core_lane_q*",
  "u_axi.cfg_wready",
  "u_axi.command_lane*",
  "u_axi.command_register*",
  "u_axi.command_user*",
  "u_axi.state*",
  "u_axi.write",
]
reason = "the layout copies these registers for fanout, and the RTL reading names the others after the wires they drive, so neither pairs by name; the proof of the routed netlist with its copies folded covers them"
