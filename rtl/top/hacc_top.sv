// HACC top level: readout macro interface, spine, slices, depth FIFO, shift table and AHB-Lite registers.
// The macro's neighbours (sequencer, T1 and the active shift table) form the north group, the ports'
// neighbours the south group, and every signal between the two passes a register stage mid-spine.

module hacc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite
  input  logic          hsel,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [11:0]   haddr,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // depth records
  output logic [255:0]  depth_data,
  output logic          depth_valid,
  output logic          depth_first,
  input  logic          depth_ready,

  // block shifts
  input  logic [63:0]   shift_data,
  input  logic          shift_valid,
  output logic          shift_ready,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [38:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [38:0]   scan_out
);

  // Depth FIFO entries. A credit is taken at the edge that issues a request and comes back 18 edges
  // later: macro capture 1, macro data 2, T1 to the head 12, pop 1, mid-spine pop register 1, credit
  // count 1. With 18 credits out at every pair decision and 2 more for the pair, 20 entries never
  // stall the sequencer while depth_ready is held high.
  localparam int RECORD_DEPTH = 20;

  // Resets
  logic core_rst_n;
  logic slice_rst_n;
  logic slices_live;
  logic bus_rst_n;

  hacc_core_reset u_mid_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .slices_live (slices_live)
  );

  hacc_sync u_south_bus_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (bus_rst_n)
  );

  // Registers and bridge
  logic        ctrl_clear;
  logic [3:0]  ctrl_frame;
  logic [2:0]  decay;
  logic [9:0]  occ_mass;
  logic [15:0] window;
  logic [9:0]  conf_min;
  logic        config_write;
  logic        start_accept;
  logic        start_clear;
  logic [3:0]  start_frame;
  logic        status_busy;
  logic        status_core_reset;
  logic [7:0]  status_frame_count;
  logic        cadence_set;
  logic        noshift_set;

  hacc_ahb_regs u_south_regs (
    .hclk         (hclk),
    .hrst_n       (bus_rst_n),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .ctrl_clear   (ctrl_clear),
    .ctrl_frame   (ctrl_frame),
    .decay        (decay),
    .occ_mass     (occ_mass),
    .window       (window),
    .conf_min     (conf_min),
    .config_write (config_write),
    .start_accept (start_accept),
    .start_clear  (start_clear),
    .start_frame  (start_frame),
    .busy         (status_busy),
    .core_reset   (status_core_reset),
    .frame_count  (status_frame_count),
    .cadence_set  (cadence_set),
    .noshift_set  (noshift_set)
  );

  logic        start;
  logic        config_clear;
  logic [3:0]  config_frame;
  logic [2:0]  config_decay;
  logic [9:0]  config_occ_mass;
  logic [15:0] config_window;
  logic [9:0]  config_conf_min;
  logic        core_busy_mid;
  logic [7:0]  core_frame_count_mid;
  logic        cadence;
  logic        noshift_mid;

  hacc_bridge u_south_bridge (
    .hclk             (hclk),
    .hrst_n           (bus_rst_n),
    .ctrl_clear       (ctrl_clear),
    .ctrl_frame       (ctrl_frame),
    .decay            (decay),
    .occ_mass         (occ_mass),
    .window           (window),
    .conf_min         (conf_min),
    .config_write     (config_write),
    .start_accept     (start_accept),
    .start_clear      (start_clear),
    .start_frame      (start_frame),
    .busy             (status_busy),
    .core_reset       (status_core_reset),
    .frame_count      (status_frame_count),
    .cadence_set      (cadence_set),
    .noshift_set      (noshift_set),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .config_clear     (config_clear),
    .config_frame     (config_frame),
    .config_decay     (config_decay),
    .config_occ_mass  (config_occ_mass),
    .config_window    (config_window),
    .config_conf_min  (config_conf_min),
    .core_busy        (core_busy_mid),
    .core_frame_count (core_frame_count_mid),
    .cadence_event    (cadence),
    .noshift_event    (noshift_mid)
  );

  // Shift port and shadow table
  logic         shadow_written;
  logic         shadow_complete;
  logic [3:0]   shadow_frame;
  logic [383:0] shadow_words;
  logic         switch_event_mid;
  logic [3:0]   switch_frame_mid;

  hacc_shift_shadow u_south_shadow (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .shift_data      (shift_data),
    .shift_valid     (shift_valid),
    .shift_ready     (shift_ready),
    .shadow_written  (shadow_written),
    .shadow_complete (shadow_complete),
    .shadow_frame    (shadow_frame),
    .shadow_words    (shadow_words),
    .switch_event    (switch_event_mid),
    .switch_frame    (switch_frame_mid)
  );

  // Mid-spine control stage
  logic         start_mid;
  logic         config_clear_mid;
  logic [3:0]   config_frame_mid;
  logic [2:0]   config_decay_mid;
  logic [9:0]   config_occ_mass_mid;
  logic [15:0]  config_window_mid;
  logic [9:0]   config_conf_min_mid;
  logic         record_pop;
  logic         record_pop_mid;
  logic         shadow_written_mid;
  logic         shadow_complete_mid;
  logic [3:0]   shadow_frame_mid;
  logic [383:0] shadow_words_mid;
  logic         core_busy;
  logic [7:0]   core_frame_count;
  logic         noshift;
  logic         switch_event;
  logic [3:0]   burst_frame;

  hacc_control_pipe u_mid_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (start),
    .config_clear         (config_clear),
    .config_frame         (config_frame),
    .config_decay         (config_decay),
    .config_occ_mass      (config_occ_mass),
    .config_window        (config_window),
    .config_conf_min      (config_conf_min),
    .start_mid            (start_mid),
    .config_clear_mid     (config_clear_mid),
    .config_frame_mid     (config_frame_mid),
    .config_decay_mid     (config_decay_mid),
    .config_occ_mass_mid  (config_occ_mass_mid),
    .config_window_mid    (config_window_mid),
    .config_conf_min_mid  (config_conf_min_mid),
    .record_pop           (record_pop),
    .shadow_written       (shadow_written),
    .shadow_complete      (shadow_complete),
    .shadow_frame         (shadow_frame),
    .shadow_words         (shadow_words),
    .record_pop_mid       (record_pop_mid),
    .shadow_written_mid   (shadow_written_mid),
    .shadow_complete_mid  (shadow_complete_mid),
    .shadow_frame_mid     (shadow_frame_mid),
    .shadow_words_mid     (shadow_words_mid),
    .core_busy            (core_busy),
    .core_frame_count     (core_frame_count),
    .noshift              (noshift),
    .switch_event         (switch_event),
    .burst_frame          (burst_frame),
    .core_busy_mid        (core_busy_mid),
    .core_frame_count_mid (core_frame_count_mid),
    .noshift_mid          (noshift_mid),
    .switch_event_mid     (switch_event_mid),
    .switch_frame_mid     (switch_frame_mid)
  );

  // Readout sequencer and macro
  logic          burst_req;
  logic [8:0]    pixel_addr;
  logic          readout_valid;
  logic [2047:0] readout_data;
  logic          last_return;
  logic          burst_clear;
  logic [2:0]    burst_decay;
  logic [6:0]    burst_dither;
  logic [9:0]    burst_occ_mass;
  logic [15:0]   burst_window;
  logic [9:0]    burst_conf_min;

  hacc_sequencer #(
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_north_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (start_mid),
    .config_clear    (config_clear_mid),
    .config_frame    (config_frame_mid),
    .config_decay    (config_decay_mid),
    .config_occ_mass (config_occ_mass_mid),
    .config_window   (config_window_mid),
    .config_conf_min (config_conf_min_mid),
    .busy            (core_busy),
    .frame_count     (core_frame_count),
    .burst_req       (burst_req),
    .pixel_addr      (pixel_addr),
    .last_return     (last_return),
    .record_pop      (record_pop_mid),
    .burst_clear     (burst_clear),
    .burst_frame     (burst_frame),
    .burst_decay     (burst_decay),
    .burst_dither    (burst_dither),
    .burst_occ_mass  (burst_occ_mass),
    .burst_window    (burst_window),
    .burst_conf_min  (burst_conf_min)
  );

  // The macro has no reset, so requests are held off in test mode, where scan shift and
  // capture would otherwise show it random ones.
  logic macro_request;

  assign macro_request = burst_req & ~test_mode;

  zone_readout u_readout (
    .clk           (clk),
    .burst_req     (macro_request),
    .pixel_addr    (pixel_addr),
    .readout_valid (readout_valid),
    .readout_data  (readout_data)
  );

  // T1 and active shift table
  logic          accept;
  logic [8:0]    return_group;
  logic [47:0]   beat_shift;
  logic          t1_valid;
  logic [8:0]    t1_group;
  logic [47:0]   t1_shift;
  logic          t1_clear;
  logic [2:0]    t1_decay;
  logic [6:0]    t1_dither;
  logic [9:0]    t1_occ_mass;
  logic [15:0]   t1_window;
  logic [9:0]    t1_conf_min;
  logic [2047:0] t1_data;

  hacc_capture u_north_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .burst_req      (burst_req),
    .readout_valid  (readout_valid),
    .readout_data   (readout_data),
    .accept         (accept),
    .return_group   (return_group),
    .beat_shift     (beat_shift),
    .burst_clear    (burst_clear),
    .burst_decay    (burst_decay),
    .burst_dither   (burst_dither),
    .burst_occ_mass (burst_occ_mass),
    .burst_window   (burst_window),
    .burst_conf_min (burst_conf_min),
    .t1_valid       (t1_valid),
    .t1_group       (t1_group),
    .t1_shift       (t1_shift),
    .t1_clear       (t1_clear),
    .t1_decay       (t1_decay),
    .t1_dither      (t1_dither),
    .t1_occ_mass    (t1_occ_mass),
    .t1_window      (t1_window),
    .t1_conf_min    (t1_conf_min),
    .t1_data        (t1_data),
    .last_return    (last_return)
  );

  hacc_shift_table u_north_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .shadow_written  (shadow_written_mid),
    .shadow_complete (shadow_complete_mid),
    .shadow_frame    (shadow_frame_mid),
    .shadow_words    (shadow_words_mid),
    .switch_event    (switch_event),
    .burst_frame     (burst_frame),
    .accept          (accept),
    .return_group    (return_group),
    .beat_shift      (beat_shift),
    .noshift         (noshift)
  );

  // T2
  logic          t2_valid;
  logic [8:0]    t2_group;
  logic [47:0]   t2_shift;
  logic          t2_clear;
  logic [2:0]    t2_decay;
  logic [6:0]    t2_dither;
  logic [9:0]    t2_occ_mass;
  logic [15:0]   t2_window;
  logic [9:0]    t2_conf_min;
  logic [2047:0] t2_data;

  hacc_spine_stage u_mid_spine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .t1_valid    (t1_valid),
    .t1_group    (t1_group),
    .t1_shift    (t1_shift),
    .t1_clear    (t1_clear),
    .t1_decay    (t1_decay),
    .t1_dither   (t1_dither),
    .t1_occ_mass (t1_occ_mass),
    .t1_window   (t1_window),
    .t1_conf_min (t1_conf_min),
    .t1_data     (t1_data),
    .t2_valid    (t2_valid),
    .t2_group    (t2_group),
    .t2_shift    (t2_shift),
    .t2_clear    (t2_clear),
    .t2_decay    (t2_decay),
    .t2_dither   (t2_dither),
    .t2_occ_mass (t2_occ_mass),
    .t2_window   (t2_window),
    .t2_conf_min (t2_conf_min),
    .t2_data     (t2_data)
  );

  // Slices, lane s to slice s
  logic [7:0]   rec_valid;
  logic [7:0]   rec_first;
  logic [255:0] rec_data;
  logic [7:0]   collision;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    hacc_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_rst_n),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*s +: 4]),
      .scan_out    (scan_out[4*s +: 4]),
      .in_valid    (t2_valid),
      .in_group    (t2_group),
      .in_shift    (t2_shift[6*s +: 6]),
      .in_fresh    (t2_data[256*s +: 256]),
      .in_clear    (t2_clear),
      .in_decay    (t2_decay),
      .in_dither   (t2_dither),
      .in_occ_mass (t2_occ_mass),
      .in_window   (t2_window),
      .in_conf_min (t2_conf_min),
      .rec_valid   (rec_valid[s]),
      .rec_first   (rec_first[s]),
      .rec_data    (rec_data[32*s +: 32]),
      .collision   (collision[s])
    );
  end

  // The top's own chains are stitched after placement
  assign scan_out[38:32] = '0;

  // Records to the south edge
  logic         record_valid;
  logic         record_first;
  logic [255:0] record_data;

  hacc_record_spine u_record_spine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slices_live  (slices_live),
    .rec_valid    (rec_valid),
    .rec_first    (rec_first),
    .rec_data     (rec_data),
    .collision    (collision),
    .record_valid (record_valid),
    .record_first (record_first),
    .record_data  (record_data),
    .cadence      (cadence)
  );

  hacc_depth_fifo #(
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_south_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_first (record_first),
    .record_data  (record_data),
    .depth_valid  (depth_valid),
    .depth_first  (depth_first),
    .depth_data   (depth_data),
    .depth_ready  (depth_ready),
    .record_pop   (record_pop)
  );

endmodule
