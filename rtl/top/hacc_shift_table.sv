// Active shift table beside T1. It keeps a copy of the south shadow, two edges behind it, and when group
// 0 of a burst is accepted in T1, a complete copy naming the burst's frame becomes the active table and
// the beat takes its row straight from the copy. Otherwise the burst runs with zero shifts. Every group 0
// is reported south as the switch event, and the shadow there drops a table that is not ahead of the
// burst's frame.

module hacc_shift_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // shadow, from the mid-spine stage
  input  logic         shadow_written,
  input  logic         shadow_complete,
  input  logic [3:0]   shadow_frame,
  input  logic [383:0] shadow_words,
  output logic         switch_event,

  // T1 tagging
  input  logic [3:0]   burst_frame,
  input  logic         accept,
  input  logic [8:0]   return_group,
  output logic [47:0]  beat_shift,
  output logic         noshift
);

  // Local copy of the shadow. It is static while complete, because the south takes no beat until the
  // switch event has reached it and the table was dropped.
  logic         copy_complete;
  logic [3:0]   copy_frame;
  logic [383:0] copy_words;
  logic         copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_complete <= 1'b0;
    end else begin
      copy_complete <= shadow_complete;
    end
  end

  hacc_icg u_copy_gate (
    .clk     (clk),
    .en      (shadow_written),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_frame <= shadow_frame;
    copy_words <= shadow_words;
  end

  // Table choice at group 0. The copy lags the shadow by two edges, so a table is used only if its
  // last beat was taken at the shift port at least three edges before T1 captures group 0.
  logic       first_group;
  logic       match;
  logic       zero_shifts;
  logic       switch_table;

  assign first_group = (return_group == 9'd0);
  assign match = copy_complete & (copy_frame == burst_frame);

  // The switch takes effect one edge after group 0, so that the late accept only reaches a few flops.
  // Group 1 then still takes row 0 from the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_shifts <= 1'b1;
      switch_table <= 1'b0;
      switch_event <= 1'b0;
      noshift <= 1'b0;
    end else begin
      if (accept & first_group) begin
        zero_shifts <= ~match;
      end
      switch_table <= accept & first_group & match;
      switch_event <= accept & first_group;
      noshift <= accept & first_group & ~match;
    end
  end

  // Active table
  logic [47:0] active [8];

  for (genvar row = 0; row < 8; row++) begin : g_active
    logic row_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (switch_table),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    logic [47:0] word;

    always_ff @(posedge row_clk) begin
      word <= copy_words[48*row +: 48];
    end

    assign active[row] = word;
  end

  // Shifts for the beat being accepted, lane s takes block 8 * g[8:6] + s
  always_comb begin
    if (first_group) begin
      beat_shift = match ? copy_words[47:0] : '0;
    end else if (switch_table) begin
      beat_shift = copy_words[47:0];
    end else if (zero_shifts) begin
      beat_shift = '0;
    end else begin
      beat_shift = active[return_group[8:6]];
    end
  end

endmodule
