// Testbench package: reference slice function, table encoding and the state the readout model publishes
`timescale 1ns/1ps
package hacc_tb_pkg;

  localparam int GROUPS = 512;
  localparam int LANES = 8;
  localparam int BINS = 32;
  localparam int BLOCKS = 64;
  localparam int WIDTH = 10;
  localparam int SLOTS = 4;
  localparam int MAX_BIN = (1 << WIDTH) - 1;

  // Readout model state. The bench fills a slot before the burst whose tag selects it.
  logic [2047:0] fresh [SLOTS][GROUPS];
  int unsigned requests_of_group0 = 0;
  int unsigned launches_of_group0 = 0;
  int unsigned request_count = 0;
  int last_request_group = -1;
  int unsigned capture_edge [SLOTS];
  int unsigned next_group0_capture = 0;
  int unsigned first_launch_edge [SLOTS];
  int unsigned launch_edge [SLOTS][GROUPS];
  bit collided [SLOTS][GROUPS];
  int stall_group = -1;
  int stall_cycles = 0;
  bit pair_check_restart = 0;
  bit outputs_defined = 0;
  int unsigned model_errors = 0;

  // configuration word of a burst
  typedef struct packed {
    logic [9:0] conf_min;
    logic [3:0] frame;
    logic clear;
    logic [2:0] decay;
    logic [9:0] occ_mass;
    logic [15:0] window;
  } config_t;

  function automatic int signed6(input logic [5:0] value);
    return value[5] ? int'(value) - 64 : int'(value);
  endfunction

  function automatic void echo_position(input int values[BINS], output int position, output int largest);
    int total;
    position = 0;
    largest = -1;
    for (int index = 0; index < 15; index++) begin
      int start;
      start = 4 * (index / 2) + 2 * (index % 2);
      total = values[start] + values[start + 1] + values[start + 2] + values[start + 3];
      if (total > largest) begin
        largest = total;
        position = index;
      end
    end
  endfunction

  // One pixel of one beat: the word written back and the record
  function automatic void merge_pixel(
      input logic [383:0] word, input bit known, input logic [255:0] fresh_lane, input int shift,
      input config_t settings, input int dither, input bit dropped,
      output logic [383:0] written, output logic [31:0] record, output bit undefined);
    int stored[BINS];
    int counts[BINS];
    int merged[BINS];
    int fresh_position, fresh_largest, stored_position, stored_largest;
    int base, last_peak, confidence, frames, peak, target, window_sum, threshold, difference;
    bit moved, occlusion, reset_path, saturated;

    for (int index = 0; index < BINS; index++) begin
      int source;
      source = index - shift;
      stored[index] = (known && source >= 0 && source < BINS) ? int'(word[10 * source +: WIDTH]) : 0;
      counts[index] = int'(fresh_lane[8 * index +: 8]);
    end
    base = int'(word[335:320]);
    last_peak = int'(word[341:336]);
    confidence = int'(word[359:352]);
    frames = int'(word[367:360]);

    echo_position(counts, fresh_position, fresh_largest);
    echo_position(stored, stored_position, stored_largest);
    difference = fresh_position - stored_position;
    moved = (difference >= 2 || difference <= -2) && stored_largest != 0;
    occlusion = moved && fresh_largest >= int'(settings.occ_mass);
    undefined = !known && !settings.clear && !dropped;
    reset_path = settings.clear || dropped || !known || occlusion || base != int'(settings.window);

    for (int index = 0; index < BINS; index++) begin
      int value;
      value = stored[index];
      if (settings.decay != 0)
        value = value - ((value + (dither & ((1 << settings.decay) - 1))) >> settings.decay);
      merged[index] = reset_path ? counts[index] : value + counts[index];
      if (merged[index] > MAX_BIN)
        merged[index] = MAX_BIN;
    end

    peak = 0;
    saturated = 0;
    for (int index = 0; index < BINS; index++) begin
      if (merged[index] > merged[peak])
        peak = index;
      if (merged[index] == MAX_BIN)
        saturated = 1;
    end

    if (reset_path) begin
      base = int'(settings.window);
      confidence = 0;
      frames = 1;
    end else begin
      // window of fresh counts around the predicted bin
      target = last_peak + shift;
      window_sum = 0;
      for (int index = target - 1; index <= target + 1; index++)
        if (index >= 0 && index < BINS)
          window_sum += counts[index];
      threshold = settings.conf_min == 0 ? 1 : int'(settings.conf_min);
      if (target >= 0 && target < BINS && window_sum >= threshold && peak - target <= 1 && target - peak <= 1)
        confidence = confidence < 255 ? confidence + 1 : 255;
      else
        confidence = 0;
      frames = frames < 255 ? frames + 1 : 255;
    end

    written = '0;
    for (int index = 0; index < BINS; index++)
      written[10 * index +: 10] = 10'(merged[index]);
    written[335:320] = 16'(base);
    written[341:336] = 6'(peak);
    written[351:342] = 10'(merged[peak]);
    written[359:352] = 8'(confidence);
    written[367:360] = 8'(frames);

    record[31:16] = 16'(base + peak);
    record[15:6] = 10'(merged[peak]);
    record[5:2] = confidence > 15 ? 4'd15 : 4'(confidence);
    record[1] = reset_path;
    record[0] = saturated;
  endfunction

  // Shift-port beat j of a table for a frame
  function automatic logic [63:0] table_beat(input int shifts[BLOCKS], input int index, input int frame);
    logic [15:0] spare;
    logic [63:0] beat;
    spare = 16'(index) | (16'(frame & 15) << 3);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      beat[8 * byte_index +: 6] = 6'(shifts[8 * index + byte_index]);
      beat[8 * byte_index + 6 +: 2] = spare[2 * byte_index +: 2];
    end
    return beat;
  endfunction

  // Small deterministic generator, so that runs repeat whatever the simulator's seed
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    x *= 32'h297A2D39;
    x ^= x >> 15;
    return x;
  endfunction

endpackage
