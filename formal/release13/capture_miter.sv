// Miter of hacc_capture -> hacc_spine_stage, release 1.2 (capture_r12, spine_r12) against the working
// tree (capture_r13, spine_r13). Both copies see the same inputs; scan_en is 0. The clock toggles on
// every step of the global clock, and rst_n is low in the first clock cycle. The two copies have the
// same registers, and these start equal (a common, otherwise free start state); after that, T1 (t1_data
// and the T1 tags) may differ between them.
module capture_miter #(
  parameter int DW = 2048
) (
  input  logic          rst_n,
  input  logic          burst_req,
  input  logic          readout_valid,
  input  logic [DW-1:0] readout_data,
  input  logic [47:0]   beat_shift,
  input  logic          burst_clear,
  input  logic [2:0]    burst_decay,
  input  logic [6:0]    burst_dither,
  input  logic [9:0]    burst_occ_mass,
  input  logic [15:0]   burst_window
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // the first two steps hold the first rising edge
  reg [1:0] step = 2'd0;
  always @($global_clock) if (step != 2'd3) step <= step + 2'd1;
  always @* if (step < 2'd2) assume (!rst_n);

  wire scan_en = 1'b0;

  wire          r12_accept, r12_t1_valid, r12_t1_clear, r12_last_return;
  wire [8:0]    r12_return_group, r12_t1_group;
  wire [47:0]   r12_t1_shift;
  wire [2:0]    r12_t1_decay, r12_outstanding;
  wire [6:0]    r12_t1_dither;
  wire [9:0]    r12_t1_occ_mass;
  wire [15:0]   r12_t1_window;
  wire [DW-1:0] r12_t1_data;
  wire          r12_t2_valid, r12_t2_clear;
  wire [8:0]    r12_t2_group;
  wire [47:0]   r12_t2_shift;
  wire [2:0]    r12_t2_decay;
  wire [6:0]    r12_t2_dither;
  wire [9:0]    r12_t2_occ_mass;
  wire [15:0]   r12_t2_window;
  wire [DW-1:0] r12_t2_data;

  capture_r12 u_capture_r12 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .burst_req(burst_req),
    .readout_valid(readout_valid), .readout_data(readout_data),
    .accept(r12_accept), .return_group(r12_return_group), .beat_shift(beat_shift),
    .burst_clear(burst_clear), .burst_decay(burst_decay), .burst_dither(burst_dither),
    .burst_occ_mass(burst_occ_mass), .burst_window(burst_window),
    .t1_valid(r12_t1_valid), .t1_group(r12_t1_group), .t1_shift(r12_t1_shift),
    .t1_clear(r12_t1_clear), .t1_decay(r12_t1_decay), .t1_dither(r12_t1_dither),
    .t1_occ_mass(r12_t1_occ_mass), .t1_window(r12_t1_window), .t1_data(r12_t1_data),
    .last_return(r12_last_return), .outstanding(r12_outstanding));

  spine_r12 u_spine_r12 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .t1_valid(r12_t1_valid), .t1_group(r12_t1_group), .t1_shift(r12_t1_shift),
    .t1_clear(r12_t1_clear), .t1_decay(r12_t1_decay), .t1_dither(r12_t1_dither),
    .t1_occ_mass(r12_t1_occ_mass), .t1_window(r12_t1_window), .t1_data(r12_t1_data),
    .t2_valid(r12_t2_valid), .t2_group(r12_t2_group), .t2_shift(r12_t2_shift),
    .t2_clear(r12_t2_clear), .t2_decay(r12_t2_decay), .t2_dither(r12_t2_dither),
    .t2_occ_mass(r12_t2_occ_mass), .t2_window(r12_t2_window), .t2_data(r12_t2_data));

  wire          r13_accept, r13_t1_valid, r13_t1_clear, r13_last_return;
  wire [8:0]    r13_return_group, r13_t1_group;
  wire [47:0]   r13_t1_shift;
  wire [2:0]    r13_t1_decay, r13_outstanding;
  wire [6:0]    r13_t1_dither;
  wire [9:0]    r13_t1_occ_mass;
  wire [15:0]   r13_t1_window;
  wire [DW-1:0] r13_t1_data;
  wire          r13_t2_valid, r13_t2_clear;
  wire [8:0]    r13_t2_group;
  wire [47:0]   r13_t2_shift;
  wire [2:0]    r13_t2_decay;
  wire [6:0]    r13_t2_dither;
  wire [9:0]    r13_t2_occ_mass;
  wire [15:0]   r13_t2_window;
  wire [DW-1:0] r13_t2_data;

  capture_r13 u_capture_r13 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .burst_req(burst_req),
    .readout_valid(readout_valid), .readout_data(readout_data),
    .accept(r13_accept), .return_group(r13_return_group), .beat_shift(beat_shift),
    .burst_clear(burst_clear), .burst_decay(burst_decay), .burst_dither(burst_dither),
    .burst_occ_mass(burst_occ_mass), .burst_window(burst_window),
    .t1_valid(r13_t1_valid), .t1_group(r13_t1_group), .t1_shift(r13_t1_shift),
    .t1_clear(r13_t1_clear), .t1_decay(r13_t1_decay), .t1_dither(r13_t1_dither),
    .t1_occ_mass(r13_t1_occ_mass), .t1_window(r13_t1_window), .t1_data(r13_t1_data),
    .last_return(r13_last_return), .outstanding(r13_outstanding));

  spine_r13 u_spine_r13 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .t1_valid(r13_t1_valid), .t1_group(r13_t1_group), .t1_shift(r13_t1_shift),
    .t1_clear(r13_t1_clear), .t1_decay(r13_t1_decay), .t1_dither(r13_t1_dither),
    .t1_occ_mass(r13_t1_occ_mass), .t1_window(r13_t1_window), .t1_data(r13_t1_data),
    .t2_valid(r13_t2_valid), .t2_group(r13_t2_group), .t2_shift(r13_t2_shift),
    .t2_clear(r13_t2_clear), .t2_decay(r13_t2_decay), .t2_dither(r13_t2_dither),
    .t2_occ_mass(r13_t2_occ_mass), .t2_window(r13_t2_window), .t2_data(r13_t2_data));

  wire [DW+97:0] r12_t2 = {r12_t2_valid, r12_t2_group, r12_t2_shift, r12_t2_clear, r12_t2_decay,
                           r12_t2_dither, r12_t2_occ_mass, r12_t2_window, r12_t2_data};
  wire [DW+97:0] r13_t2 = {r13_t2_valid, r13_t2_group, r13_t2_shift, r13_t2_clear, r13_t2_decay,
                           r13_t2_dither, r13_t2_occ_mass, r13_t2_window, r13_t2_data};
  wire [DW+96:0] r12_t1 = {r12_t1_group, r12_t1_shift, r12_t1_clear, r12_t1_decay, r12_t1_dither,
                           r12_t1_occ_mass, r12_t1_window, r12_t1_data};
  wire [DW+96:0] r13_t1 = {r13_t1_group, r13_t1_shift, r13_t1_clear, r13_t1_decay, r13_t1_dither,
                           r13_t1_occ_mass, r13_t1_window, r13_t1_data};

  // common start state
  always @* begin
    if ($initstate) begin
      assume (r12_t2 == r13_t2);
      assume (r12_outstanding == r13_outstanding);
      assume (r12_return_group == r13_return_group);
      assume (r12_t1_valid == r13_t1_valid);
      assume (r12_t1 == r13_t1);
    end
  end

  always @* begin
    // the claim: every output of T2, and of T1's stage other than its data and tags
    a_t2:          assert (r12_t2 == r13_t2);
    a_accept:      assert (r12_accept == r13_accept);
    a_group:       assert (r12_return_group == r13_return_group);
    a_t1_valid:    assert (r12_t1_valid == r13_t1_valid);
    a_last_return: assert (r12_last_return == r13_last_return);
    // strengthening for induction: the request count, and T1 wherever it is valid
    a_outstanding: assert (r12_outstanding == r13_outstanding);
    a_t1_held:     assert (!r12_t1_valid || r12_t1 == r13_t1);
  end
endmodule
