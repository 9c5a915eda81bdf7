// T2, the mid-spine register between T1 and the slices

module hacc_spine_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          t1_valid,
  input  logic [8:0]    t1_group,
  input  logic [47:0]   t1_shift,
  input  logic          t1_clear,
  input  logic [2:0]    t1_decay,
  input  logic [6:0]    t1_dither,
  input  logic [9:0]    t1_occ_mass,
  input  logic [15:0]   t1_window,
  input  logic [9:0]    t1_conf_min,
  input  logic [2047:0] t1_data,

  output logic          t2_valid,
  output logic [8:0]    t2_group,
  output logic [47:0]   t2_shift,
  output logic          t2_clear,
  output logic [2:0]    t2_decay,
  output logic [6:0]    t2_dither,
  output logic [9:0]    t2_occ_mass,
  output logic [15:0]   t2_window,
  output logic [9:0]    t2_conf_min,
  output logic [2047:0] t2_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  // Beat data, one gate per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic lane_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (t1_valid),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    logic [255:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= t1_data[256*lane +: 256];
    end

    assign t2_data[256*lane +: 256] = lane_data;
  end

  // Beat tags
  logic tag_clk;

  hacc_icg u_tag_gate (
    .clk     (clk),
    .en      (t1_valid),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    t2_group <= t1_group;
    t2_shift <= t1_shift;
    t2_clear <= t1_clear;
    t2_decay <= t1_decay;
    t2_dither <= t1_dither;
    t2_occ_mass <= t1_occ_mass;
    t2_window <= t1_window;
    t2_conf_min <= t1_conf_min;
  end

endmodule
