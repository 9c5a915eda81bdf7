// One pixel lane of the accumulator. Every beat reads the pixel's stored word from its bank, shifts,
// decays and adds the fresh counts, takes the reset path on clear, window change, collision or occlusion,
// finds the peak and writes the word back seven cycles after the read. The record leaves on rec_* seven
// cycles after the beat is captured at the pins.

module hacc_slice #(
  parameter int BIN_WIDTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [8:0]   in_group,
  input  logic [5:0]   in_shift,
  input  logic [255:0] in_fresh,
  input  logic         in_clear,
  input  logic [2:0]   in_decay,
  input  logic [6:0]   in_dither,
  input  logic [9:0]   in_occ_mass,
  input  logic [15:0]  in_window,
  input  logic [9:0]   in_conf_min,
  output logic         rec_valid,
  output logic         rec_first,
  output logic [31:0]  rec_data,
  output logic         collision
);

  localparam int SUM_WIDTH = BIN_WIDTH + 2;
  localparam int BINS_BITS = 32 * BIN_WIDTH;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Local reset and stage valids

  logic rst_local_n;
  logic s0_valid;
  logic s1_valid;
  logic h1_valid;
  logic h2_valid;
  logic merge_valid;
  logic select_valid;
  logic peak_valid;
  logic [8:0] peak_group;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      merge_valid <= 1'b0;
      select_valid <= 1'b0;
      peak_valid <= 1'b0;
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      s1_valid <= s0_valid;
      h1_valid <= s1_valid;
      h2_valid <= h1_valid;
      merge_valid <= h2_valid;
      select_valid <= merge_valid;
      peak_valid <= select_valid;
      rec_valid <= peak_valid;
      rec_first <= peak_valid & (peak_group == 9'd0);
    end
  end

  // Stage clock gates

  logic clk_s0;
  logic clk_s1;
  logic clk_h1;
  logic clk_h2;
  logic clk_merge;
  logic clk_select;
  logic clk_peak;
  logic clk_write;

  hacc_icg u_gate_s0     (.clk(clk), .en(in_valid),     .test_en(scan_en), .gclk(clk_s0));
  hacc_icg u_gate_s1     (.clk(clk), .en(s0_valid),     .test_en(scan_en), .gclk(clk_s1));
  hacc_icg u_gate_h1     (.clk(clk), .en(s1_valid),     .test_en(scan_en), .gclk(clk_h1));
  hacc_icg u_gate_h2     (.clk(clk), .en(h1_valid),     .test_en(scan_en), .gclk(clk_h2));
  hacc_icg u_gate_merge  (.clk(clk), .en(h2_valid),     .test_en(scan_en), .gclk(clk_merge));
  hacc_icg u_gate_select (.clk(clk), .en(merge_valid),  .test_en(scan_en), .gclk(clk_select));
  hacc_icg u_gate_peak   (.clk(clk), .en(select_valid), .test_en(scan_en), .gclk(clk_peak));
  hacc_icg u_gate_write  (.clk(clk), .en(peak_valid),   .test_en(scan_en), .gclk(clk_write));

  // S0: input register

  logic [255:0] s0_fresh;
  logic [8:0]   s0_group;
  logic [5:0]   s0_shift;
  logic         s0_clear;
  logic [2:0]   s0_decay;
  logic [6:0]   s0_dither;
  logic [9:0]   s0_occ_mass;
  logic [15:0]  s0_window;
  logic [9:0]   s0_conf_min;

  always_ff @(posedge clk_s0) begin
    s0_fresh <= in_fresh;
    s0_group <= in_group;
    s0_shift <= in_shift;
    s0_clear <= in_clear;
    s0_decay <= in_decay;
    s0_dither <= in_dither;
    s0_occ_mass <= in_occ_mass;
    s0_window <= in_window;
    s0_conf_min <= in_conf_min;
  end

  // Bank ports and SRAMs

  logic [383:0]     write_word;
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic             read_dropped;
  // verilator lint_off UNUSEDSIGNAL
  logic [383:0]     bank0_word;
  logic [383:0]     bank1_word;
  logic [383:0]     stored_word;
  // verilator lint_on UNUSEDSIGNAL

  hacc_slice_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .read_valid   (in_valid),
    .read_group   (in_group),
    .write_valid  (peak_valid),
    .write_group  (peak_group),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .read_dropped (read_dropped),
    .collision    (collision)
  );

  hacc_sram u_bank0_sram0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_word[127:0]),
    .rdata (bank0_word[127:0])
  );

  hacc_sram u_bank0_sram1 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_word[255:128]),
    .rdata (bank0_word[255:128])
  );

  hacc_sram u_bank0_sram2 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_word[383:256]),
    .rdata (bank0_word[383:256])
  );

  hacc_sram u_bank1_sram0 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_word[127:0]),
    .rdata (bank1_word[127:0])
  );

  hacc_sram u_bank1_sram1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_word[255:128]),
    .rdata (bank1_word[255:128])
  );

  hacc_sram u_bank1_sram2 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_word[383:256]),
    .rdata (bank1_word[383:256])
  );

  // Stage to S1: fresh sums and decay rounding

  logic [149:0] fresh_sums;
  logic [6:0]   decay_mask;

  hacc_slice_sums #(
    .WIDTH (8)
  ) u_fresh_sums (
    .counts (s0_fresh),
    .sums   (fresh_sums)
  );

  assign decay_mask = ~(7'h7f << s0_decay);

  logic [255:0] s1_fresh;
  logic [149:0] s1_fresh_sums;
  logic [8:0]   s1_group;
  logic [5:0]   s1_shift;
  logic         s1_clear;
  logic         s1_dropped;
  logic [2:0]   s1_decay;
  logic [6:0]   s1_mask;
  logic [6:0]   s1_round;
  logic [9:0]   s1_occ_mass;
  logic [15:0]  s1_window;
  logic [9:0]   s1_conf_min;

  always_ff @(posedge clk_s1) begin
    s1_fresh <= s0_fresh;
    s1_fresh_sums <= fresh_sums;
    s1_group <= s0_group;
    s1_shift <= s0_shift;
    s1_clear <= s0_clear;
    s1_dropped <= read_dropped;
    s1_decay <= s0_decay;
    s1_mask <= decay_mask;
    s1_round <= s0_dither & decay_mask;
    s1_occ_mass <= s0_occ_mass;
    s1_window <= s0_window;
    s1_conf_min <= s0_conf_min;
  end

  // Stage to H1: bank select and fresh echo

  logic [14:0] fresh_winner;
  logic        fresh_heavy;

  assign stored_word = s1_group[0] ? bank1_word : bank0_word;

  hacc_slice_argmax #(
    .COUNT (15),
    .WIDTH (10)
  ) u_fresh_echo (
    .values (s1_fresh_sums),
    .winner (fresh_winner)
  );

  // The largest sum reaches OCC_MASS exactly when some sum does.
  always_comb begin
    fresh_heavy = 1'b0;
    for (int position = 0; position < 15; position++) begin
      fresh_heavy |= s1_fresh_sums[10*position +: 10] >= s1_occ_mass;
    end
  end

  logic [BINS_BITS-1:0] h1_bins;
  logic [15:0]          h1_base;
  logic [5:0]           h1_last_peak;
  logic [7:0]           h1_confidence;
  logic [7:0]           h1_frames;
  logic [255:0]         h1_fresh;
  logic [14:0]          h1_fresh_winner;
  logic                 h1_fresh_heavy;
  logic [8:0]           h1_group;
  logic [5:0]           h1_shift;
  logic                 h1_clear;
  logic                 h1_dropped;
  logic [2:0]           h1_decay;
  logic [6:0]           h1_mask;
  logic [6:0]           h1_round;
  logic [15:0]          h1_window;
  logic [9:0]           h1_conf_min;

  always_ff @(posedge clk_h1) begin
    for (int bin = 0; bin < 32; bin++) begin
      h1_bins[BIN_WIDTH*bin +: BIN_WIDTH] <= stored_word[10*bin +: BIN_WIDTH];
    end
    h1_base <= stored_word[335:320];
    h1_last_peak <= stored_word[341:336];
    h1_confidence <= stored_word[359:352];
    h1_frames <= stored_word[367:360];
    h1_fresh <= s1_fresh;
    h1_fresh_winner <= fresh_winner;
    h1_fresh_heavy <= fresh_heavy;
    h1_group <= s1_group;
    h1_shift <= s1_shift;
    h1_clear <= s1_clear;
    h1_dropped <= s1_dropped;
    h1_decay <= s1_decay;
    h1_mask <= s1_mask;
    h1_round <= s1_round;
    h1_window <= s1_window;
    h1_conf_min <= s1_conf_min;
  end

  // Stage to H2: shift, decay decrement and metadata checks

  logic [BINS_BITS-1:0] shifted_bins;
  logic [7:0]           moved_last_peak;

  hacc_slice_shift #(
    .WIDTH (BIN_WIDTH)
  ) u_shift (
    .counts  (h1_bins),
    .shift   (h1_shift),
    .shifted (shifted_bins)
  );

  logic [BINS_BITS-1:0] decay_part;
  logic [31:0]          decay_carry;

  hacc_slice_decay #(
    .WIDTH (BIN_WIDTH)
  ) u_decay (
    .counts (shifted_bins),
    .decay  (h1_decay),
    .mask   (h1_mask),
    .round  (h1_round),
    .part   (decay_part),
    .carry  (decay_carry)
  );

  // Last peak moved by the shift
  assign moved_last_peak = {2'b00, h1_last_peak} + {{2{h1_shift[5]}}, h1_shift};

  logic [BINS_BITS-1:0] h2_bins;
  logic [BINS_BITS-1:0] h2_part;
  logic [31:0]          h2_carry;
  logic [255:0]         h2_fresh;
  logic [14:0]          h2_fresh_winner;
  logic                 h2_fresh_heavy;
  logic                 h2_early_reset;
  logic [4:0]           h2_target;
  logic                 h2_target_inside;
  logic [7:0]           h2_confidence_up;
  logic [7:0]           h2_frames_up;
  logic [15:0]          h2_window;
  logic [8:0]           h2_group;
  logic [9:0]           h2_conf_min;

  always_ff @(posedge clk_h2) begin
    h2_bins <= shifted_bins;
    h2_part <= decay_part;
    h2_carry <= decay_carry;
    h2_fresh <= h1_fresh;
    h2_fresh_winner <= h1_fresh_winner;
    h2_fresh_heavy <= h1_fresh_heavy;
    h2_early_reset <= h1_clear | h1_dropped | (h1_base != h1_window);
    h2_target <= moved_last_peak[4:0];
    h2_target_inside <= moved_last_peak[7:5] == 3'd0;
    h2_confidence_up <= h1_confidence + 8'(h1_confidence != 8'hff);
    h2_frames_up <= h1_frames + 8'(h1_frames != 8'hff);
    h2_window <= h1_window;
    h2_group <= h1_group;
    h2_conf_min <= h1_conf_min;
  end

  // Stage to merge: saturating add, stored sums, fresh window at the prediction

  logic [BINS_BITS-1:0]    merged_bins;
  logic [15*SUM_WIDTH-1:0] stored_sums;

  hacc_slice_merge #(
    .WIDTH (BIN_WIDTH)
  ) u_merge (
    .history (h2_bins),
    .part    (h2_part),
    .carry   (h2_carry),
    .fresh   (h2_fresh),
    .merged  (merged_bins)
  );

  hacc_slice_sums #(
    .WIDTH (BIN_WIDTH)
  ) u_stored_sums (
    .counts (h2_bins),
    .sums   (stored_sums)
  );

  logic [9:0] window_sum;

  hacc_slice_window u_window (
    .counts (h2_fresh),
    .target (h2_target),
    .sum    (window_sum)
  );

  logic [BINS_BITS-1:0]    merge_bins;
  logic [255:0]            merge_fresh;
  logic [15*SUM_WIDTH-1:0] merge_stored_sums;
  logic                    merge_stored_live;
  logic [14:0]             merge_fresh_winner;
  logic                    merge_fresh_heavy;
  logic                    merge_early_reset;
  logic [4:0]              merge_target;
  logic                    merge_target_inside;
  logic [7:0]              merge_confidence_up;
  logic [7:0]              merge_frames_up;
  logic [15:0]             merge_window;
  logic [8:0]              merge_group;
  logic [9:0]              merge_window_sum;
  logic [9:0]              merge_conf_min;

  always_ff @(posedge clk_merge) begin
    merge_bins <= merged_bins;
    merge_fresh <= h2_fresh;
    merge_stored_sums <= stored_sums;
    merge_stored_live <= |h2_bins;
    merge_fresh_winner <= h2_fresh_winner;
    merge_fresh_heavy <= h2_fresh_heavy;
    merge_early_reset <= h2_early_reset;
    merge_target <= h2_target;
    merge_target_inside <= h2_target_inside;
    merge_confidence_up <= h2_confidence_up;
    merge_frames_up <= h2_frames_up;
    merge_window <= h2_window;
    merge_group <= h2_group;
    merge_window_sum <= window_sum;
    merge_conf_min <= h2_conf_min;
  end

  // Stage to select: occlusion decision, new bins, echo on the track

  logic [14:0]          stored_winner;
  logic                 echo_seen;
  logic                 reset_path;
  logic [BINS_BITS-1:0] new_bins;

  hacc_slice_argmax #(
    .COUNT (15),
    .WIDTH (SUM_WIDTH)
  ) u_stored_echo (
    .values (merge_stored_sums),
    .winner (stored_winner)
  );

  hacc_slice_occlusion u_occlusion (
    .fresh_winner    (merge_fresh_winner),
    .stored_winner   (stored_winner),
    .stored_live     (merge_stored_live),
    .fresh_heavy     (merge_fresh_heavy),
    .early_reset     (merge_early_reset),
    .reset_path      (reset_path)
  );

  // A CONF_MIN of 0 acts as 1, so that an empty pixel whose peak sits at bin 0 never gains.
  assign echo_seen = (merge_window_sum >= merge_conf_min) & (merge_window_sum != 10'd0);

  // Fresh counts fit every legal bin width, and the reset path needs no saturation.
  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      new_bins[BIN_WIDTH*bin +: BIN_WIDTH] = reset_path ? BIN_WIDTH'(merge_fresh[8*bin +: 8])
                                                        : merge_bins[BIN_WIDTH*bin +: BIN_WIDTH];
    end
  end

  logic [BINS_BITS-1:0] select_bins;
  logic                 select_reset;
  logic                 select_confidence_allowed;
  logic [4:0]           select_target;
  logic [7:0]           select_confidence_up;
  logic [7:0]           select_frames;
  logic [15:0]          select_window;
  logic [8:0]           select_group;

  always_ff @(posedge clk_select) begin
    select_bins <= new_bins;
    select_reset <= reset_path;
    select_confidence_allowed <= ~reset_path & merge_target_inside & echo_seen;
    select_target <= merge_target;
    select_confidence_up <= merge_confidence_up;
    select_frames <= reset_path ? 8'd1 : merge_frames_up;
    select_window <= merge_window;
    select_group <= merge_group;
  end

  // Stage to peak: group winners and saturation

  logic [8*BIN_WIDTH-1:0] quad_values;
  logic [15:0]            quad_offsets;
  logic                   any_saturated;

  hacc_slice_peak_first #(
    .WIDTH (BIN_WIDTH)
  ) u_peak_first (
    .counts    (select_bins),
    .values    (quad_values),
    .offsets   (quad_offsets),
    .saturated (any_saturated)
  );

  logic [BINS_BITS-1:0]   peak_bins;
  logic [8*BIN_WIDTH-1:0] peak_quad_values;
  logic [15:0]            peak_quad_offsets;
  logic                   peak_saturated;
  logic                   peak_reset;
  logic                   peak_confidence_allowed;
  logic [4:0]             peak_target;
  logic [7:0]             peak_confidence_up;
  logic [7:0]             peak_frames;
  logic [15:0]            peak_window;

  always_ff @(posedge clk_peak) begin
    peak_bins <= select_bins;
    peak_quad_values <= quad_values;
    peak_quad_offsets <= quad_offsets;
    peak_saturated <= any_saturated;
    peak_reset <= select_reset;
    peak_confidence_allowed <= select_confidence_allowed;
    peak_target <= select_target;
    peak_confidence_up <= select_confidence_up;
    peak_frames <= select_frames;
    peak_window <= select_window;
    peak_group <= select_group;
  end

  // Stage to write: peak, confidence, record

  logic [4:0]           peak_index;
  logic [BIN_WIDTH-1:0] peak_count;
  logic [15:0]          depth;
  logic [7:0]           confidence;
  logic [3:0]           record_confidence;

  hacc_slice_peak_final #(
    .WIDTH (BIN_WIDTH)
  ) u_peak_final (
    .values  (peak_quad_values),
    .offsets (peak_quad_offsets),
    .index   (peak_index),
    .count   (peak_count)
  );

  hacc_slice_record u_record (
    .window             (peak_window),
    .peak_index         (peak_index),
    .target             (peak_target),
    .confidence_allowed (peak_confidence_allowed),
    .confidence_up      (peak_confidence_up),
    .depth              (depth),
    .confidence         (confidence),
    .record_confidence  (record_confidence)
  );

  logic [BINS_BITS-1:0] write_bins;
  logic [15:0]          write_window;
  logic [4:0]           write_peak_index;
  logic [BIN_WIDTH-1:0] write_peak_count;
  logic [7:0]           write_confidence;
  logic [7:0]           write_frames;
  logic [15:0]          rec_depth;
  logic [3:0]           rec_confidence;
  logic                 rec_reset;
  logic                 rec_saturated;

  always_ff @(posedge clk_write) begin
    write_bins <= peak_bins;
    // The merge path needs a stored base equal to the window, so the window is the base on both paths.
    write_window <= peak_window;
    write_peak_index <= peak_index;
    write_peak_count <= peak_count;
    write_confidence <= confidence;
    write_frames <= peak_frames;
    rec_depth <= depth;
    rec_confidence <= record_confidence;
    rec_reset <= peak_reset;
    rec_saturated <= peak_saturated;
  end

  assign rec_data = {rec_depth, 10'(write_peak_count), rec_confidence, rec_reset, rec_saturated};

  // Stored word, unused bits zero
  always_comb begin
    write_word = '0;
    for (int bin = 0; bin < 32; bin++) begin
      write_word[10*bin +: BIN_WIDTH] = write_bins[BIN_WIDTH*bin +: BIN_WIDTH];
    end
    write_word[335:320] = write_window;
    write_word[341:336] = {1'b0, write_peak_index};
    write_word[351:342] = 10'(write_peak_count);
    write_word[359:352] = write_confidence;
    write_word[367:360] = write_frames;
  end

endmodule
