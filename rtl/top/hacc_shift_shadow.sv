// Shift port and shadow table at the south edge. The motion estimator fills the shadow in 8 beats, each
// tagged with its beat index and frame number, and a beat with a new frame restarts the shadow. The
// shadow, its frame and its complete flag are copied north, where group 0 of a burst decides whether the
// table is used. Every group 0 comes back as a switch event with the burst's frame, which drops a table
// that is not ahead of that frame and sets the frame below which later beats are thrown away.

module hacc_shift_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // motion estimator
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  shift_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         shift_valid,
  output logic         shift_ready,

  // copy for the active table
  output logic         shadow_written,
  output logic         shadow_complete,
  output logic [3:0]   shadow_frame,
  output logic [383:0] shadow_words,
  input  logic         switch_event,
  input  logic [3:0]   switch_frame
);

  logic [7:0] shadow_mask;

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

  // Frame of the last group 0 switch. A frame is ahead of it when it is 1 to 7 frames later, modulo 16.
  // Until the first switch after a core reset every beat is discarded, so that a table resent after the
  // reset cannot wait for a later burst that reuses its frame number. That first burst must use CLEAR.
  logic       switch_seen;
  logic [3:0] last_frame;
  logic [3:0] limit_frame;
  logic [3:0] beat_lead;
  logic [3:0] shadow_lead;
  logic       beat_ahead;
  logic       shadow_ahead;
  logic       store;
  logic       drop;

  assign limit_frame = switch_event ? switch_frame : last_frame;
  assign beat_lead = beat_frame - limit_frame;
  assign beat_ahead = (beat_lead != 4'd0) & ~beat_lead[3];
  assign store = beat & (switch_event | switch_seen) & beat_ahead;
  assign shadow_lead = shadow_frame - switch_frame;
  assign shadow_ahead = (shadow_lead != 4'd0) & ~shadow_lead[3];
  assign drop = switch_event & ~shadow_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
      last_frame <= '0;
    end else if (switch_event) begin
      switch_seen <= 1'b1;
      last_frame <= switch_frame;
    end
  end

  // The switch event arrives at the second edge after T1 captured group 0. A used table is dropped
  // here like a late one, and shift_ready rises at that edge. No beat lands in a complete shadow,
  // because shift_ready is low while it is complete.
  always_comb begin
    mask_next = shadow_mask;
    if (drop) begin
      mask_next = '0;
    end
    if (store) begin
      if (beat_frame != shadow_frame) begin
        mask_next = beat_mask;
      end else begin
        mask_next = mask_next | beat_mask;
      end
    end
  end

  // shift_ready falls when a beat completes the shadow. Whether each row would complete it is formed
  // from the registers, so that the late beat fields only select the outcome.
  logic [7:0] kept_mask;
  logic [7:0] row_completes;
  logic       ready_next;

  assign kept_mask = drop ? '0 : shadow_mask;

  for (genvar row = 0; row < 8; row++) begin : g_complete
    assign row_completes[row] = &(kept_mask | (8'd1 << row));
  end

  always_comb begin
    if (store) begin
      ready_next = (beat_frame != shadow_frame) | ~row_completes[beat_index];
    end else begin
      ready_next = ~&kept_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_mask <= '0;
      shadow_frame <= '0;
      shadow_written <= 1'b0;
      shift_ready <= 1'b0;
    end else begin
      shadow_mask <= mask_next;
      if (store) begin
        shadow_frame <= beat_frame;
      end
      shadow_written <= store;
      shift_ready <= ready_next;
    end
  end

  assign shadow_complete = &shadow_mask;

  // Shadow words
  for (genvar row = 0; row < 8; row++) begin : g_shadow
    logic row_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (store & (beat_index == 3'(row))),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    logic [47:0] word;

    always_ff @(posedge row_clk) begin
      word <= beat_shifts;
    end

    assign shadow_words[48*row +: 48] = word;
  end

endmodule
