// conf_min against the window field in release 1.4's route

module conf_min_route (
  input  logic          rst_n,
  input  logic          scan_en,

  // control pipe
  input  logic          start,
  input  logic          config_clear,
  input  logic [3:0]    config_frame,
  input  logic [2:0]    config_decay,
  input  logic [9:0]    config_occ_mass,
  input  logic [15:0]   config_window,
  input  logic          record_pop,
  input  logic          shadow_written,
  input  logic          shadow_complete,
  input  logic [3:0]    shadow_frame,
  input  logic [383:0]  shadow_words,
  input  logic          core_busy,
  input  logic [7:0]    core_frame_count,
  input  logic          noshift,
  input  logic          switch_event,
  input  logic [3:0]    burst_frame,

  // sequencer
  input  logic          sequencer_start,
  input  logic          last_return,
  input  logic          sequencer_record_pop,

  // capture
  input  logic          burst_req,
  input  logic          readout_valid,
  input  logic [2047:0] readout_data,
  input  logic [47:0]   beat_shift,
  input  logic          burst_clear,
  input  logic [2:0]    burst_decay,
  input  logic [6:0]    burst_dither,
  input  logic [9:0]    burst_occ_mass,
  input  logic [15:0]   burst_window,

  // spine stage
  input  logic          t1_valid,
  input  logic [8:0]    t1_group,
  input  logic [47:0]   t1_shift,
  input  logic          t1_clear,
  input  logic [2:0]    t1_decay,
  input  logic [6:0]    t1_dither,
  input  logic [9:0]    t1_occ_mass,
  input  logic [15:0]   t1_window,
  input  logic [2047:0] t1_data
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Each conf_min input carries the low 10 bits of the window input beside it, so each conf_min
  // register must hold the low bits of its window register.

  // Control pipe

  logic [15:0] config_window_mid;
  logic [9:0]  config_conf_min_mid;

  hacc_control_pipe u_control (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .start(start), .config_clear(config_clear),
    .config_frame(config_frame), .config_decay(config_decay), .config_occ_mass(config_occ_mass),
    .config_window(config_window), .config_conf_min(config_window[9:0]),
    .start_mid(), .config_clear_mid(), .config_frame_mid(), .config_decay_mid(),
    .config_occ_mass_mid(), .config_window_mid(config_window_mid),
    .config_conf_min_mid(config_conf_min_mid), .record_pop(record_pop),
    .shadow_written(shadow_written), .shadow_complete(shadow_complete),
    .shadow_frame(shadow_frame), .shadow_words(shadow_words), .record_pop_mid(),
    .shadow_written_mid(), .shadow_complete_mid(), .shadow_frame_mid(), .shadow_words_mid(),
    .core_busy(core_busy), .core_frame_count(core_frame_count), .noshift(noshift),
    .switch_event(switch_event), .burst_frame(burst_frame), .core_busy_mid(),
    .core_frame_count_mid(), .noshift_mid(), .switch_event_mid(), .switch_frame_mid());

  // Sequencer

  logic [15:0] sequencer_window;
  logic [9:0]  sequencer_conf_min;

  hacc_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .start(sequencer_start), .config_clear(config_clear),
    .config_frame(config_frame), .config_decay(config_decay), .config_occ_mass(config_occ_mass),
    .config_window(config_window), .config_conf_min(config_window[9:0]), .busy(),
    .frame_count(), .burst_req(), .pixel_addr(), .last_return(last_return),
    .record_pop(sequencer_record_pop), .burst_clear(), .burst_frame(), .burst_decay(),
    .burst_dither(), .burst_occ_mass(), .burst_window(sequencer_window),
    .burst_conf_min(sequencer_conf_min));

  // Capture and spine stage

  logic [15:0] capture_window;
  logic [9:0]  capture_conf_min;

  hacc_capture u_capture (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .burst_req(burst_req),
    .readout_valid(readout_valid), .readout_data(readout_data), .accept(), .return_group(),
    .beat_shift(beat_shift), .burst_clear(burst_clear), .burst_decay(burst_decay),
    .burst_dither(burst_dither), .burst_occ_mass(burst_occ_mass), .burst_window(burst_window),
    .burst_conf_min(burst_window[9:0]), .t1_valid(), .t1_group(), .t1_shift(), .t1_clear(),
    .t1_decay(), .t1_dither(), .t1_occ_mass(), .t1_window(capture_window),
    .t1_conf_min(capture_conf_min), .t1_data(), .last_return());

  logic [15:0] spine_window;
  logic [9:0]  spine_conf_min;

  hacc_spine_stage u_spine (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .t1_valid(t1_valid), .t1_group(t1_group),
    .t1_shift(t1_shift), .t1_clear(t1_clear), .t1_decay(t1_decay), .t1_dither(t1_dither),
    .t1_occ_mass(t1_occ_mass), .t1_window(t1_window), .t1_conf_min(t1_window[9:0]),
    .t2_valid(), .t2_group(), .t2_shift(), .t2_clear(), .t2_decay(), .t2_dither(),
    .t2_occ_mass(), .t2_window(spine_window), .t2_conf_min(spine_conf_min), .t2_data());

  // Common start
  always @* begin
    if ($initstate) begin
      assume (config_conf_min_mid == config_window_mid[9:0]);
      assume (sequencer_conf_min == sequencer_window[9:0]);
      assume (capture_conf_min == capture_window[9:0]);
      assume (spine_conf_min == spine_window[9:0]);
    end
    a_control:   assert (config_conf_min_mid == config_window_mid[9:0]);
    a_sequencer: assert (sequencer_conf_min == sequencer_window[9:0]);
    a_capture:   assert (capture_conf_min == capture_window[9:0]);
    a_spine:     assert (spine_conf_min == spine_window[9:0]);
  end
endmodule
