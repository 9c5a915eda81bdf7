// Slice testbench: records and written words against hacc_tb_pkg::merge_pixel, settings drawn per beat
`timescale 1ns/1ps
module hacc_slice_tb;
  import hacc_tb_pkg::*;

  localparam int BURSTS = 64;
  localparam int CALM_BURSTS = 24;
  localparam int RESET_BURSTS [2] = '{17, 34};

  // latencies in cycles from the cycle in which a beat is driven
  localparam int RECORD_LATENCY = 8;
  localparam int WRITE_LATENCY = 8;
  localparam int COLLISION_LATENCY = 2;
  localparam int READ_TO_WRITE = 7;
  localparam int MAX_REPORTS = 20;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic in_valid = 0;
  logic [8:0] in_group = '0;
  logic [5:0] in_shift = '0;
  logic [255:0] in_fresh = '0;
  logic in_clear = 0;
  logic [2:0] in_decay = '0;
  logic [6:0] in_dither = '0;
  logic [9:0] in_occ_mass = '0;
  logic [15:0] in_window = '0;
  logic [9:0] in_conf_min = '0;
  wire rec_valid;
  wire rec_first;
  wire [31:0] rec_data;
  wire collision;

  hacc_slice #(
    .BIN_WIDTH (WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_group    (in_group),
    .in_shift    (in_shift),
    .in_fresh    (in_fresh),
    .in_clear    (in_clear),
    .in_decay    (in_decay),
    .in_dither   (in_dither),
    .in_occ_mass (in_occ_mass),
    .in_window   (in_window),
    .in_conf_min (in_conf_min),
    .rec_valid   (rec_valid),
    .rec_first   (rec_first),
    .rec_data    (rec_data),
    .collision   (collision)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // reference state
  typedef struct {
    int cycle;
    int group;
    config_t settings;
    int dither;
    logic [383:0] word;
    logic [31:0] record;
  } beat_t;

  logic [383:0] stored [GROUPS];
  bit known [GROUPS];
  beat_t in_flight [$];
  beat_t records [$];
  beat_t writes [$];
  int collisions [$];

  int seed = 1;
  int unsigned random_state;
  int errors = 0;
  int checked_records = 0;
  int checked_writes = 0;
  int checked_collisions = 0;
  bit released = 0;

  // scene of each group
  int echo_bin [GROUPS];
  int kind [GROUPS];
  bit calm = 0;

  // coverage
  int merges = 0;
  int resets = 0;
  int occlusions = 0;
  int dropped_reads = 0;
  int gains = 0;
  int saturated_records = 0;
  int full_confidence = 0;
  int threshold_passes = 0;
  int threshold_misses = 0;
  int beat_clears = 0;
  int window_changes = 0;
  int largest_confidence = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string describe(input beat_t beat);
    return $sformatf("group %0d of cycle %0d (clear %b decay %0d dither %0d occ_mass %0d window %0d conf_min %0d)",
                     beat.group, beat.cycle, beat.settings.clear, beat.settings.decay, beat.dither,
                     beat.settings.occ_mass, beat.settings.window, beat.settings.conf_min);
  endfunction

  // random draws
  function automatic int pick(input int count);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % count);
  endfunction

  function automatic int draw_conf_min();
    int choices [16] = '{0, 1, 2, 3, 5, 6, 7, 8, 12, 30, 100, 764, 765, 766, 1000, 1023};
    if (calm)
      return pick(3) == 0 ? 0 : pick(2) ? 1 : 7;
    if (pick(8) == 0)
      return pick(1024);
    return choices[pick(16)];
  endfunction

  function automatic int draw_shift();
    int draw;
    draw = pick(100);
    if (calm)
      return draw < 97 ? 0 : pick(2) ? 1 : -1;
    if (draw < 45)
      return 0;
    if (draw < 60)
      return pick(2) ? 1 : -1;
    if (draw < 70)
      return pick(2) ? 2 : -2;
    if (draw < 76)
      return pick(2) ? 31 : -31;
    if (draw < 78)
      return -32;
    return pick(64) - 32;
  endfunction

  // Fresh counts of one group, after its echo has moved by the shift
  function automatic logic [255:0] draw_counts(input int group, input int shift, input bit clear);
    int counts [BINS];
    int amplitude;
    int bin;
    logic [255:0] fresh;

    for (int index = 0; index < BINS; index++)
      counts[index] = 0;
    bin = echo_bin[group] + shift;
    if (bin < 0 || bin >= BINS)
      bin = pick(BINS);
    echo_bin[group] = bin;

    case (kind[group])
      // empty
      0: ;
      // one stray count on a clear
      1: if (clear) counts[pick(BINS)] = 1;
      // echo, with or without background
      2, 3: begin
        for (int index = 0; index < BINS; index++)
          counts[index] = kind[group] == 2 ? pick(3) : 0;
        if (calm)
          amplitude = pick(400) == 0 ? 0 : 6 + pick(12);
        else
          amplitude = pick(4) == 0 ? 0 : pick(12);
        if (amplitude > 0) begin
          counts[bin] += amplitude;
          if (bin > 0)
            counts[bin - 1] += amplitude / 2;
          if (bin < BINS - 1)
            counts[bin + 1] += amplitude / 2;
        end
      end
      // saturating echo
      4: begin
        counts[bin] = 255;
        if (bin > 0)
          counts[bin - 1] = 255;
        if (bin < BINS - 1)
          counts[bin + 1] = pick(2) ? 255 : 254;
      end
      // noise
      5: for (int index = 0; index < BINS; index++)
        counts[index] = pick(4) == 0 ? pick(256) : 0;
      // one photon or none
      6: if (pick(3) != 0) counts[bin] = 1;
      // echo held at an edge
      default: begin
        bin = pick(2) ? pick(2) : BINS - 2 + pick(2);
        echo_bin[group] = bin;
        counts[bin] = 3 + pick(6);
        if (pick(2))
          counts[bin == 0 ? 1 : bin == BINS - 1 ? BINS - 2 : bin] += pick(5);
      end
    endcase

    for (int index = 0; index < BINS; index++)
      fresh[8 * index +: 8] = 8'(counts[index] > 255 ? 255 : counts[index]);
    return fresh;
  endfunction

  // Reference of one beat driven in cycle now. The write-back of the beat seven cycles earlier lands
  // at this beat's read edge, and drops the read when both are in one bank.
  task automatic reference_beat(input int now, input int group, input int shift, input logic [255:0] fresh,
                                input config_t settings, input int dither);
    beat_t beat;
    beat_t kept [$];
    bit dropped;
    bit undefined;
    int target;
    int window_sum;
    int threshold;
    int peak;

    dropped = 0;
    foreach (in_flight[index]) begin
      if (in_flight[index].cycle == now - READ_TO_WRITE && in_flight[index].group % 2 == group % 2)
        dropped = 1;
      if (in_flight[index].cycle <= now - READ_TO_WRITE) begin
        stored[in_flight[index].group] = in_flight[index].word;
        known[in_flight[index].group] = 1;
      end else begin
        kept.push_back(in_flight[index]);
        if (in_flight[index].group == group)
          report($sformatf("group %0d is read again before its write-back", group));
      end
    end
    in_flight = kept;

    beat.cycle = now;
    beat.group = group;
    beat.settings = settings;
    beat.dither = dither;
    merge_pixel(stored[group], known[group], fresh, shift, settings, dither, dropped, beat.word, beat.record,
                undefined);
    if (undefined)
      report($sformatf("%s reads a history that was never written", describe(beat)));

    // coverage
    peak = int'(beat.word[341:336]);
    target = int'(stored[group][341:336]) + shift;
    window_sum = 0;
    for (int index = target - 1; index <= target + 1; index++)
      if (index >= 0 && index < BINS)
        window_sum += int'(fresh[8 * index +: 8]);
    threshold = settings.conf_min == 0 ? 1 : int'(settings.conf_min);
    if (beat.record[1]) begin
      resets++;
      if (!settings.clear && !dropped && known[group] && stored[group][335:320] == settings.window)
        occlusions++;
    end else begin
      merges++;
      if (target >= 0 && target < BINS && peak - target <= 1 && target - peak <= 1) begin
        if (window_sum == threshold)
          threshold_passes++;
        if (window_sum == threshold - 1)
          threshold_misses++;
      end
      if (beat.word[359:352] != 0)
        gains++;
    end
    if (beat.word[359:352] > 15)
      full_confidence++;
    if (int'(beat.word[359:352]) > largest_confidence)
      largest_confidence = int'(beat.word[359:352]);
    if (beat.record[0])
      saturated_records++;
    if (dropped) begin
      dropped_reads++;
      collisions.push_back(now + COLLISION_LATENCY);
    end

    in_flight.push_back(beat);
    records.push_back(beat);
    writes.push_back(beat);
  endtask

  // Outputs, checked mid-cycle
  always @(negedge clk) begin
    if (released) begin
      if ($isunknown({rec_valid, collision, dut.bank_ce, dut.bank_we}))
        report($sformatf("rec_valid %b, collision %b, bank_ce %b or bank_we %b is unknown", rec_valid, collision,
                         dut.bank_ce, dut.bank_we));

      // records
      if (rec_valid === 1'b1) begin
        if (records.size() == 0) begin
          report($sformatf("record %h with none expected", rec_data));
        end else begin
          beat_t beat;
          beat = records.pop_front();
          checked_records++;
          if (rec_data !== beat.record || rec_first !== (beat.group == 0) || cycle != beat.cycle + RECORD_LATENCY)
            report($sformatf("record %h first %b, expected %h at cycle %0d for %s", rec_data, rec_first,
                             beat.record, beat.cycle + RECORD_LATENCY, describe(beat)));
        end
      end

      // written words
      if (dut.bank_ce === 2'b11 && dut.bank_we === 2'b11)
        report("both banks write in one cycle");
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.bank_ce[bank] === 1'b1 && dut.bank_we[bank] === 1'b1) begin
          int group;
          group = 2 * int'(dut.bank_addr[bank]) + bank;
          if (writes.size() == 0) begin
            report($sformatf("write of group %0d with none expected", group));
          end else begin
            beat_t beat;
            beat = writes.pop_front();
            checked_writes++;
            if (group != beat.group || dut.write_word !== beat.word || cycle != beat.cycle + WRITE_LATENCY)
              report($sformatf("write of group %0d, word %h, expected %h at cycle %0d for %s", group,
                               dut.write_word, beat.word, beat.cycle + WRITE_LATENCY, describe(beat)));
          end
        end
      end

      // collision pulses
      if (collision === 1'b1) begin
        if (collisions.size() == 0 || collisions[0] != cycle)
          report("collision pulse with no dropped read");
        else begin
          void'(collisions.pop_front());
          checked_collisions++;
        end
      end
      if (collisions.size() != 0 && collisions[0] < cycle)
        report($sformatf("no collision pulse at cycle %0d", collisions.pop_front()));
    end
  end

  // Stimulus. Between beats every input but in_valid is X.
  task automatic idle(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      in_valid = 0;
      in_group = 'x;
      in_shift = 'x;
      in_fresh = 'x;
      in_clear = 'x;
      in_decay = 'x;
      in_dither = 'x;
      in_occ_mass = 'x;
      in_window = 'x;
      in_conf_min = 'x;
    end
  endtask

  task automatic drive_beat(input int group, input int shift, input logic [255:0] fresh, input config_t settings,
                            input int dither);
    @(posedge clk);
    #0.1;
    reference_beat(cycle, group, shift, fresh, settings, dither);
    in_valid = 1;
    in_group = 9'(group);
    in_shift = 6'(shift);
    in_fresh = fresh;
    in_clear = settings.clear;
    in_decay = settings.decay;
    in_dither = 7'(dither);
    in_occ_mass = settings.occ_mass;
    in_window = settings.window;
    in_conf_min = settings.conf_min;
  endtask

  // A core reset as the slice sees it, with the beats stopped up to two cycles before. The slice
  // registers rst_n once, so a record, write or collision pulse due up to one cycle after rst_n falls
  // still leaves, and everything later is cut.
  task automatic core_reset();
    int last_cycle;

    idle(pick(3));
    @(posedge clk);
    #0.1;
    rst_n = 0;
    last_cycle = cycle + 1;
    idle(10);

    foreach (records[index])
      if (records[index].cycle + RECORD_LATENCY <= last_cycle)
        report($sformatf("record of %s never came before the reset", describe(records[index])));
    foreach (writes[index])
      if (writes[index].cycle + WRITE_LATENCY <= last_cycle)
        report($sformatf("write of %s never came before the reset", describe(writes[index])));
    foreach (in_flight[index])
      if (in_flight[index].cycle + WRITE_LATENCY <= last_cycle) begin
        stored[in_flight[index].group] = in_flight[index].word;
        known[in_flight[index].group] = 1;
      end
    in_flight.delete();
    records.delete();
    writes.delete();
    collisions.delete();

    rst_n = 1;
    idle(12);
  endtask

  task automatic burst(input int number, input bit clear, input bit odd_gaps, input int reset_group);
    config_t base_settings;
    config_t settings;
    int dither;
    int shift;
    logic [255:0] fresh;

    base_settings.conf_min = 10'(draw_conf_min());
    base_settings.frame = '0;
    base_settings.clear = clear;
    base_settings.decay = 3'(pick(8));
    base_settings.occ_mass = 10'(pick(4) == 0 ? pick(1024) : 64);
    base_settings.window = 16'(320 + 32 * ((calm ? BURSTS - CALM_BURSTS - 1 : number) / 12));

    for (int group = 0; group < GROUPS; group++) begin
      if (group % 2 == 0 && group != 0) begin
        if (odd_gaps && pick(6) == 0)
          idle(1 + 2 * pick(3));
        else if (pick(10) == 0)
          idle(2 * pick(3));
      end
      if (group == reset_group) begin
        core_reset();
        return;
      end

      // settings of this beat
      settings = base_settings;
      settings.decay = 3'(pick(8));
      settings.conf_min = 10'(draw_conf_min());
      dither = pick(128);
      if (pick(4) == 0)
        settings.occ_mass = 10'(pick(1024));
      if (!clear && pick(calm ? 256 : 32) == 0) begin
        settings.clear = 1;
        beat_clears++;
      end
      if (pick(calm ? 256 : 32) == 0) begin
        settings.window = base_settings.window + 16'(1 + pick(3));
        window_changes++;
      end

      shift = draw_shift();
      fresh = draw_counts(group, shift, settings.clear);
      drive_beat(group, shift, fresh, settings, dither);
    end
  endtask

  initial begin
    bit clear;
    int reset_group;

    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e3779b1 + 32'h6a09e667;
    for (int group = 0; group < GROUPS; group++) begin
      stored[group] = '0;
      known[group] = 0;
      echo_bin[group] = pick(BINS);
      kind[group] = pick(8);
    end

    idle(4);
    rst_n = 0;
    idle(10);
    rst_n = 1;
    released = 1;
    idle(4);

    // The first burst and the first after each core reset must clear.
    clear = 1;
    for (int number = 0; number < BURSTS; number++) begin
      calm = number >= BURSTS - CALM_BURSTS;
      reset_group = number == RESET_BURSTS[0] || number == RESET_BURSTS[1] ? 1 + pick(GROUPS - 2) : -1;
      burst(number, clear, number % 5 == 2, reset_group);
      clear = reset_group >= 0;
      idle(2 * pick(3));
      if (!calm && number % 7 == 6)
        for (int group = 0; group < GROUPS; group += 5)
          kind[group] = pick(8);
    end
    idle(20);

    // results
    if (records.size() != 0)
      report($sformatf("%0d records never came", records.size()));
    if (writes.size() != 0)
      report($sformatf("%0d writes never came", writes.size()));
    if (collisions.size() != 0)
      report($sformatf("%0d collision pulses never came", collisions.size()));
    $display("coverage: %0d merges, %0d resets, %0d occlusions, %0d dropped reads, %0d gains, %0d saturated, %0d above 15",
             merges, resets, occlusions, dropped_reads, gains, saturated_records, full_confidence);
    $display("coverage: %0d window sums at CONF_MIN, %0d one below, %0d beat clears, %0d window changes, largest confidence %0d",
             threshold_passes, threshold_misses, beat_clears, window_changes, largest_confidence);
    if (merges == 0 || resets == 0 || occlusions == 0 || dropped_reads == 0 || gains == 0 || saturated_records == 0 ||
        full_confidence == 0 || threshold_passes == 0 || threshold_misses == 0 || beat_clears == 0 || window_changes == 0)
      report("a coverage count is zero");

    if (errors == 0) begin
      $display("SLICE BENCH PASS: seed %0d, %0d records, %0d written words and %0d collisions checked", seed,
               checked_records, checked_writes, checked_collisions);
      $finish;
    end else begin
      $display("SLICE BENCH FAIL: seed %0d, %0d errors in %0d records, %0d written words and %0d collisions", seed,
               errors, checked_records, checked_writes, checked_collisions);
      $fatal(1, "slice bench failed");
    end
  end

endmodule
