// T1 under the readout macro. The data registers take readout_data straight from the macro pins, because
// only about 200 to 250 ps remain after the macro's clock-to-output. Their clocks run while requests are
// outstanding, which covers every accepted beat, and T2 takes T1 only behind t1_valid.
// A returned beat is accepted only while requests are outstanding, so beats orphaned by a core reset are
// dropped. Accepted beats are tagged with their group (by counting returns), the lane shifts and the
// burst configuration.

module hacc_capture (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // readout macro
  input  logic          burst_req,
  input  logic          readout_valid,
  input  logic [2047:0] readout_data,

  // tags
  output logic          accept,
  output logic [8:0]    return_group,
  input  logic [47:0]   beat_shift,
  input  logic          burst_clear,
  input  logic [2:0]    burst_decay,
  input  logic [6:0]    burst_dither,
  input  logic [9:0]    burst_occ_mass,
  input  logic [15:0]   burst_window,
  input  logic [9:0]    burst_conf_min,

  // T1
  output logic          t1_valid,
  output logic [8:0]    t1_group,
  output logic [47:0]   t1_shift,
  output logic          t1_clear,
  output logic [2:0]    t1_decay,
  output logic [6:0]    t1_dither,
  output logic [9:0]    t1_occ_mass,
  output logic [15:0]   t1_window,
  output logic [9:0]    t1_conf_min,
  output logic [2047:0] t1_data,
  output logic          last_return
);

  logic [2:0] outstanding;
  logic [2:0] outstanding_kept;
  logic [2:0] outstanding_taken;

  // readout_valid comes late, so it only selects between counts formed ahead
  assign accept = readout_valid & (outstanding != 3'd0);
  assign outstanding_kept = outstanding + 3'(burst_req);
  assign outstanding_taken = outstanding_kept - 3'd1;

  // Outstanding requests and return count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      return_group <= '0;
      t1_valid <= 1'b0;
    end else begin
      outstanding <= accept ? outstanding_taken : outstanding_kept;
      if (accept) begin
        return_group <= return_group + 9'd1;
      end
      t1_valid <= accept;
    end
  end

  // readout_valid arrives too late for a clock gate's enable, so the gates open on the registered
  // request count instead. T1 then also loads in cycles without a beat, which t1_valid marks.
  logic returns_expected;

  assign returns_expected = |outstanding;

  // Beat data, one gate per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic lane_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (returns_expected),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    logic [255:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= readout_data[256*lane +: 256];
    end

    assign t1_data[256*lane +: 256] = lane_data;
  end

  // Beat tags
  logic tag_clk;

  hacc_icg u_tag_gate (
    .clk     (clk),
    .en      (returns_expected),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    t1_group <= return_group;
    t1_shift <= beat_shift;
    t1_clear <= burst_clear;
    t1_decay <= burst_decay;
    t1_dither <= burst_dither;
    t1_occ_mass <= burst_occ_mass;
    t1_window <= burst_window;
    t1_conf_min <= burst_conf_min;
  end

  assign last_return = t1_valid & (t1_group == 9'd511);

endmodule
