// Mid-spine register stage for the control signals between the south strip and the north group

module hacc_control_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // north-bound: start and its configuration, from the bridge
  input  logic         start,
  input  logic         config_clear,
  input  logic [3:0]   config_frame,
  input  logic [2:0]   config_decay,
  input  logic [9:0]   config_occ_mass,
  input  logic [15:0]  config_window,
  input  logic [9:0]   config_conf_min,
  output logic         start_mid,
  output logic         config_clear_mid,
  output logic [3:0]   config_frame_mid,
  output logic [2:0]   config_decay_mid,
  output logic [9:0]   config_occ_mass_mid,
  output logic [15:0]  config_window_mid,
  output logic [9:0]   config_conf_min_mid,

  // north-bound: FIFO pops and the shadow table
  input  logic         record_pop,
  input  logic         shadow_written,
  input  logic         shadow_complete,
  input  logic [3:0]   shadow_frame,
  input  logic [383:0] shadow_words,
  output logic         record_pop_mid,
  output logic         shadow_written_mid,
  output logic         shadow_complete_mid,
  output logic [3:0]   shadow_frame_mid,
  output logic [383:0] shadow_words_mid,

  // south-bound: status and the group 0 switch event with the burst's frame
  input  logic         core_busy,
  input  logic [7:0]   core_frame_count,
  input  logic         noshift,
  input  logic         switch_event,
  input  logic [3:0]   burst_frame,
  output logic         core_busy_mid,
  output logic [7:0]   core_frame_count_mid,
  output logic         noshift_mid,
  output logic         switch_event_mid,
  output logic [3:0]   switch_frame_mid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_mid <= 1'b0;
      record_pop_mid <= 1'b0;
      shadow_written_mid <= 1'b0;
      shadow_complete_mid <= 1'b0;
      core_busy_mid <= 1'b0;
      core_frame_count_mid <= '0;
      noshift_mid <= 1'b0;
      switch_event_mid <= 1'b0;
      switch_frame_mid <= '0;
    end else begin
      start_mid <= start;
      record_pop_mid <= record_pop;
      shadow_written_mid <= shadow_written;
      shadow_complete_mid <= shadow_complete;
      core_busy_mid <= core_busy;
      core_frame_count_mid <= core_frame_count;
      noshift_mid <= noshift;
      switch_event_mid <= switch_event;
      switch_frame_mid <= burst_frame;
    end
  end

  // Configuration, taken with the start it belongs to
  logic config_clk;

  hacc_icg u_config_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_clear_mid <= config_clear;
    config_frame_mid <= config_frame;
    config_decay_mid <= config_decay;
    config_occ_mass_mid <= config_occ_mass;
    config_window_mid <= config_window;
    config_conf_min_mid <= config_conf_min;
  end

  // Shadow words and frame, taken after every shift beat
  logic shadow_clk;

  hacc_icg u_shadow_gate (
    .clk     (clk),
    .en      (shadow_written),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_frame_mid <= shadow_frame;
    shadow_words_mid <= shadow_words;
  end

endmodule
