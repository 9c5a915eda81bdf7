// Framed, double-buffered shift table. The motion estimator fills the shadow copy in 8 beats, each tagged
// with its beat index and frame number, and a beat with a new frame restarts the shadow. When group 0 of
// a burst is accepted in T1, a complete shadow naming the burst's frame becomes the active table and the
// beat takes its row straight from the shadow. Otherwise the burst runs with zero shifts, and a complete
// shadow is dropped unless it names one of the next seven frames.

module hacc_shift_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // motion estimator
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] shift_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        shift_valid,
  output logic        shift_ready,

  // T1 tagging
  input  logic [3:0]  burst_frame,
  input  logic        accept,
  input  logic [8:0]  return_group,
  output logic [47:0] beat_shift,
  output logic        noshift
);

  logic [47:0] shadow [8];
  logic [47:0] active [8];
  logic [7:0]  shadow_mask;
  logic [3:0]  shadow_frame;
  logic        zero_shifts;
  logic        empty_shadow;
  logic        switch_table;

  // Beat fields: shift in the low 6 bits of each byte, spare bits hold the beat index and frame
  logic        beat;
  logic [2:0]  beat_index;
  logic [3:0]  beat_frame;
  logic [47:0] beat_shifts;
  logic [7:0]  beat_mask;
  logic [7:0]  mask_next;

  assign beat = shift_valid & shift_ready;
  assign beat_index = {shift_data[14], shift_data[7:6]};
  assign beat_frame = {shift_data[30], shift_data[23:22], shift_data[15]};
  assign beat_mask = 8'd1 << beat_index;

  for (genvar block = 0; block < 8; block++) begin : g_block
    assign beat_shifts[6*block +: 6] = shift_data[8*block +: 6];
  end

  always_comb begin
    mask_next = shadow_mask;
    if (empty_shadow) begin
      mask_next = '0;
    end else if (beat) begin
      if (beat_frame != shadow_frame) begin
        mask_next = beat_mask;
      end else begin
        mask_next = shadow_mask | beat_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_mask <= '0;
      shadow_frame <= '0;
      shift_ready <= 1'b0;
    end else begin
      shadow_mask <= mask_next;
      if (beat) begin
        shadow_frame <= beat_frame;
      end
      shift_ready <= ~&mask_next;
    end
  end

  // Shadow words
  for (genvar row = 0; row < 8; row++) begin : g_shadow
    logic row_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (beat & (beat_index == 3'(row))),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    logic [47:0] word;

    always_ff @(posedge row_clk) begin
      word <= beat_shifts;
    end

    assign shadow[row] = word;
  end

  // Table choice at group 0
  logic       first_group;
  logic       complete;
  logic       match;
  logic [3:0] frame_ahead;
  logic       keep_waiting;

  assign first_group = (return_group == 9'd0);
  assign complete = &shadow_mask;
  assign match = complete & (shadow_frame == burst_frame);
  assign frame_ahead = shadow_frame - burst_frame;
  assign keep_waiting = (frame_ahead != 4'd0) & ~frame_ahead[3];

  // The table switch and the emptying of the shadow take effect one edge after group 0, so that the late
  // accept only reaches a few flops. No beat can land in between because shift_ready is low while the
  // shadow is complete, so group 1 still finds row 0 in the shadow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_shifts <= 1'b1;
      switch_table <= 1'b0;
      empty_shadow <= 1'b0;
      noshift <= 1'b0;
    end else begin
      if (accept & first_group) begin
        zero_shifts <= ~match;
      end
      switch_table <= accept & first_group & match;
      empty_shadow <= accept & first_group & complete & (match | ~keep_waiting);
      noshift <= accept & first_group & ~match;
    end
  end

  // Active table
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
      word <= shadow[row];
    end

    assign active[row] = word;
  end

  // Shifts for the beat being accepted, lane s takes block 8 * g[8:6] + s
  always_comb begin
    if (first_group) begin
      beat_shift = match ? shadow[0] : '0;
    end else if (switch_table) begin
      beat_shift = shadow[0];
    end else if (zero_shifts) begin
      beat_shift = '0;
    end else begin
      beat_shift = active[return_group[8:6]];
    end
  end

endmodule
