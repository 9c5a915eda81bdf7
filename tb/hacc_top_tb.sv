`timescale 1ns/1ps

// Self-checking testbench of hacc_top: every depth word against the scoreboard, and the workload against the model
module hacc_top_tb;
  import hacc_tb_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DECAY = 12'h008;
  localparam logic [11:0] OCC_MASS = 12'h00C;
  localparam logic [11:0] WINDOW = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] CONF_MIN = 12'h018;
  localparam logic [11:0] UNMAPPED = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h48414303;
  localparam int CASE_BURSTS = 5;
  localparam int MAX_ERRORS = 20;
  localparam real BUS_SKEW = 0.2;

  // ports
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [11:0] haddr = 0;
  logic [31:0] hwdata = 0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [255:0] depth_data;
  wire depth_valid;
  wire depth_first;
  logic depth_ready = 1;
  logic [63:0] shift_data = 0;
  logic shift_valid = 0;
  wire shift_ready;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [38:0] scan_in = 0;
  wire [38:0] scan_out;

  // The bus ready is the slave's own, except in the data phase of a transfer to another slave on the bus.
  logic other_phase = 0;
  logic other_ready = 1;
  assign hready = other_phase ? other_ready : hreadyout;

  hacc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .haddr(haddr),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .depth_data(depth_data),
    .depth_valid(depth_valid),
    .depth_first(depth_first),
    .depth_ready(depth_ready),
    .shift_data(shift_data),
    .shift_valid(shift_valid),
    .shift_ready(shift_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 0.8889;
  real hclk_period = 2.0;
  string test_name = "workload";
  string test_parts [$];
  int errors = 0;
  bit finished = 0;

  // A run may chain several parts, as in +test=late_table+switch_edges
  initial begin
    string part;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    part = "";
    for (int index = 0; index < test_name.len(); index++)
      if (test_name[index] == "+") begin
        test_parts.push_back(part);
        part = "";
      end else begin
        part = {part, test_name.substr(index, index)};
      end
    test_parts.push_back(part);
  end

  initial begin : core_clock
    real high;
    #0.1;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  // hclk runs at a phase that no multiple of the core period meets. A run can lengthen one low phase by
  // hclk_stretch_ns to move the later edges against clk.
  real hclk_stretch_ns = 0;
  real clk_rise_ns = 0;

  initial begin : bus_clock
    #0.3137;
    forever begin
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
      #(hclk_period / 2.0 + hclk_stretch_ns);
      hclk_stretch_ns = 0;
    end
  end

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // scoreboard state
  class Burst;
    config_t settings;
    int number;
    int unsigned tag;
    int dither;
    bit activated;
    bit aborted;
    bit noshift;
    int shifts [BLOCKS];
    int checked;
    int unsigned first_cycle;
    int unsigned last_cycle;
    int case_index = -1;
    int resets;
    int saturated;
    bit after_reset;
  endclass

  Burst bursts [$];
  int unsigned cycle = 0;
  int unsigned orphan_tags_below = 0;
  int unsigned activated_tags = 0;
  int unsigned starts_expected = 0;
  int check_index = 0;

  // errors
  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    foreach (bursts[index]) begin
      string notes;
      notes = "";
      if (bursts[index].noshift)
        notes = {notes, ", zero shifts"};
      if (bursts[index].aborted)
        notes = {notes, ", cut by a core reset"};
      $display("burst %0d: frame %0d clear %b decay %0d window %0d conf_min %0d dither %0d, %0d records, %0d pixels reset, %0d saturated%s",
               bursts[index].number, bursts[index].settings.frame, bursts[index].settings.clear,
               bursts[index].settings.decay, bursts[index].settings.window, bursts[index].settings.conf_min,
               bursts[index].dither, bursts[index].checked, bursts[index].resets, bursts[index].saturated, notes);
    end
    if (model_errors != 0)
      errors += model_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  initial begin : watchdog
    #0.05;
    #(150_000.0 * test_parts.size() - 0.05);
    fail($sformatf("watchdog: the run did not end within %0d us", 150 * test_parts.size()));
    finish_run();
  end

  logic [383:0] history [LANES][GROUPS];
  logic [255:0] depth_words [GROUPS];
  bit known [LANES][GROUPS];

  initial
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++)
        known[lane][group] = 0;

  int burst_counter = 0;
  int frame_count = 0;
  bit expect_noshift = 0;
  bit expect_cadence = 0;
  int shadow_mask = 0;
  int shadow_frame = 0;
  int shadow_shifts [BLOCKS];
  int unsigned shadow_complete_cycle = 0;
  int unsigned dropped_complete_cycle = 0;

  // frame of the last group-0 switch, as the shift port knows it two edges after T1
  bit switched = 0;
  int switched_frame = 0;
  bit switch_pending = 0;
  int switch_next_frame = 0;
  int unsigned switch_cycle = 0;

  int latency_min = 1 << 30;
  int latency_max = 0;
  int merge_max = 0;

  // Python reference cases
  logic [63:0] case_config [CASE_BURSTS];
  logic [63:0] case_shift [CASE_BURSTS * 8];
  logic [2047:0] case_fresh [CASE_BURSTS * GROUPS];
  logic [255:0] case_records [CASE_BURSTS * GROUPS];

  // shift port driver and depth port pacing
  logic [63:0] shift_queue [$];
  bit shift_pause = 0;
  int ready_low_percent = 0;
  int stall_at [$];
  int stall_length [$];
  int stall_left = 0;
  int ready_low_run = 0;
  bit hold_check = 0;
  logic [255:0] held_data;
  logic held_first;

  // one beat offered so that its handshake falls on the edge where group 0 reaches T1
  bit edge_beat_armed = 0;
  bit edge_beat_live = 0;
  int unsigned edge_beat_tag = 0;
  int unsigned edge_beat_cycle = 0;
  int edge_beat_offset = 0;
  logic [63:0] edge_beat;

  // Beats offered from set edges after the one where T1 captures a burst's group 0, one at a time, each
  // held until it is taken, and shift_ready as sampled at the last 4,096 edges
  logic [63:0] timed_beats [$];
  int timed_offsets [$];
  int unsigned timed_cycles [$];
  int unsigned timed_tag = 0;
  int timed_next = 0;
  bit timed_live = 0;
  localparam int READY_HISTORY = 4096;
  bit ready_seen [READY_HISTORY];

  // shift_ready that the shadow model gives for the next edge, judged from the third edge after a core reset
  bit ready_expected = 0;
  bit ready_judged = 0;
  int unsigned ready_check_from = 0;

  // core reset tracking
  bit reset_pending = 0;
  int unsigned reset_fall_cycle = 0;
  int unsigned model_reset_cycle = 0;

  // short rst_n pulses, and whether the core took the last one
  bit pulse_watch = 0;
  bit pulse_taken = 0;

  // After a watched core reset nothing may leave and nothing may be requested until the next START
  bit quiet_watch = 0;
  bit quiet = 0;
  int unsigned quiet_from = 0;
  int unsigned quiet_requests = 0;

  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    reset_pending = 1;
    model_reset_cycle = 0;
    if (quiet_watch) begin
      quiet = 1;
      quiet_from = cycle + 4;
    end
  end

  // A reset takes effect at the third clk edge after the pin changes. The scoreboard resets itself after the last
  // record of a cut burst can have left and before the first shift beat can be taken after the release.
  always @(posedge rst_n) begin
    if (reset_pending)
      model_reset_cycle = (cycle + 3 > reset_fall_cycle + 4) ? cycle + 3 : reset_fall_cycle + 4;
  end

  function automatic void model_core_reset();
    burst_counter = 0;
    frame_count = 0;
    expect_noshift = 0;
    expect_cadence = 0;
    shadow_mask = 0;
    shadow_frame = 0;
    switched = 0;
    switch_pending = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++)
        known[lane][group] = 0;
    orphan_tags_below = requests_of_group0;
    starts_expected = requests_of_group0;
    foreach (bursts[index])
      if (bursts[index].checked < GROUPS && !bursts[index].aborted) begin
        if (bursts[index].after_reset) begin
          bursts[index].dither = burst_counter;
          burst_counter++;
          starts_expected++;
        end else begin
          bursts[index].aborted = 1;
        end
      end
    pair_check_restart = 1;
  endfunction

  function automatic bit ahead(input int frame, input int reference);
    return ((frame - reference) & 15) >= 1 && ((frame - reference) & 15) <= 7;
  endfunction

  // Activation of a burst's shifts when its group 0 reaches the capture register. The decision sees the shadow
  // as it stood three edges earlier. The shadow itself is kept or dropped only at the switch event.
  function automatic void activate(Burst burst);
    int frame;
    bit complete;
    frame = int'(burst.settings.frame);
    complete = shadow_mask == 255 && shadow_complete_cycle + 3 <= cycle;
    burst.activated = 1;
    if (complete && shadow_frame == frame) begin
      burst.shifts = shadow_shifts;
      burst.noshift = 0;
    end else begin
      for (int block = 0; block < BLOCKS; block++)
        burst.shifts[block] = 0;
      burst.noshift = 1;
      expect_noshift = 1;
    end
    switch_pending = 1;
    switch_next_frame = frame;
    switch_cycle = cycle + 2;
  endfunction

  function automatic void take_shift_beat(input logic [63:0] beat);
    logic [15:0] spare;
    int index, frame;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      spare[2 * byte_index +: 2] = beat[8 * byte_index + 6 +: 2];
    index = int'(spare[2:0]);
    frame = int'(spare[6:3]);
    if (shadow_mask == 255)
      fail($sformatf("shift beat %h taken while a complete table for frame %0d waits", beat, shadow_frame));
    if (dropped_complete_cycle == cycle)
      fail($sformatf("shift beat %h taken at the switch event that dropped a complete table", beat));
    // Until the first switch event after a core reset every beat is thrown away
    if (!switched || !ahead(frame, switched_frame))
      return;
    if (frame != shadow_frame || shadow_mask == 0) begin
      shadow_mask = 0;
      shadow_frame = frame;
    end
    for (int byte_index = 0; byte_index < 8; byte_index++)
      shadow_shifts[8 * index + byte_index] = signed6(beat[8 * byte_index +: 6]);
    shadow_mask |= 1 << index;
    if (shadow_mask == 255)
      shadow_complete_cycle = cycle;
  endfunction

  function automatic string fields(input logic [31:0] record);
    return $sformatf("%h (depth %0d, count %0d, confidence %0d, reset %b, saturated %b)", record, record[31:16],
                     record[15:6], record[5:2], record[1], record[0]);
  endfunction

  function automatic Burst current_burst();
    while (check_index < bursts.size() && (bursts[check_index].aborted || bursts[check_index].checked == GROUPS))
      check_index++;
    return check_index < bursts.size() ? bursts[check_index] : null;
  endfunction

  function automatic void check_record(input logic [255:0] word, input logic first);
    Burst burst;
    int group, slot, latency;
    logic [255:0] expected;
    burst = current_burst();
    if (burst == null) begin
      fail($sformatf("record %h with no burst running", word));
      return;
    end
    if (!burst.activated) begin
      fail($sformatf("record of burst %0d before its group 0 returned", burst.number));
      return;
    end
    group = burst.checked;
    slot = int'(burst.tag % SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [383:0] written;
      logic [31:0] record;
      bit undefined, dropped;
      dropped = collided[slot][group];
      merge_pixel(history[lane][group], known[lane][group], fresh[slot][group][256 * lane +: 256],
                  burst.shifts[8 * (group >> 6) + lane], burst.settings, burst.dither, dropped, written, record, undefined);
      if (undefined)
        fail($sformatf("burst %0d without CLEAR reads an undefined history (lane %0d group %0d)", burst.number, lane, group));
      if (dropped)
        expect_cadence = 1;
      history[lane][group] = written;
      known[lane][group] = 1;
      expected[32 * lane +: 32] = record;
      burst.resets += record[1];
      burst.saturated += record[0];
    end
    depth_words[group] = word;
    for (int lane = 0; lane < LANES; lane++)
      if (word[32 * lane +: 32] !== expected[32 * lane +: 32])
        fail($sformatf("burst %0d group %0d lane %0d: expected %s, got %s", burst.number, group, lane,
                       fields(expected[32 * lane +: 32]), fields(word[32 * lane +: 32])));
    if (burst.case_index >= 0) begin
      logic [255:0] reference;
      reference = case_records[burst.case_index * GROUPS + group];
      if (reference !== expected)
        fail($sformatf("burst %0d group %0d: the bench and the Python model disagree: %h against %h", burst.number,
                       group, expected, reference));
    end
    if (first !== (group == 0))
      fail($sformatf("burst %0d group %0d: depth_first is %b", burst.number, group, first));

    latency = int'(cycle - 1 - launch_edge[slot][group]);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (group == 0)
      burst.first_cycle = cycle;
    burst.checked++;
    if (burst.checked == GROUPS) begin
      int merge;
      burst.last_cycle = cycle;
      merge = int'(burst.last_cycle - burst.first_cycle) + 1;
      if (merge > merge_max)
        merge_max = merge;
      frame_count = (frame_count + 1) & 255;
    end
  endfunction

  // every edge of the core clock
  always @(posedge clk) begin
    bit valid, ready, taken;
    cycle++;

    // A short pulse counts as taken once shift_ready falls, and one that the synchronizer missed changes nothing
    if (pulse_watch && outputs_defined && shift_ready === 1'b0)
      pulse_taken = 1;
    if (reset_pending && model_reset_cycle != 0 && cycle >= model_reset_cycle) begin
      reset_pending = 0;
      ready_check_from = cycle + 3;
      if (!pulse_watch || pulse_taken)
        model_core_reset();
    end

    // depth port
    valid = depth_valid === 1'b1;
    ready = depth_ready === 1'b1;
    if (outputs_defined && !rst_n_recent() && ($isunknown(depth_valid) || $isunknown(shift_ready) || $isunknown(hreadyout)))
      fail($sformatf("unknown control output: depth_valid %b shift_ready %b hreadyout %b", depth_valid, shift_ready, hreadyout));
    if (hold_check && !reset_pending && (!valid || depth_data !== held_data || depth_first !== held_first))
      fail("depth_valid fell or the record changed while depth_ready was low");
    hold_check = valid && !ready;
    held_data = depth_data;
    held_first = depth_first;
    if (valid && ready && outputs_defined)
      check_record(depth_data, depth_first);
    if (outputs_defined && !valid && depth_first === 1'b1)
      fail("depth_first is high without depth_valid");
    if (quiet && cycle == quiet_from)
      quiet_requests = request_count;
    if (quiet && cycle >= quiet_from && valid) begin
      fail($sformatf("depth_valid is high %0d cycles after rst_n fell, with no START since", cycle - reset_fall_cycle));
      quiet = 0;
    end
    if (quiet && cycle > quiet_from && request_count != quiet_requests) begin
      fail($sformatf("burst_req rose %0d cycles after rst_n fell, with no START since", cycle - reset_fall_cycle));
      quiet = 0;
    end

    // group 0 requests and returns
    if (requests_of_group0 > starts_expected)
      fail("a burst started without an accepted START");
    while (activated_tags < launches_of_group0 && first_launch_edge[activated_tags % SLOTS] < cycle) begin
      int unsigned tag;
      bit found;
      tag = activated_tags++;
      found = 0;
      if (tag < orphan_tags_below)
        continue;
      foreach (bursts[index])
        if (!found && !bursts[index].aborted && bursts[index].tag == tag && !bursts[index].activated) begin
          activate(bursts[index]);
          found = 1;
        end
      if (!found)
        fail($sformatf("group 0 of burst tag %0d returned, but no such burst is running", tag));
    end

    // At the switch event the shadow is dropped, complete or not, unless it is ahead of the switched frame, and
    // from then on beats that are not ahead are taken and thrown away.
    if (switch_pending && cycle >= switch_cycle) begin
      switch_pending = 0;
      switched = 1;
      switched_frame = switch_next_frame;
      if (!ahead(shadow_frame, switched_frame)) begin
        if (shadow_mask == 255)
          dropped_complete_cycle = cycle;
        shadow_mask = 0;
      end
    end

    // shift port. shift_ready falls at the edge that takes the beat completing the shadow, not earlier or later,
    // and rises at the edge of the switch event that drops a complete shadow.
    if (ready_judged && !rst_n_recent() && shift_ready !== ready_expected)
      fail($sformatf("shift_ready is %b, expected %b: the shadow holds mask %h of frame %0d, last completed at edge %0d",
                     shift_ready, ready_expected, shadow_mask, shadow_frame, shadow_complete_cycle));
    taken = shift_valid && shift_ready === 1'b1;
    ready_seen[cycle % READY_HISTORY] = shift_ready === 1'b1;
    if (taken) begin
      take_shift_beat(shift_data);
      if (edge_beat_live) begin
        edge_beat_live = 0;
        edge_beat_cycle = cycle;
      end else if (timed_live) begin
        timed_live = 0;
        timed_cycles.push_back(cycle);
        timed_next++;
      end else begin
        void'(shift_queue.pop_front());
      end
    end
    if (!reset_pending && outputs_defined) begin
      if (shift_ready === 1'b0 && shadow_mask != 255)
        ready_low_run++;
      else
        ready_low_run = 0;
      if (ready_low_run == 4)
        fail($sformatf("shift_ready stays low with no complete table waiting (mask %h)", shadow_mask));
    end else begin
      ready_low_run = 0;
    end
    ready_expected = shadow_mask != 255;
    ready_judged = outputs_defined && !rst_n_recent() && cycle >= ready_check_from;
    if ((edge_beat_live || timed_live) && !taken) begin
      shift_valid <= 1;
    end else if (shift_queue.size() != 0 && ((shift_valid && !taken) || !shift_pause)) begin
      shift_valid <= 1;
      shift_data <= shift_queue[0];
    end else begin
      shift_valid <= 0;
    end

    // depth_ready pacing
    if (stall_left > 0) begin
      if (valid)
        stall_left--;
      depth_ready <= stall_left == 0;
    end else if (stall_at.size() != 0 && current_burst() != null && current_burst().checked == stall_at[0]
                 && current_burst().activated) begin
      stall_left = stall_length[0];
      void'(stall_at.pop_front());
      void'(stall_length.pop_front());
      depth_ready <= 0;
    end else if (ready_low_percent != 0) begin
      depth_ready <= int'(mix(cycle, 77, 5) % 100) >= ready_low_percent;
    end else begin
      depth_ready <= 1;
    end
  end

  // The edge beat is offered half a cycle before the edge of its handshake, so that the handshake can fall as
  // early as the edge at which the macro captures group 0's request. The short wait lets the readout model
  // publish that request first.
  always @(negedge clk) begin
    int capture;
    #0.01;
    capture = -100;
    if (requests_of_group0 > edge_beat_tag)
      capture = int'(capture_edge[edge_beat_tag % SLOTS]);
    else if (next_group0_capture == cycle + 1)
      capture = int'(cycle) + 1;
    if (edge_beat_armed && int'(cycle) == capture + 2 + edge_beat_offset) begin
      edge_beat_armed = 0;
      edge_beat_live = 1;
      shift_valid = 1;
      shift_data = edge_beat;
    end

    // a timed beat is on the port from the negedge before its edge
    if (timed_next < timed_beats.size() && !timed_live && !edge_beat_live && launches_of_group0 > timed_tag
        && int'(cycle) >= int'(first_launch_edge[timed_tag % SLOTS]) + timed_offsets[timed_next]) begin
      timed_live = 1;
      shift_valid = 1;
      shift_data = timed_beats[timed_next];
    end
  end

  function automatic bit rst_n_recent();
    return rst_n !== 1'b1 || reset_pending;
  endfunction

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    int reset_cycles;
    int other_waits;
    bit idle;
  } bus_op_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit two_cycle;
    int unsigned data_edge;
  } bus_result_t;

  // Pin drivers. Class methods never write the design's inputs, because Verilator then misses the change in
  // logic that reads them. The stimulus leaves requests, and these module processes drive the pins.
  bus_op_t bus_ops [$];
  bus_result_t bus_results [$];
  int unsigned bus_requests = 0;
  int unsigned bus_served = 0;

  // hclk edges, and the edge that ended the last data phase
  int unsigned bus_cycle = 0;
  int unsigned last_data_edge = 0;

  localparam int EDGE_HISTORY = 256;
  real hclk_edge_ns [EDGE_HISTORY];

  always @(posedge hclk) begin
    bus_cycle++;
    hclk_edge_ns[bus_cycle % EDGE_HISTORY] = $realtime;
  end

  // hreadyout and hresp in the cycle that starts at each edge
  bit ready_history [EDGE_HISTORY];
  bit response_history [EDGE_HISTORY];

  always @(negedge hclk) begin
    ready_history[bus_cycle % EDGE_HISTORY] = hreadyout === 1'b1;
    response_history[bus_cycle % EDGE_HISTORY] = hresp === 1'b1;
  end

  // hresetn rises just after this edge (H0). A transfer whose address phase is sampled at H1 is held for one
  // wait state in the cycle from H1 to H2, while the synchronized reset still lasts.
  int unsigned release_edge = 0;

  always @(posedge hresetn)
    release_edge = bus_cycle;

  // Inputs change a skew after the edge and outputs are sampled at it, so that no simulator can order the
  // bench's drives ahead of the design's flip-flops.
  task automatic run_transfers();
    int sent, waits, other_left;
    int unsigned data_from;
    bit address_live, data_live, saw_first;
    bus_op_t address_op, data_op;
    bus_results = {};
    sent = 0;
    data_live = 0;
    saw_first = 0;
    waits = 0;
    address_live = 0;
    other_left = 0;
    while (bus_results.size() < bus_ops.size() && !finished) begin
      logic ready_now, response;
      logic [31:0] read_data;
      if (sent == 0 || !address_live && !data_live && sent < bus_ops.size() && bus_ops[sent].reset_cycles > 0) begin
        ready_now = 1;
        response = 0;
        read_data = 0;
      end else begin
        @(posedge hclk);
        ready_now = hready;
        response = hresp;
        read_data = hrdata;
        if (other_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("the slave answers during another slave's transfer");
        #(BUS_SKEW);
      end
      if (ready_now === 1'b1) begin
        if (data_live) begin
          if (data_op.write)
            read_data = '0;
          if (data_op.other_waits > 0)
            response = 0;
          last_data_edge = bus_cycle;
          bus_results.push_back('{read_data, response === 1'b1, saw_first, bus_cycle});
          if (response !== 1'b0 && response !== 1'b1)
            fail($sformatf("hresp is %b at the end of a transfer to %h", response, data_op.address));
          if (response === 1'b1 && !saw_first)
            fail($sformatf("ERROR to %h without its first cycle", data_op.address));
          data_live = 0;
          saw_first = 0;
          waits = 0;
          other_phase = 0;
        end
        if (address_live) begin
          data_op = address_op;
          data_live = 1;
          data_from = bus_cycle;
          hwdata = address_op.write ? address_op.data : 32'h0;
          if (address_op.other_waits > 0) begin
            other_left = address_op.other_waits;
            other_phase = 1;
            other_ready = 0;
          end
        end
        address_live = 0;
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        haddr = 0;
        hsize = 0;
        if (sent < bus_ops.size() && bus_ops[sent].reset_cycles > 0 && !data_live) begin
          hresetn = 0;
          repeat (bus_ops[sent].reset_cycles) @(posedge hclk);
          #0.3;
          hresetn = 1;
          bus_results.push_back('{32'h0, 0, 0, bus_cycle});
          sent++;
        end
        if (sent < bus_ops.size() && bus_ops[sent].reset_cycles == 0) begin
          address_op = bus_ops[sent];
          sent++;
          address_live = 1;
          hsel = address_op.other_waits == 0;
          htrans = address_op.idle ? 2'b00 : 2'b10;
          hwrite = address_op.write;
          haddr = address_op.address;
          hsize = address_op.size;
        end
      end else if (ready_now === 1'b0) begin
        if (data_op.other_waits > 0) begin
          other_left--;
          other_ready = other_left == 0;
        end else if (response === 1'b1) begin
          saw_first = 1;
        end else if (data_from != release_edge + 1 || bus_cycle != release_edge + 2 || data_op.idle) begin
          fail($sformatf("wait state on a transfer to %h: the slave has one only in the cycle after hresetn rises",
                         data_op.address));
        end
        if (++waits > 4) begin
          fail("hreadyout stays low");
          return;
        end
      end else begin
        fail($sformatf("hready is %b", ready_now));
        return;
      end
    end
  endtask

  initial begin : bus_transactor
    forever begin
      @(negedge hclk);
      if (bus_served != bus_requests) begin
        run_transfers();
        bus_served = bus_requests;
      end
    end
  end

  // core reset pin: a level after a delay from the next clk edge, and back after hold_ns if that is not 0
  bit reset_level;
  real reset_delay_ns;
  real reset_hold_ns;
  int unsigned reset_requests = 0;
  int unsigned reset_served = 0;

  initial begin : core_reset_driver
    forever begin
      @(posedge clk);
      if (reset_served != reset_requests) begin
        #(reset_delay_ns);
        rst_n = reset_level;
        if (reset_hold_ns > 0) begin
          #(reset_hold_ns);
          rst_n = !reset_level;
        end
        reset_served = reset_requests;
      end
    end
  end

  // Resets placed against the bus clock. Each pin falls just after the chosen hclk edge, rst_n also 0.13 ns
  // after the next clk edge so that it stays clear of the synchronizer's setup window. core_reset_late_edges
  // puts the fall of rst_n that many clk edges later.
  int unsigned core_reset_edge = 0;
  real core_reset_hold_ns = 0;
  int core_reset_late_edges = 0;
  bit core_reset_armed = 0;
  bit core_reset_running = 0;
  int unsigned core_reset_fall_edge = 0;

  initial begin : core_reset_on_bus_edge
    forever begin
      @(posedge hclk);
      #0.1;
      if (core_reset_armed && bus_cycle >= core_reset_edge) begin
        core_reset_armed = 0;
        core_reset_running = 1;
        repeat (core_reset_late_edges + 1) @(posedge clk);
        #0.13;
        rst_n = 0;
        core_reset_fall_edge = bus_cycle;
        #(core_reset_hold_ns);
        rst_n = 1;
        core_reset_running = 0;
      end
    end
  end

  // A short rst_n pulse, starting an offset after the chosen hclk edge. The simulator's flops sample rst_n at
  // a clk edge, so a change that would fall on one is moved a few picoseconds later.
  int unsigned pulse_edge = 0;
  real pulse_offset_ns = 0;
  real pulse_length_ns = 0;
  bit pulse_armed = 0;

  task automatic off_clk_edge();
    real since;
    since = $realtime - clk_rise_ns;
    if (since < 0.003 || since > clk_period - 0.005)
      #0.008;
  endtask

  initial begin : short_pulse_driver
    forever begin
      @(posedge hclk);
      #0.1;
      if (pulse_armed && bus_cycle >= pulse_edge) begin
        #(pulse_offset_ns);
        off_clk_edge();
        rst_n = 0;
        #(pulse_length_ns);
        off_clk_edge();
        rst_n = 1;
        pulse_armed = 0;
      end
    end
  end

  int unsigned bus_reset_edge = 0;
  int bus_reset_cycles = 0;
  bit bus_reset_armed = 0;
  bit bus_reset_running = 0;

  initial begin : bus_reset_on_bus_edge
    forever begin
      @(posedge hclk);
      #0.1;
      if (bus_reset_armed && bus_cycle >= bus_reset_edge) begin
        bus_reset_armed = 0;
        bus_reset_running = 1;
        #0.2;
        hresetn = 0;
        repeat (bus_reset_cycles) @(posedge hclk);
        #0.3;
        hresetn = 1;
        bus_reset_running = 0;
      end
    end
  end

  // A short rst_n pulse timed from the hclk edge F at which CORE_RESET falls, as back-to-back STATUS reads show
  // it, with a START put among the reads so that it ends lead edges before the last hclk edge ahead of the
  // pulse. The low phase after edge F + fall_pulse_stretch_edge can be lengthened, as a drift of hclk against
  // clk. The reads must have been cleared before the run, so that only this run's results are watched.
  bit fall_pulse_armed = 0;
  bit fall_pulse_fired = 0;
  real fall_pulse_offset_ns = 0;
  real fall_pulse_length_ns = 0;
  real fall_pulse_at_ns = 0;
  int fall_pulse_lead = -1;
  logic [31:0] fall_pulse_start_word = 0;
  int fall_pulse_read = -1;
  int fall_pulse_start_read = -1;
  int fall_pulse_stretch_edge = 0;
  real fall_pulse_stretch_ns = 0;

  initial begin : pulse_after_core_reset_fall
    int scanned;
    bit seen_set;
    forever begin
      @(posedge hclk);
      #(BUS_SKEW + 0.05);
      if (!fall_pulse_armed || fall_pulse_fired) begin
        scanned = 0;
        seen_set = 0;
        continue;
      end
      while (scanned < bus_results.size() && fall_pulse_read < 0) begin
        if (bus_results[scanned].data[1] === 1'b1)
          seen_set = 1;
        else if (seen_set)
          fall_pulse_read = scanned;
        scanned++;
      end
      if (fall_pulse_read >= 0) begin
        int unsigned fall_edge, start_edge;
        real fall_ns;
        int start_read;
        fall_edge = bus_results[fall_pulse_read].data_edge - 1;
        fall_ns = hclk_edge_ns[fall_edge % EDGE_HISTORY] + fall_pulse_offset_ns;

        // The transfer ending two edges from now already has its address phase on the bus.
        if (fall_pulse_lead >= 0) begin
          start_edge = fall_edge + int'($floor(fall_pulse_offset_ns / hclk_period)) - fall_pulse_lead;
          start_read = fall_pulse_read + int'(start_edge) - int'(fall_edge) - 1;
          if (start_edge >= bus_cycle + 3 && start_read < bus_ops.size()) begin
            bus_ops[start_read] = '{1, CTRL, fall_pulse_start_word, 3'd2, 0, 0, 0};
            fall_pulse_start_read = start_read;
            quiet = 0;
          end
        end
        if (fall_pulse_stretch_ns > 0.0) begin
          #(hclk_edge_ns[fall_edge % EDGE_HISTORY] + fall_pulse_stretch_edge * hclk_period + 0.5 - $realtime);
          hclk_stretch_ns = fall_pulse_stretch_ns;
        end
        fall_pulse_at_ns = 0;
        if (fall_ns > $realtime) begin
          #(fall_ns - $realtime);
          off_clk_edge();
          pulse_taken = 0;
          rst_n = 0;
          fall_pulse_at_ns = $realtime;
          #(fall_pulse_length_ns);
          off_clk_edge();
          rst_n = 1;
        end
        fall_pulse_fired = 1;
        fall_pulse_armed = 0;
      end
    end
  end

  // Table beats put on the shift port half a cycle after the first depth_first word is offered
  logic [63:0] first_word_beats [$];
  bit first_word_armed = 0;
  int unsigned first_word_cycle = 0;

  always @(negedge clk) begin
    #0.02;
    if (first_word_armed && depth_valid === 1'b1 && depth_first === 1'b1) begin
      first_word_armed = 0;
      first_word_cycle = cycle;
      shift_queue = first_word_beats;
      shift_pause = 0;
      shift_valid = 1;
      shift_data = shift_queue[0];
    end
  end

  // Stimulus and runs. A class keeps the simulator from copying these tasks into every place that calls them.
  class Stimulus;

    task bus_run(input bus_op_t ops [$], output bus_result_t results [$]);
      int unsigned ticket;
      bus_ops = ops;
      ticket = ++bus_requests;
      while (bus_served != ticket && !finished)
        @(posedge hclk);
      results = bus_results;
    endtask

    function bus_op_t op(input bit write, input logic [11:0] address, input logic [31:0] data = 0,
                         input logic [2:0] size = 3'd2);
      return '{write, address, data, size, 0, 0, 0};
    endfunction

    // a write to another slave on the bus, which holds hready low for some cycles
    function bus_op_t other_write(input logic [31:0] data, input int waits);
      return '{1, CTRL, data, 3'd2, 0, waits, 0};
    endfunction

    // hresetn low for some cycles, released mid-cycle, so that the next transfer is in the first cycle after it
    function bus_op_t bus_reset(input int cycles);
      return '{0, 12'h0, 32'h0, 3'd0, cycles, 0, 0};
    endfunction

    // an IDLE transfer to this slave
    function bus_op_t idle();
      return '{0, 12'h0, 32'h0, 3'd2, 0, 0, 1};
    endfunction

    task bus_write(input logic [11:0] address, input logic [31:0] data);
      bus_result_t results [$];
      bus_run('{op(1, address, data)}, results);
      if (results.size() != 1 || results[0].error)
        fail($sformatf("write of %h to %h failed (%0d results, error %b)", data, address, results.size(),
                       results.size() != 0 && results[0].error));
    endtask

    task bus_read(input logic [11:0] address, output logic [31:0] data);
      bus_result_t results [$];
      bus_run('{op(0, address)}, results);
      data = results.size() == 1 ? results[0].data : 'x;
      if (results.size() != 1 || results[0].error)
        fail($sformatf("read of %h failed", address));
      else if ($isunknown(data))
        fail($sformatf("read of %h gives %h", address, data));
    endtask

    task bus_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
      logic [31:0] data;
      bus_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    endtask

    task bus_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
      bus_result_t results [$];
      bus_run('{op(write, address, 32'hFFFF_FFFF, size)}, results);
      if (results.size() != 1 || !results[0].error || !results[0].two_cycle)
        fail($sformatf("%s of %h with hsize %0d was not answered with a two-cycle ERROR", write ? "write" : "read",
                       address, size));
    endtask

    task wait_clk(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_hclk(input int count);
      repeat (count) @(posedge hclk);
    endtask

    // status
    task read_status(output logic [31:0] status);
      bus_read(STATUS, status);
    endtask

    task wait_idle();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[0] !== 1'b0 && polls < 400 && !finished);
      if (status[0] !== 1'b0)
        fail("STATUS.BUSY never fell");
    endtask

    // Compare STATUS with the scoreboard's view, then clear the sticky bits
    task check_status();
      logic [31:0] status;
      wait_idle();
      wait_hclk(20);
      read_status(status);
      if (status[1] !== 1'b0)
        fail("STATUS.CORE_RESET reads 1 while the core runs");
      if (status[2] !== expect_cadence)
        fail($sformatf("STATUS.CADENCE reads %b, expected %b", status[2], expect_cadence));
      if (status[3] !== expect_noshift)
        fail($sformatf("STATUS.NOSHIFT reads %b, expected %b", status[3], expect_noshift));
      if (status[15:8] !== 8'(frame_count))
        fail($sformatf("STATUS.FRAME_COUNT reads %0d, expected %0d", status[15:8], frame_count));
      if (status[31:16] !== 0 || status[7:5] !== 0)
        fail($sformatf("STATUS reserved bits read %h", status));
      bus_write(STATUS, 32'h1C);
      expect_cadence = 0;
      expect_noshift = 0;
      read_status(status);
      if (status[4:2] !== 0)
        fail($sformatf("STATUS sticky bits read %b after clearing", status[4:2]));
    endtask

    // scene
    int target [BLOCKS];
    int kind [LANES][GROUPS];
    int amplitude [LANES][GROUPS];
    int scene_seed = 1;

    localparam int NORMAL = 0;
    localparam int WEAK = 1;
    localparam int BRIGHT = 2;
    localparam int EMPTY = 3;
    localparam int OCCLUDER = 4;
    localparam int NOISE = 5;
    localparam int STATIC = 6;
    localparam int SINGLE = 7;
    localparam int FADE = 8;
    localparam int FULL = 9;
    localparam int DOUBLE = 10;

    function void make_scene(input bit decay_scene);
      for (int block = 0; block < BLOCKS; block++)
        target[block] = 6 + int'(mix(scene_seed, block, 1) % 20);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < GROUPS; group++) begin
          int draw;
          draw = int'(mix(scene_seed, lane * GROUPS + group, 2) % 20);
          amplitude[lane][group] = 20 + int'(mix(scene_seed, lane * GROUPS + group, 3) % 41);
          if (decay_scene)
            kind[lane][group] = draw < 8 ? STATIC : draw < 12 ? SINGLE : draw < 16 ? FADE : draw < 18 ? FULL : EMPTY;
          else
            kind[lane][group] = draw < 12 ? NORMAL : draw < 14 ? DOUBLE : draw < 16 ? WEAK : draw == 16 ? BRIGHT :
                                draw == 17 ? EMPTY : draw == 18 ? OCCLUDER : NOISE;
        end
    endfunction

    function void add_echo(inout int counts [BINS], input int size, input int center);
      int offsets [5] = '{0, -1, 1, -2, 2};
      int shares [5] = '{1, 2, 2, 6, 6};
      for (int index = 0; index < 5; index++) begin
        int bin;
        bin = center + offsets[index];
        if (bin >= 0 && bin < BINS) begin
          counts[bin] += size / shares[index];
          if (counts[bin] > 255)
            counts[bin] = 255;
        end
      end
    endfunction

    function logic [255:0] scene_lane(input int lane, input int group, input int burst);
      int counts [BINS];
      int center, draw;
      logic [255:0] data;
      center = target[8 * (group >> 6) + lane];
      draw = int'(mix(scene_seed * 977 + burst, lane * GROUPS + group, 4));
      for (int bin = 0; bin < BINS; bin++)
        counts[bin] = 0;
      case (kind[lane][group])
        NORMAL, OCCLUDER: begin
          for (int bin = 0; bin < BINS; bin++)
            counts[bin] = int'(mix(draw, bin, 5) % 3);
          add_echo(counts, amplitude[lane][group] + int'(draw % 9) - 4, center);
          if (kind[lane][group] == OCCLUDER && burst % 3 == 2)
            add_echo(counts, 140, center >= 16 ? center - 12 : center + 12);
        end
        WEAK: add_echo(counts, 1 + int'(draw % 6), int'((draw >> 8) % 32));
        DOUBLE: begin
          add_echo(counts, 25 + int'(draw % 30), center);
          add_echo(counts, 25 + int'((draw >> 12) % 30), (center + 3 + int'(mix(scene_seed, lane, group) % 26)) % BINS);
        end
        BRIGHT: add_echo(counts, 255, center);
        NOISE: for (int bin = 0; bin < BINS; bin++) counts[bin] = int'(mix(draw, bin, 6) % 11);
        STATIC: add_echo(counts, 40, center);
        SINGLE: counts[center] = 1;
        FADE: if (burst == 0) add_echo(counts, 255, center);
        FULL: for (int bin = center - 2; bin <= center + 2; bin++) counts[bin] = 255;
        default: ;
      endcase
      for (int bin = 0; bin < BINS; bin++)
        data[8 * bin +: 8] = 8'(counts[bin]);
      return data;
    endfunction

    function void fill_slot(input int unsigned tag, input int burst);
      for (int group = 0; group < GROUPS; group++)
        for (int lane = 0; lane < LANES; lane++)
          fresh[tag % SLOTS][group][256 * lane +: 256] = scene_lane(lane, group, burst);
    endfunction

    // shift tables
    function void queue_table(input int shifts [BLOCKS], input int frame, input bit reverse = 0,
                              input int first = 0, input int last = 7);
      for (int step = first; step <= last; step++)
        shift_queue.push_back(table_beat(shifts, reverse ? 7 - step : step, frame));
    endfunction

    function void move_targets(input int shifts [BLOCKS]);
      for (int block = 0; block < BLOCKS; block++)
        target[block] = shifts[block] == -32 ? 3 + int'(mix(scene_seed, block, target[block]) % 26) : target[block] + shifts[block];
    endfunction

    // Most blocks move by up to two bins. One in eight jumps anywhere in the window and one in sixteen is
    // cleared (-32), so that every lane's shifter sees every distance.
    function void random_shifts(output int shifts [BLOCKS], input int burst);
      for (int block = 0; block < BLOCKS; block++) begin
        int draw, jump;
        draw = int'(mix(scene_seed, burst, 100 + block) % 16);
        jump = 3 + int'(mix(scene_seed, burst, 200 + block) % 26) - target[block];
        if (draw == 0)
          shifts[block] = -32;
        else if (draw <= 2)
          shifts[block] = jump;
        else
          shifts[block] = draw % 5 - 2;
        if (draw > 2 && (target[block] + shifts[block] < 3 || target[block] + shifts[block] > 28))
          shifts[block] = -shifts[block];
      end
    endfunction

    task wait_shift_queue_empty();
      int guard;
      guard = 0;
      while (shift_queue.size() != 0 && guard < 4000) begin
        @(posedge clk);
        guard++;
      end
      if (shift_queue.size() != 0)
        fail($sformatf("%0d shift beats were never taken", shift_queue.size()));
      wait_clk(2);
    endtask

    // bursts
    function config_t settings(input bit clear, input int decay, input int occ_mass, input int window,
                               input int frame, input int conf_min = 7);
      config_t value;
      value.conf_min = 10'(conf_min);
      value.clear = clear;
      value.decay = 3'(decay);
      value.occ_mass = 10'(occ_mass);
      value.window = 16'(window);
      value.frame = 4'(frame);
      return value;
    endfunction

    int burst_number = 0;

    // Set the configuration registers, then START with ENABLE in one CTRL write
    task configure(input config_t value);
      bus_write(DECAY, 32'(value.decay));
      bus_write(OCC_MASS, 32'(value.occ_mass));
      bus_write(WINDOW, 32'(value.window));
      bus_write(CONF_MIN, 32'(value.conf_min));
    endtask

    function logic [31:0] ctrl_word(input config_t value, input bit start = 1, input bit enable = 1);
      return {24'h0, value.frame, 1'b0, enable, value.clear, start};
    endfunction

    function Burst new_burst(input config_t value, input int case_index = -1);
      Burst burst;
      burst = new;
      burst.settings = value;
      burst.number = burst_number++;
      burst.tag = requests_of_group0;
      burst.dither = burst_counter & 127;
      burst.case_index = case_index;
      burst.after_reset = reset_pending && rst_n === 1'b1;
      burst_counter = (burst_counter + 1) & 255;
      bursts.push_back(burst);
      starts_expected++;
      return burst;
    endfunction

    function void drop_burst(Burst burst);
      burst.aborted = 1;
      burst_counter = (burst_counter - 1) & 255;
      starts_expected--;
    endfunction

    task wait_activated(Burst burst);
      int guard;
      guard = 0;
      while (!burst.activated && !burst.aborted && guard < 600) begin
        @(posedge clk);
        guard++;
      end
      if (!burst.activated && !burst.aborted)
        fail($sformatf("burst %0d never returned its group 0", burst.number));
    endtask

    // START a burst on scene data; shift beats pause around the START so that none meets the group-0 switch
    task start_burst(output Burst burst, input config_t value, input int scene_burst = -1,
                     input bit write_config = 1, input bit wait_return = 1);
      shift_pause = 1;
      wait_clk(2);
      burst = new_burst(value);
      if (scene_burst >= 0)
        fill_slot(burst.tag, scene_burst);
      if (write_config)
        configure(value);
      bus_write(CTRL, ctrl_word(value));
      if (wait_return)
        resume_shifts(burst);
    endtask

    // A CLEAR burst without a table, because the first burst after a core reset takes no shifts
    task first_burst(input int frame);
      Burst burst;
      start_burst(burst, settings(1, 3, 64, 320, frame), 0);
      wait_done(burst);
      check_status();
    endtask

    task resume_shifts(Burst burst);
      wait_activated(burst);
      wait_clk(4);
      shift_pause = 0;
    endtask

    task wait_done(Burst burst);
      int guard;
      guard = 0;
      while (burst.checked < GROUPS && !burst.aborted && guard < 20000 && !finished) begin
        @(posedge clk);
        guard++;
      end
      if (burst.checked < GROUPS && !burst.aborted)
        fail($sformatf("burst %0d gave %0d of %0d records", burst.number, burst.checked, GROUPS));
    endtask

    // Wait until the burst has requested the group; the readout model updates the count on the same edge
    task wait_group(Burst burst, input int group);
      int guard;
      guard = 0;
      while (!(requests_of_group0 > burst.tag && last_request_group >= group) && guard < 4000) begin
        @(posedge clk);
        guard++;
      end
      if (guard == 4000)
        fail($sformatf("burst %0d never requested group %0d", burst.number, group));
    endtask

    // resets
    task power_on();
      bus_result_t results [$];
      wait_clk(12);
      drive_rst_n(1, 0.21);
      bus_run('{bus_reset(1)}, results);
      wait_clk(8);
      outputs_defined = 1;
      wait_idle_core();
      wait_idle();
    endtask

    task wait_idle_core();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 100);
      if (status[1] !== 1'b0)
        fail("STATUS.CORE_RESET stays set after rst_n");
    endtask

    task drive_rst_n(input bit level, input real delay_ns, input real hold_ns = 0);
      reset_level = level;
      reset_delay_ns = delay_ns;
      reset_hold_ns = hold_ns;
      reset_requests++;
      while (reset_served != reset_requests)
        @(posedge clk);
    endtask

    localparam int RESET_MIN_PERIODS = 8;
    localparam int RESET_LONG_PERIODS = 100;

    // the shortest legal core reset, rounded up to the picosecond
    function real minimum_reset_ns();
      return $ceil(RESET_MIN_PERIODS * clk_period * 1000.0) / 1000.0;
    endfunction

    task core_reset(input real length_ns);
      drive_rst_n(0, 0.13, length_ns);
      wait_clk(6);
    endtask

    // runs
    task run_workload();
      Burst burst [CASE_BURSTS];
      $readmemh("tests/cases/workload_config.hex", case_config);
      $readmemh("tests/cases/workload_shift.hex", case_shift);
      $readmemh("tests/cases/workload_fresh.hex", case_fresh);
      $readmemh("tests/cases/workload_records.hex", case_records);
      for (int index = 0; index < CASE_BURSTS; index++) begin
        config_t value;
        value = settings(case_config[index][36], int'(case_config[index][34:32]), int'(case_config[index][25:16]),
                         int'(case_config[index][15:0]), int'(case_config[index][43:40]),
                         int'(case_config[index][57:48]));
        // The first burst after the reset runs without shifts whatever is sent, so its table is left out.
        if (index != 0) begin
          for (int beat = 0; beat < 8; beat++)
            shift_queue.push_back(case_shift[8 * index + beat]);
          wait_idle();
        end
        burst[index] = new_burst(value, index);
        for (int group = 0; group < GROUPS; group++)
          fresh[burst[index].tag % SLOTS][group] = case_fresh[index * GROUPS + group];
        configure(value);
        bus_write(CTRL, ctrl_word(value));
        wait_activated(burst[index]);
      end
      wait_done(burst[CASE_BURSTS - 1]);
      check_status();
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE merge_cycles %0d", merge_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    task run_backpressure();
      int shifts [BLOCKS];
      Burst burst;
      make_scene(0);
      stall_at = '{0, 256, 510, 511};
      stall_length = '{7, 60, 5, 3};
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      random_shifts(shifts, 1);
      move_targets(shifts);
      queue_table(shifts, 2);
      wait_done(burst);
      check_status();

      ready_low_percent = 40;
      start_burst(burst, settings(0, 3, 64, 320, 2), 1);
      wait_done(burst);
      ready_low_percent = 0;
      check_status();

      random_shifts(shifts, 2);
      move_targets(shifts);
      queue_table(shifts, 3);
      wait_shift_queue_empty();
      stall_at = '{100};
      stall_length = '{300};
      start_burst(burst, settings(0, 2, 64, 320, 3), 2);
      wait_done(burst);
      check_status();
    endtask

    task run_core_reset();
      int shifts [BLOCKS];
      Burst burst;
      Burst late;
      logic [31:0] status;
      int polls;
      bus_result_t results [$];
      make_scene(0);

      // a burst cut at group 200 while the next frame's table is cut after three beats
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      wait_done(burst);
      random_shifts(shifts, 1);
      move_targets(shifts);
      queue_table(shifts, 2);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 320, 2), 1);
      random_shifts(shifts, 2);
      queue_table(shifts, 3, 0, 0, 2);
      wait_shift_queue_empty();
      wait_group(burst, 200);
      drive_rst_n(0, 0.13);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] !== 1'b1 && polls < 20);
      if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[15:8] !== 0)
        fail($sformatf("STATUS reads %h in core reset: CORE_RESET must be 1, BUSY and FRAME_COUNT 0", status));

      // configuration written during the reset reaches the core when it ends
      configure(settings(1, 2, 50, 400, 3));

      // the rest of the cut table is offered from the first cycle after the reset, and a START then is ignored
      queue_table(shifts, 3, 0, 3, 7);
      shift_pause = 0;
      drive_rst_n(1, 0.4);
      late = new_burst(settings(1, 2, 50, 400, 3));
      fill_slot(late.tag, 2);
      bus_run('{op(1, CTRL, ctrl_word(late.settings)), op(0, STATUS)}, results);
      if (results.size() != 2 || results[1].data[1:0] !== 2'b10)
        fail($sformatf("STATUS reads %h after a START right after the core reset: CORE_RESET 1 and BUSY 0 expected",
                       results.size() == 2 ? results[1].data : 32'hx));
      drop_burst(late);
      wait_clk(200);
      if (requests_of_group0 != late.tag)
        fail("a START written while the core was in reset started a burst");
      wait_idle_core();
      start_burst(late, settings(1, 2, 50, 400, 3), 2, 0);
      wait_done(late);
      if (!late.noshift)
        fail("a table cut by the core reset was used");
      check_status();

      // a whole table after the reset is used
      random_shifts(shifts, 3);
      shifts[0] = -32;
      move_targets(shifts);
      queue_table(shifts, 4);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 400, 4), 3);
      wait_done(burst);
      if (burst.noshift)
        fail("a table sent after the core reset was not used");
      check_status();

      // a minimum core reset with requests in flight
      random_shifts(shifts, 4);
      move_targets(shifts);
      queue_table(shifts, 5);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 400, 5), 4);
      wait_group(burst, 300);
      shift_pause = 1;
      core_reset(minimum_reset_ns());
      wait_clk(40);
      wait_idle_core();
      check_status();
      shift_pause = 0;
      start_burst(burst, settings(1, 3, 64, 400, 6), 5);
      wait_done(burst);
      check_status();

      // a START written just after rst_n falls is dropped with the reset, and no burst follows the release
      drive_rst_n(0, 0.13);
      bus_write(CTRL, ctrl_word(settings(1, 3, 64, 400, 7)));
      wait_clk(20);
      drive_rst_n(1, 0.3);
      wait_clk(300);
      wait_idle_core();
      wait_idle();
      start_burst(burst, settings(1, 3, 64, 400, 8), 6);
      wait_done(burst);
      check_status();
    endtask

    // hreadyout and hresp in the cycles from the edge H0 after which hresetn rose, one character a cycle
    function void expect_cycles(input string where, input string ready, input string response);
      string ready_seen, response_seen;
      ready_seen = "";
      response_seen = "";
      for (int index = 0; index < ready.len(); index++) begin
        ready_seen = {ready_seen, ready_history[(release_edge + index) % EDGE_HISTORY] ? "1" : "0"};
        response_seen = {response_seen, response_history[(release_edge + index) % EDGE_HISTORY] ? "1" : "0"};
      end
      if (ready_seen != ready || response_seen != response)
        fail($sformatf("%s: hreadyout reads %s and hresp %s in the cycles from H0, expected %s and %s", where,
                       ready_seen, response_seen, ready, response));
    endfunction

    // hresetn low for three cycles, then the transfers from the first cycle after its rise, or from the second
    // after an IDLE transfer. The results of the reset and of the IDLE are dropped.
    task after_release(input string where, input bit second, input bus_op_t ops [$], input string ready,
                       input string response, output bus_result_t results [$]);
      bus_op_t transfers [$];
      transfers = '{bus_reset(3)};
      if (second)
        transfers.push_back(idle());
      foreach (ops[index])
        transfers.push_back(ops[index]);
      bus_run(transfers, results);
      if (results.size() != transfers.size()) begin
        fail($sformatf("%s: %0d of %0d transfers completed", where, results.size(), transfers.size()));
        return;
      end
      repeat (transfers.size() - ops.size())
        void'(results.pop_front());
      expect_cycles(where, ready, response);
    endtask

    // hresetn alone at a group; the running burst keeps its snapshot and the registers return to defaults
    task bus_reset_at(Burst burst, input int group, input config_t value);
      bus_result_t results [$];
      wait_group(burst, group);

      // the first write waits one cycle, and the second has its address phase held until then
      after_release("writes from the first cycle after hresetn", 0, '{op(1, WINDOW, 32'h1111), op(1, WINDOW, 32'h2222),
                    op(0, DECAY), op(0, WINDOW), op(1, WINDOW, 32'h3333), op(0, WINDOW)}, "10111", "00000", results);
      foreach (results[index])
        if (results[index].error)
          fail($sformatf("transfer %0d after hresetn ended with ERROR", index));
      if (results.size() == 6 && (results[2].data !== 32'h3 || results[3].data !== 32'h2222 || results[5].data !== 32'h3333))
        fail($sformatf("after hresetn DECAY reads %h, WINDOW %h and then %h: expected 3, 2222 and 3333",
                       results[2].data, results[3].data, results[5].data));
      bus_expect(ID, ID_VALUE);
      bus_expect(CTRL, 32'h0);
      bus_expect(DECAY, 32'h3);
      bus_expect(OCC_MASS, 32'd64);
      bus_expect(CONF_MIN, 32'd7);
      configure(value);
    endtask

    task run_ahb_reset();
      int shifts [BLOCKS];
      Burst burst;
      config_t value;
      make_scene(0);
      start_burst(burst, settings(1, 5, 30, 16'h1234, 1), 0);
      wait_done(burst);
      check_status();
      for (int step = 0; step < 3; step++) begin
        int groups [3] = '{0, 200, 511};
        random_shifts(shifts, step + 1);
        move_targets(shifts);
        queue_table(shifts, step + 2);
        wait_shift_queue_empty();
        value = settings(0, 5, 30, 16'h1234, step + 2);
        start_burst(burst, value, step + 1, 1, 0);
        bus_reset_at(burst, groups[step], value);
        resume_shifts(burst);
        wait_done(burst);
        check_status();
      end
      random_shifts(shifts, 4);
      move_targets(shifts);
      queue_table(shifts, 5);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 5, 30, 16'h1234, 5), 4, 0);
      wait_done(burst);
      check_status();
      release_cases();
    endtask

    // Transfers whose address phase is in the first or the second hclk cycle after hresetn rises, with the core
    // idle. Each is served: the first-cycle one after one wait state, the second-cycle one with none. A START
    // there runs with the reset values and the write's own CLEAR and FRAME.
    task release_cases();
      string names [2] = '{"first", "second"};
      string ready [2] = '{"1011", "111"};
      string response [2] = '{"0000", "000"};
      bus_result_t results [$];
      Burst burst;
      $display("ahb_reset: transfers in the first and in the second cycle after hresetn rises");
      for (int second = 0; second < 2; second++) begin
        string where;
        where = $sformatf("ID read in the %s cycle after hresetn", names[second]);
        after_release(where, 1'(second), '{op(0, ID)}, ready[second], response[second], results);
        if (results.size() == 1 && (results[0].error || results[0].data !== ID_VALUE))
          fail($sformatf("%s: reads %h (error %b), expected %h", where, results[0].data, results[0].error, ID_VALUE));

        where = $sformatf("WINDOW write in the %s cycle after hresetn", names[second]);
        after_release(where, 1'(second), '{op(1, WINDOW, 32'h2222)}, ready[second], response[second], results);
        if (results.size() == 1 && results[0].error)
          fail($sformatf("%s: ended with ERROR", where));
        bus_expect(WINDOW, 32'h2222);
        bus_expect(DECAY, 32'h3);
        bus_expect(OCC_MASS, 32'd64);
        bus_expect(CONF_MIN, 32'd7);
        bus_expect(CTRL, 32'h0);

        // CLEAR in the first cycle, so that the second-cycle burst merges with DECAY, OCC_MASS and CONF_MIN
        where = $sformatf("START in the %s cycle after hresetn", names[second]);
        burst = new_burst(settings(second == 0, 3, 64, 0, 6 + second));
        fill_slot(burst.tag, 5 + second);
        after_release(where, 1'(second), '{op(1, CTRL, ctrl_word(burst.settings)), op(0, STATUS), op(0, CTRL)},
                      ready[second], response[second], results);
        if (results.size() == 3 && (results[0].error || results[1].data[1:0] !== 2'b01
                                    || results[2].data !== (ctrl_word(burst.settings) & ~32'h1)))
          fail($sformatf("%s: STATUS reads %h and CTRL %h, expected BUSY 1 and CTRL %h", where, results[1].data,
                         results[2].data, ctrl_word(burst.settings) & ~32'h1));
        wait_done(burst);
        check_status();
      end

      // ERROR after the wait state, and BUSERR set
      after_release("ID write in the first cycle after hresetn", 0, '{op(1, ID, 32'h5), op(0, STATUS)}, "10011",
                    "00110", results);
      if (results.size() == 2 && (!results[0].error || !results[0].two_cycle || results[1].data[4] !== 1'b1))
        fail($sformatf("ID write in the first cycle after hresetn: error %b, two cycles %b, then STATUS %h; expected a two-cycle ERROR and BUSERR 1",
                       results[0].error, results[0].two_cycle, results[1].data));
      bus_write(STATUS, 32'h10);
      bus_expect(STATUS, 32'h0, 32'h10);
    endtask

    task run_shift_table();
      int shifts [BLOCKS];
      int junk [BLOCKS];
      Burst burst;
      make_scene(0);
      for (int block = 0; block < BLOCKS; block++)
        junk[block] = 31 - block;
      first_burst(0);

      // beats in reverse order, extreme shifts
      for (int block = 0; block < BLOCKS; block++)
        shifts[block] = block == 3 ? -32 : block == 4 ? 31 : block == 5 ? -31 : 0;
      queue_table(shifts, 1, 1);
      wait_shift_queue_empty();
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      if (burst.noshift)
        fail("table 1 was not used");
      wait_done(burst);
      check_status();

      // a partial table for another frame, then table 2 with a repeated beat
      random_shifts(shifts, 2);
      shifts[3] = -32;
      shifts[4] = 31;
      shifts[5] = -31;
      move_targets(shifts);
      queue_table(junk, 9, 0, 0, 2);
      queue_table(shifts, 2, 0, 0, 4);
      queue_table(shifts, 2, 0, 4, 7);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 320, 2), 1);
      if (burst.noshift)
        fail("table 2 was not used");
      wait_done(burst);
      check_status();

      // table 3 completes after group 0 of frame 3; table 5 waits behind it, frame 4 runs without shifts
      random_shifts(shifts, 3);
      start_burst(burst, settings(0, 3, 64, 320, 3), 2);
      queue_table(shifts, 3);
      wait_group(burst, 100);
      if (!burst.noshift)
        fail("a late table was used");
      wait_done(burst);
      check_status();
      for (int block = 0; block < BLOCKS; block++)
        shifts[block] = 0;
      for (int block = 0; block < BLOCKS; block++)
        shifts[block] = block % 2 ? 1 : -1;
      queue_table(shifts, 5);
      start_burst(burst, settings(0, 3, 64, 320, 4), 3);
      if (!burst.noshift)
        fail("frame 4 used a table");
      wait_done(burst);
      check_status();
      wait_shift_queue_empty();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 5), 4);
      if (burst.noshift)
        fail("table 5, which waited for its frame, was not used");
      wait_done(burst);
      check_status();

      // table for a skipped frame, and one eight frames ahead
      queue_table(junk, 6);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 320, 7), 5);
      if (!burst.noshift)
        fail("a table for a skipped frame was used");
      wait_done(burst);
      check_status();
      queue_table(junk, 0);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 320, 8), 6);
      if (!burst.noshift)
        fail("a table eight frames ahead was used");
      wait_done(burst);
      check_status();

      // The last beat of table 9 is taken at the edge where group 0 of frame 9 reaches T1: too late for
      // frame 9, and dropped when that group 0's switch reaches the shift port.
      random_shifts(shifts, 9);
      queue_table(shifts, 9, 0, 0, 6);
      wait_shift_queue_empty();
      edge_beat = table_beat(shifts, 7, 9);
      edge_beat_tag = requests_of_group0;
      edge_beat_armed = 1;
      start_burst(burst, settings(0, 3, 64, 320, 9), 7);
      if (!burst.noshift)
        fail("a table completed at the group-0 edge was used");
      if (edge_beat_cycle != first_launch_edge[burst.tag % SLOTS] + 1)
        fail($sformatf("the last beat was taken at cycle %0d, not at the group-0 edge %0d", edge_beat_cycle,
                       first_launch_edge[burst.tag % SLOTS] + 1));
      wait_done(burst);
      check_status();
      start_burst(burst, settings(0, 3, 64, 320, 10), 8);
      if (!burst.noshift)
        fail("a table for an earlier frame was used");
      wait_done(burst);
      check_status();

      // back-to-back bursts through the frame wrap, each table sent during the burst before
      for (int step = 0; step < 3; step++) begin
        int frame;
        frame = (14 + step) % 16;
        random_shifts(shifts, 10 + step);
        move_targets(shifts);
        queue_table(shifts, frame);
        if (step == 0)
          wait_shift_queue_empty();
        else
          wait_idle();
        start_burst(burst, settings(0, 3, 64, 320, frame), 9 + step, step == 0);
        if (burst.noshift)
          fail($sformatf("table %0d was not used", frame));
      end
      wait_done(burst);
      check_status();
    endtask

    task run_clear_window();
      int shifts [BLOCKS];
      Burst burst;
      int windows [6] = '{320, 320, 1000, 1000, 16'hFFF0, 5};
      bit clears [6] = '{1, 0, 0, 0, 1, 0};
      make_scene(0);
      for (int step = 0; step < 6; step++) begin
        random_shifts(shifts, step);
        move_targets(shifts);
        if (step != 0) begin
          queue_table(shifts, step + 1);
          wait_shift_queue_empty();
        end
        start_burst(burst, settings(clears[step], 3, 64, windows[step], step + 1), step);
        wait_done(burst);
        if ((clears[step] || windows[step] != windows[step > 0 ? step - 1 : 0] || step == 0) && burst.resets != GROUPS * LANES)
          fail($sformatf("burst %0d: %0d pixels took the reset path, expected all", burst.number, burst.resets));
        check_status();
      end
    endtask

    task run_cadence();
      int shifts [BLOCKS];
      Burst burst;
      int stall_groups [4] = '{-1, 101, 200, 300};
      int stalls [4] = '{0, 1, 2, 3};
      make_scene(0);
      for (int step = 0; step < 4; step++) begin
        random_shifts(shifts, step);
        move_targets(shifts);
        if (step != 0) begin
          queue_table(shifts, step + 1);
          wait_shift_queue_empty();
        end
        stall_group = stall_groups[step];
        stall_cycles = stalls[step];
        start_burst(burst, settings(step == 0, 3, 64, 320, step + 1), step);
        wait_done(burst);
        stall_group = -1;
        stall_cycles = 0;
        if (step != 2 && step != 0 && !expect_cadence)
          fail("the stall made no collision in the bench's view");
        check_status();
      end
    endtask

    task run_ahb();
      Burst burst;
      bus_result_t results [$];
      logic [31:0] data;
      make_scene(0);

      // reset values
      bus_expect(ID, ID_VALUE);
      bus_expect(CTRL, 32'h0);
      bus_expect(DECAY, 32'h3);
      bus_expect(OCC_MASS, 32'd64);
      bus_expect(WINDOW, 32'h0);
      bus_expect(STATUS, 32'h0);
      bus_expect(CONF_MIN, 32'd7);

      // reserved bits read 0
      bus_write(DECAY, 32'hFFFF_FFFF);
      bus_expect(DECAY, 32'h7);
      bus_write(OCC_MASS, 32'hFFFF_FFFF);
      bus_expect(OCC_MASS, 32'h3FF);
      bus_write(WINDOW, 32'hFFFF_FFFF);
      bus_expect(WINDOW, 32'hFFFF);
      bus_write(CONF_MIN, 32'hFFFF_FFFF);
      bus_expect(CONF_MIN, 32'h3FF);
      bus_write(CONF_MIN, 32'hFFFF_FC00);
      bus_expect(CONF_MIN, 32'h0);
      bus_write(CTRL, 32'hFFFF_FFF6);
      bus_expect(CTRL, 32'hF6);
      bus_write(CTRL, 32'h0);
      bus_write(STATUS, 32'hFFFF_FFFF);
      bus_expect(STATUS, 32'h0);
      bus_run('{op(1, DECAY, 32'h5), op(1, OCC_MASS, 32'h155), op(0, DECAY), op(0, OCC_MASS), op(1, WINDOW, 32'hA5A5),
                op(0, WINDOW)}, results);
      if (results.size() != 6 || results[2].data !== 32'h5 || results[3].data !== 32'h155 || results[5].data !== 32'hA5A5)
        fail("back-to-back register accesses read wrong values");

      // CONF_MIN, once an unmapped offset, answers OKAY and keeps each of its ten bits
      bus_run('{op(1, CONF_MIN, 32'h2AA), op(0, CONF_MIN), op(1, CONF_MIN, 32'hFFFF_F955), op(0, CONF_MIN),
                op(0, DECAY), op(1, CONF_MIN, 32'h7), op(0, CONF_MIN)}, results);
      if (results.size() != 7)
        fail($sformatf("%0d of 7 transfers to CONF_MIN completed", results.size()));
      else begin
        foreach (results[index])
          if (results[index].error)
            fail($sformatf("transfer %0d of the CONF_MIN accesses ended with ERROR", index));
        if (results[1].data !== 32'h2AA || results[3].data !== 32'h155 || results[4].data !== 32'h5
            || results[6].data !== 32'h7)
          fail($sformatf("CONF_MIN reads %h, %h and %h, and DECAY %h: expected 2AA, 155, 7 and 5", results[1].data,
                         results[3].data, results[6].data, results[4].data));
      end
      bus_expect(STATUS, 32'h0);

      // ERROR responses, each leaving the registers unchanged
      bus_expect_error(0, UNMAPPED, 2);
      bus_expect_error(1, UNMAPPED, 2);
      bus_expect_error(1, 12'h100, 2);
      bus_expect_error(0, 12'hFFC, 2);
      bus_expect_error(1, DECAY, 0);
      bus_expect_error(0, DECAY, 1);
      bus_expect_error(1, OCC_MASS, 3);
      bus_expect_error(1, 12'h009, 2);
      bus_expect_error(0, 12'h006, 2);
      bus_expect_error(1, ID, 2);
      bus_expect(DECAY, 32'h5);
      bus_expect(OCC_MASS, 32'h155);
      bus_expect(ID, ID_VALUE);
      bus_expect(CONF_MIN, 32'h7);
      bus_expect(STATUS, 32'h10);
      bus_write(STATUS, 32'h10);
      bus_expect(STATUS, 32'h0);

      // errors among back-to-back transfers: the next address phase waits through the first ERROR cycle
      bus_run('{op(0, UNMAPPED), op(1, DECAY, 32'h6), op(1, ID, 32'h0), op(0, DECAY), op(1, STATUS, 32'h10), op(0, STATUS),
                op(1, DECAY, 32'h5)}, results);
      if (results.size() != 7 || !results[0].two_cycle || !results[0].error || results[1].error || !results[2].two_cycle
          || !results[2].error || results[3].error || results[3].data !== 32'h6 || results[4].error || results[5].data !== 32'h0)
        fail("wrong responses to errors among back-to-back transfers");

      // A CTRL write held while hready is low must not be taken before hready rises, when hwdata still carries
      // START and ENABLE of the write before it (to ID with an ERROR, or to another slave with wait states).
      fill_slot(requests_of_group0, 0);
      bus_run('{op(1, ID, 32'h5), op(1, CTRL, 32'h0), other_write(32'h5, 3), op(1, CTRL, 32'h0), op(0, CTRL)}, results);
      if (results.size() != 5 || results[1].error || results[3].error || results[4].data !== 32'h0)
        fail("a CTRL write behind a stalled transfer went wrong");
      wait_clk(150);
      bus_expect(STATUS, 32'h10, 32'h11);
      bus_write(STATUS, 32'h10);

      // Reads, writes and an ERROR held behind one to four wait states of another slave. The slave samples
      // each of them only at the edge where hready is high. Until then the other slave's hwdata (clear bits,
      // START and ENABLE) must not reach a register, and the held write to ID must not be answered.
      fill_slot(requests_of_group0, 0);
      bus_expect_error(0, UNMAPPED, 2);
      for (int waits = 1; waits <= 4; waits++) begin
        bus_run('{other_write(32'h1C, waits), op(1, STATUS, 32'h0), other_write(32'h0, waits), op(0, STATUS),
                  other_write(32'h2, waits), op(1, DECAY, 32'(waits)), other_write(32'h7, waits), op(0, DECAY),
                  other_write(32'h5, waits), op(1, CTRL, 32'h0), other_write(32'h35, waits), op(0, CTRL),
                  other_write(32'h0, waits), op(1, ID, 32'h0), other_write(32'h0, waits), op(0, STATUS)}, results);
        if (results.size() != 16) begin
          fail($sformatf("%0d of 16 transfers around %0d wait states of another slave completed", results.size(),
                         waits));
          continue;
        end
        for (int index = 1; index < 16; index += 2)
          if (results[index].error !== (index == 13) || (index == 13 && !results[index].two_cycle))
            fail($sformatf("transfer %0d behind %0d wait states of another slave: error %b, two cycles %b", index,
                           waits, results[index].error, results[index].two_cycle));
        if (results[3].data !== 32'h10)
          fail($sformatf("STATUS reads %h after a write held behind %0d wait states, expected 10 (BUSERR kept)",
                         results[3].data, waits));
        if (results[7].data !== 32'(waits))
          fail($sformatf("DECAY reads %h after a write of %0d held behind %0d wait states", results[7].data, waits,
                         waits));
        if (results[11].data !== 32'h0)
          fail($sformatf("CTRL reads %h after a write of 0 held behind %0d wait states", results[11].data, waits));
        if (results[15].data !== 32'h10)
          fail($sformatf("STATUS reads %h after an ERROR held behind %0d wait states, expected 10",
                         results[15].data, waits));
      end
      wait_clk(150);
      bus_expect(STATUS, 32'h10, 32'h11);
      bus_write(STATUS, 32'h10);
      bus_write(DECAY, 32'h5);

      // START without ENABLE is ignored
      fill_slot(requests_of_group0, 0);
      bus_write(CTRL, 32'h13);
      bus_write(CTRL, 32'h11);
      wait_clk(150);
      bus_expect(STATUS, 32'h0, 32'h1);
      bus_write(CTRL, 32'h0);

      // BUSY reads 1 in the transfer after START, and a second START is ignored
      shift_pause = 1;
      burst = new_burst(settings(1, 3, 64, 320, 1));
      fill_slot(burst.tag, 0);
      configure(burst.settings);
      bus_run('{op(1, CTRL, ctrl_word(burst.settings)), op(0, STATUS)}, results);
      if (results.size() != 2 || results[1].data[0] !== 1'b1)
        fail("STATUS.BUSY does not read 1 in the transfer right after START");
      bus_write(DECAY, 32'h1);
      bus_write(CTRL, 32'h27);
      bus_expect(CTRL, 32'h26);
      wait_activated(burst);
      bus_write(CTRL, 32'h25);
      wait_done(burst);
      check_status();
      bus_write(DECAY, 32'h3);

      // NOSHIFT and its clearing
      start_burst(burst, settings(0, 3, 64, 320, 2), 1);
      wait_done(burst);
      if (!burst.noshift)
        fail("a burst without a table used one");
      check_status();
    endtask

    task run_decay();
      int shifts [BLOCKS];
      Burst burst;
      int decays [19];
      scene_seed = 5;
      make_scene(1);
      for (int block = 0; block < BLOCKS; block++) begin
        int way;
        way = block % 3;
        target[block] = way == 0 ? 8 + block % 16 : way == 1 ? 5 + block % 4 : 24 + block % 4;
      end
      for (int step = 0; step < 19; step++)
        decays[step] = step == 0 ? 3 : step <= 10 ? 1 : step <= 16 ? 2 : step == 17 ? 0 : 7;
      first_burst(15);

      for (int step = 0; step < 19; step++) begin
        for (int block = 0; block < BLOCKS; block++)
          shifts[block] = step == 0 ? 0 : block % 3 == 0 ? 0 : block % 3 == 1 ? 1 : -1;
        move_targets(shifts);
        queue_table(shifts, step & 15);
        wait_shift_queue_empty();
        start_burst(burst, settings(step == 0, decays[step], 64, 320, step & 15), step);
        if (burst.noshift)
          fail($sformatf("step %0d ran without its table", step));
        wait_done(burst);
        check_decay_records(step, burst);
      end
      check_status();
    endtask

    // Properties of the decay scene on top of the exact comparison
    function void check_decay_records(input int step, input Burst burst);
      int weak_low, weak_high;
      weak_low = 1 << 30;
      weak_high = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < GROUPS; group++) begin
          logic [383:0] word;
          int peak_count, confidence;
          word = history[lane][group];
          peak_count = int'(word[351:342]);
          confidence = int'(word[359:352]);
          if (kind[lane][group] == STATIC && confidence != step)
            fail($sformatf("step %0d: a static target has confidence %0d", step, confidence));
          if (kind[lane][group] == FADE && step == 10 && peak_count != 0)
            fail($sformatf("an unfed history still holds %0d counts after ten bursts at k = 1", peak_count));
          if (kind[lane][group] == FULL && step >= 17 && peak_count != MAX_BIN)
            fail($sformatf("a full bin holds %0d at k = %0d", peak_count, burst.settings.decay));
          if (kind[lane][group] == SINGLE) begin
            weak_low = peak_count < weak_low ? peak_count : weak_low;
            weak_high = peak_count > weak_high ? peak_count : weak_high;
          end
        end
      if (step == 16 && (weak_low < 3 || weak_high > 5))
        fail($sformatf("one count a burst at k = 2 settles at %0d..%0d, not near 4", weak_low, weak_high));
      if (step == 10 && (weak_low < 1 || weak_high > 3))
        fail($sformatf("one count a burst at k = 1 settles at %0d..%0d, not near 2", weak_low, weak_high));
    endfunction

    // Confidence scene. Block rows 0 to 3 stand still and rows 4 to 7 move one bin a burst up to the
    // probe. Each pixel is empty, tracks one count a burst at its predicted bin, holds one count until
    // decay removes it at the drop, keeps a stray count from the CLEAR burst, or tracks a peak whose count
    // passes every power of two up to 512. Decay is off until the drop. CONF_MIN is 1, so that one count in
    // the window keeps a track. A still falling pixel and a stray count get no fresh count after the CLEAR
    // burst, so their confidence stays 0, and the rising peak loses its track from burst 11 to the probe,
    // where it gets no photons. At the probe the empty, falling and stray pixels get one count at their
    // predicted bin, so their records show the stored confidence plus one. After the probe every block
    // stands still, the rising peak starts again from 1, and the steady track goes on past 128.
    localparam int TRACK = 11;
    localparam int FALL = 12;
    localparam int STRAY = 13;
    localparam int RISING = 14;
    localparam int CONFIDENCE_DROP = 21;
    localparam int CONFIDENCE_PROBE = 23;
    localparam int CONFIDENCE_LAST = 130;

    function int confidence_kind(input int lane, input int group);
      int kinds [5] = '{EMPTY, TRACK, FALL, STRAY, RISING};
      return kinds[(lane + group) % 5];
    endfunction

    function int confidence_shift(input int group, input int step);
      return group >= GROUPS / 2 && step <= CONFIDENCE_PROBE ? 1 : 0;
    endfunction

    // bins moved by the block shifts up to the step
    function int confidence_moved(input int group, input int step);
      return group >= GROUPS / 2 ? (step < CONFIDENCE_PROBE ? step : CONFIDENCE_PROBE) : 0;
    endfunction

    // One bin of fresh counts, or none (bin -1). The FALL pixels hold their count at bin 1 when still, and
    // at bin 0 when moving, where the count is renewed every burst. Both peak at bin 0 with count 0 after
    // the drop, within one bin of the prediction. The RISING pixels add up to 1, 2, 4 ... 256, 511 and 512.
    function void confidence_fresh(input int kind, input int group, input int step, output int bin, output int count);
      int moving;
      moving = group >= GROUPS / 2;
      bin = -1;
      count = 1;
      case (kind)
        TRACK: bin = 3 + confidence_moved(group, step);
        FALL: if (step < CONFIDENCE_DROP && (moving || step == 0)) bin = 1 - moving;
        STRAY: if (step == 0) bin = 9;
        RISING: if (step <= 10 || step > CONFIDENCE_PROBE) begin
          bin = 5 + confidence_moved(group, step);
          count = step == 0 || step >= 10 ? 1 : step == 9 ? 255 : 1 << (step - 1);
        end
        default: ;
      endcase
      if (step == CONFIDENCE_PROBE && kind != TRACK && kind != RISING) begin
        bin = moving;
        count = 1;
      end
    endfunction

    function void fill_confidence(input int unsigned tag, input int step);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < GROUPS; group++) begin
          int bin, count;
          confidence_fresh(confidence_kind(lane, group), group, step, bin, count);
          fresh[tag % SLOTS][group][256 * lane +: 256] = '0;
          if (bin >= 0)
            fresh[tag % SLOTS][group][256 * lane + 8 * bin +: 8] = 8'(count);
        end
    endfunction

    // expected record of each kind, worked out by hand, with the TRACK and RISING peak counts in peaks
    function logic [31:0] confidence_record(input int kind, input int group, input int step, input int peaks [2]);
      int moving, bin, count, confidence;
      moving = group >= GROUPS / 2;
      bin = 0;
      count = 0;
      confidence = 0;
      if (kind == TRACK || kind == RISING) begin
        bin = (kind == TRACK ? 3 : 5) + confidence_moved(group, step);
        count = peaks[kind == RISING];
        confidence = kind == TRACK || step <= 10 ? step : step > CONFIDENCE_PROBE ? step - CONFIDENCE_PROBE : 0;
      end else if (step == CONFIDENCE_PROBE) begin
        bin = moving;
        count = 1;
        confidence = 1;
      end else if (step < CONFIDENCE_DROP && kind == FALL) begin
        bin = 1 - moving;
        count = 1;
        confidence = moving ? step : 0;
      end else if (step < CONFIDENCE_DROP && kind == STRAY) begin
        bin = 9 + confidence_moved(group, step);
        count = 1;
      end
      return {16'(320 + bin), 10'(count), confidence > 15 ? 4'd15 : 4'(confidence), step == 0, 1'b0};
    endfunction

    task run_confidence();
      int shifts [BLOCKS];
      Burst burst;
      int peaks [2];
      for (int step = 0; step <= CONFIDENCE_LAST; step++) begin
        config_t value;
        value = settings(step == 0, step >= CONFIDENCE_DROP ? 1 : 0, 64, 320, step & 15, 1);
        if (step != 0) begin
          for (int block = 0; block < BLOCKS; block++)
            shifts[block] = confidence_shift(64 * (block / 8), step);
          queue_table(shifts, step & 15);
          wait_shift_queue_empty();
        end
        shift_pause = 1;
        wait_clk(2);
        burst = new_burst(value);
        fill_confidence(burst.tag, step);
        configure(value);
        bus_write(CTRL, ctrl_word(value));
        resume_shifts(burst);
        if (step == CONFIDENCE_DROP && burst.dither % 2 != 1)
          fail($sformatf("the drop burst has dither %0d; it needs an odd one to clear a count of 1", burst.dither));
        wait_done(burst);
        if (step != 0 && burst.noshift)
          fail($sformatf("confidence step %0d ran without its table", step));

        // the tracked peaks: no decay up to the drop, then k = 1 at the burst's dither
        for (int index = 0; index < 2; index++) begin
          int bin, count;
          confidence_fresh(index == 0 ? TRACK : RISING, 0, step, bin, count);
          if (bin < 0)
            count = 0;
          if (step == 0)
            peaks[index] = count;
          else if (value.decay == 0)
            peaks[index] += count;
          else
            peaks[index] = peaks[index] - ((peaks[index] + (burst.dither & 1)) >> 1) + count;
        end

        // After the probe only the tracking kinds have a hand-worked record. The scoreboard checks them all.
        for (int group = 0; group < GROUPS; group++)
          for (int lane = 0; lane < LANES; lane++) begin
            logic [31:0] expected;
            int kind;
            kind = confidence_kind(lane, group);
            if (step > CONFIDENCE_PROBE && kind != TRACK && kind != RISING)
              continue;
            expected = confidence_record(kind, group, step, peaks);
            if (depth_words[group][32 * lane +: 32] !== expected)
              fail($sformatf("confidence step %0d group %0d lane %0d: expected %s, got %s", step, group, lane,
                             fields(expected), fields(depth_words[group][32 * lane +: 32])));
          end
        if (step == 0)
          check_status();
      end
      check_status();
    endtask

    // Window scene. Nine bursts after a core reset, with decay, CONF_MIN and shifts set per burst so that each
    // pixel kind plays one case of the confidence window. Kinds marked noisy carry the workload's background of
    // 0 to 2 counts a bin, the full kinds 2 counts in every bin, and the rest none. Block 9 is shifted by +31
    // and block 18 by -31 in burst 1 only, and block 27 by +1 in every burst from burst 1. Every even group of
    // the other blocks belongs to the sweep, in which each lane has every predicted bin with six windows that
    // sum to exactly CONF_MIN or one below it in the last burst.
    localparam int WINDOW_BURSTS = 9;
    localparam int LATE_BLOCK = 9;
    localparam int EARLY_BLOCK = 18;
    localparam int MOVING_BLOCK = 27;
    localparam int MINIMUM_WRITE_GROUP = 200;

    localparam int QUIET = 20;
    localparam int STRAY_COUNT = 21;
    localparam int LEAVING_STILL = 22;
    localparam int LEAVING_DECAY = 23;
    localparam int MISSED_CLEAN = 24;
    localparam int MISSED_NOISY = 25;
    localparam int PHOTON = 26;
    localparam int PHOTON_FULL = 27;
    localparam int FLAT = 28;
    localparam int FLAT_PEAK = 29;
    localparam int BACKGROUND = 30;
    localparam int DRIFT = 31;
    localparam int DRIFT_NOISY = 32;
    localparam int STEADY = 33;
    localparam int WINDOW_FULL = 34;
    localparam int WINDOW_AT = 35;
    localparam int WINDOW_BELOW = 36;
    localparam int LATE_EDGE = 37;
    localparam int LATE_NEIGHBOUR = 38;
    localparam int LATE_WRAP = 39;
    localparam int PAST_END = 40;
    localparam int EARLY_EDGE = 41;
    localparam int EARLY_NEIGHBOUR = 42;
    localparam int EARLY_WRAP = 43;
    localparam int BEFORE_START = 44;
    localparam int MOVING_PHOTON = 45;

    function bit special_block(input int block);
      return block == LATE_BLOCK || block == EARLY_BLOCK || block == MOVING_BLOCK;
    endfunction

    // Place of a pixel in its lane's sweep, -1 outside it: the predicted bin is the place modulo 32, and the
    // place divided by 32 picks one of six windows
    function int window_sweep(input int lane, input int group);
      int place;
      if (group % 2 != 0 || special_block(8 * (group >> 6) + lane))
        return -1;
      place = group >> 1;
      for (int row = 0; row < (group >> 6); row++)
        if (special_block(8 * row + lane))
          place -= 32;
      return place % 192;
    endfunction

    function int window_kind(input int lane, input int group);
      int kinds [15] = '{QUIET, STRAY_COUNT, LEAVING_STILL, LEAVING_DECAY, MISSED_CLEAN, MISSED_NOISY, PHOTON,
                         PHOTON_FULL, FLAT, FLAT_PEAK, BACKGROUND, DRIFT, DRIFT_NOISY, STEADY, WINDOW_FULL};
      int late [4] = '{LATE_EDGE, LATE_NEIGHBOUR, LATE_WRAP, PAST_END};
      int early [4] = '{EARLY_EDGE, EARLY_NEIGHBOUR, EARLY_WRAP, BEFORE_START};
      int block, place;
      block = 8 * (group >> 6) + lane;
      place = window_sweep(lane, group);
      if (block == LATE_BLOCK)
        return late[group % 4];
      if (block == EARLY_BLOCK)
        return early[group % 4];
      if (block == MOVING_BLOCK)
        return group % 2 ? MOVING_PHOTON : QUIET;
      if (place >= 0)
        return place < 96 ? WINDOW_AT : WINDOW_BELOW;
      return kinds[((group >> 1) + 3 * lane) % 15];
    endfunction

    // Last-burst counts of a sweep pixel at f[t-1], f[t] and f[t+1]. Each window puts 255, 254 or 0 in every
    // position, so that a bit of any window bin that is lost or gained moves the sum across CONF_MIN. At bins 0
    // and 31 the two bins inside the zone carry the sum.
    function void sweep_window(input int place, output int window [3]);
      int windows [6][3] = '{'{255, 255, 0}, '{255, 0, 255}, '{0, 255, 255},
                             '{255, 254, 0}, '{254, 0, 255}, '{0, 255, 254}};
      int target, shape;
      target = place % 32;
      shape = place / 32;
      window = windows[shape];
      if (target == 0)
        window = shape < 3 ? '{0, 255, 255} : shape % 2 ? '{0, 254, 255} : '{0, 255, 254};
      else if (target == 31)
        window = shape < 3 ? '{255, 255, 0} : shape % 2 ? '{254, 255, 0} : '{255, 254, 0};
    endfunction

    function string window_kind_name(input int kind);
      string names [26] = '{"quiet", "stray count", "target leaving at k = 0", "target leaving at k = 3",
                            "target missed once", "target missed once, with background", "one photon",
                            "one photon over full background", "full background", "full background over a peak",
                            "background", "drift", "drift with background", "steady target", "window of 765",
                            "sweep at CONF_MIN", "sweep one below CONF_MIN", "t = 31 from +31",
                            "t = 31 from +31, photon at 30",
                            "t = 31 from +31, count at 0", "t = 32", "t = 0 from -31", "t = 0 from -31, photon at 1",
                            "t = 0 from -31, count at 31", "t = -30", "moving photon"};
      return names[kind - QUIET];
    endfunction

    // Fresh counts. A target is the echo 10, 20, 10 at bins 11 to 13. The drift holds 8 counts at bin 14 from
    // the CLEAR burst and then gets one photon a burst at bin 15.
    function void window_fresh(input int kind, input int lane, input int group, input int burst,
                               output int counts [BINS]);
      int draw;
      bit noisy, full, target;
      draw = int'(mix(scene_seed * 31 + burst, lane * GROUPS + group, 8));
      noisy = kind inside {LEAVING_STILL, LEAVING_DECAY, MISSED_NOISY, BACKGROUND, DRIFT_NOISY, STEADY};
      full = kind inside {PHOTON_FULL, FLAT, FLAT_PEAK};
      for (int bin = 0; bin < BINS; bin++)
        counts[bin] = noisy ? int'(mix(draw, bin, 9) % 3) : full ? 2 : 0;
      target = kind == LEAVING_STILL && burst < 6 || kind == LEAVING_DECAY && burst < 5
               || kind == MISSED_CLEAN && burst != 2 || kind == MISSED_NOISY && burst != 5 || kind == STEADY;
      if (target) begin
        counts[11] += 10;
        counts[12] += 20;
        counts[13] += 10;
      end
      case (kind)
        STRAY_COUNT: if (burst == 0) counts[9] = 1;
        PHOTON, PHOTON_FULL: counts[20] += 1;
        FLAT_PEAK: if (burst == 0) counts[16] += 10;
        DRIFT, DRIFT_NOISY: if (burst == 0) counts[14] += 8; else counts[15] += 1;
        WINDOW_FULL:
          if (burst == 0) begin
            counts[16] = 255;
          end else if (burst == 7) begin
            counts[15] = 255;
            counts[16] = 255;
            counts[17] = 255;
          end else if (burst == 8) begin
            counts[15] = 254;
            counts[16] = 255;
            counts[17] = 254;
          end
        WINDOW_AT, WINDOW_BELOW: begin
          int place, window [3];
          place = window_sweep(lane, group);
          sweep_window(place, window);
          if (burst == 0)
            counts[place % 32] = 255;
          else if (burst == 8)
            for (int offset = -1; offset <= 1; offset++)
              if (place % 32 + offset >= 0 && place % 32 + offset < BINS)
                counts[place % 32 + offset] = window[offset + 1];
        end
        LATE_EDGE, LATE_NEIGHBOUR, LATE_WRAP:
          if (burst == 0)
            counts[0] = 30;
          else if (burst == 1)
            counts[kind == LATE_EDGE ? 31 : kind == LATE_NEIGHBOUR ? 30 : 0] = kind == LATE_WRAP ? 20 : 1;
        EARLY_EDGE, EARLY_NEIGHBOUR, EARLY_WRAP:
          if (burst == 0)
            counts[31] = 30;
          else if (burst == 1)
            counts[kind == EARLY_EDGE ? 0 : kind == EARLY_NEIGHBOUR ? 1 : 31] = kind == EARLY_WRAP ? 20 : 1;
        PAST_END:
          if (burst == 0) begin
            counts[1] = 30;
          end else if (burst == 1) begin
            counts[0] = 20;
            counts[1] = 10;
          end
        BEFORE_START:
          if (burst == 0) begin
            counts[1] = 30;
          end else if (burst == 1) begin
            counts[1] = 10;
            counts[2] = 20;
            counts[3] = 10;
          end
        MOVING_PHOTON: counts[5 + burst] = 1;
        default: ;
      endcase
    endfunction

    function void fill_window(input int unsigned tag, input int burst);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < GROUPS; group++) begin
          int counts [BINS];
          window_fresh(window_kind(lane, group), lane, group, burst, counts);
          for (int bin = 0; bin < BINS; bin++)
            fresh[tag % SLOTS][group][256 * lane + 8 * bin +: 8] = 8'(counts[bin]);
        end
    endfunction

    // Confidence of each kind by burst, worked out by hand from the burst plan below, -1 where the background
    // decides
    function int window_confidence(input int kind, input int burst);
      int expected [WINDOW_BURSTS];
      case (kind)
        LEAVING_STILL: expected = '{0, 1, 2, 3, 4, 5, 0, 0, 0};
        LEAVING_DECAY, PHOTON, FLAT, FLAT_PEAK, DRIFT, MOVING_PHOTON: expected = '{0, 1, 2, 3, 4, 0, 0, 0, 0};
        MISSED_CLEAN: expected = '{0, 1, 0, 1, 2, 3, 4, 0, 0};
        MISSED_NOISY: expected = '{0, 1, 2, 3, 4, 0, 1, 0, 0};
        PHOTON_FULL, STEADY: expected = '{0, 1, 2, 3, 4, 5, 6, 0, 0};
        LATE_EDGE, LATE_NEIGHBOUR, EARLY_EDGE, EARLY_NEIGHBOUR: expected = '{0, 1, 0, 0, 0, 0, 0, 0, 0};
        WINDOW_FULL, WINDOW_AT: expected = '{0, 0, 0, 0, 0, 0, 0, 0, 1};
        BACKGROUND: expected = '{0, -1, -1, -1, -1, 0, 0, 0, 0};
        DRIFT_NOISY: expected = '{0, -1, -1, -1, -1, -1, -1, 0, -1};
        default: expected = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
      endcase
      return expected[burst];
    endfunction

    // Records against the hand-worked confidences, and the whole record where it is fixed
    function void check_window_records(input int burst);
      int drift_peaks [6] = '{14, 14, 14, 14, 14, 15};
      int drift_counts [6] = '{8, 7, 6, 5, 4, 4};
      for (int group = 0; group < GROUPS; group++)
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] record, whole;
          int kind, confidence, peak;
          string where;
          kind = window_kind(lane, group);
          record = depth_words[group][32 * lane +: 32];
          confidence = window_confidence(kind, burst);
          peak = int'(record[31:16]) - 320;
          where = $sformatf("confidence_window: burst %0d group %0d lane %0d (%s%s)", burst, group, lane,
                            window_kind_name(kind), window_sweep(lane, group) < 0 ? ""
                            : $sformatf(", t = %0d", window_sweep(lane, group) % 32));
          if (confidence >= 0 && int'(record[5:2]) != confidence)
            fail($sformatf("%s: confidence %0d, expected %0d (%s)", where, record[5:2], confidence, fields(record)));
          if (kind == QUIET || kind == STRAY_COUNT) begin
            whole = kind == QUIET ? 32'h0140_0000 : 32'h0149_0040;
            whole[1] = burst == 0;
            if (record !== whole)
              fail($sformatf("%s: record %s, expected %h", where, fields(record), whole));
          end
          if (kind == DRIFT && burst < 6 && (peak != drift_peaks[burst] || int'(record[15:6]) != drift_counts[burst]))
            fail($sformatf("%s: the drifting target peaks at bin %0d with %0d counts, expected bin %0d with %0d", where,
                           peak, record[15:6], drift_peaks[burst], drift_counts[burst]));
          if ((kind == LEAVING_STILL && burst == 6 || kind == LEAVING_DECAY && burst == 5
               || kind == MISSED_CLEAN && burst == 2 || kind == MISSED_NOISY && burst == 5) && peak != 12)
            fail($sformatf("%s: the history of a target that is not seen peaks at bin %0d, not 12", where, peak));
        end
    endfunction

    // Burst 0 is the CLEAR burst. Bursts 1 to 4 run at k = 3 with CONF_MIN 1, 1, 1 and 0, and the first of them
    // has dither 1, so the drift's two bins go 7-1, 6-2, 5-3 and 4-4. Burst 5 is at k = 3 and CONF_MIN 7, and
    // bursts 6 to 8 at k = 0 with CONF_MIN 7, 1023 and 510. CONF_MIN 1023 is written at group 200 of burst 6,
    // which keeps its own 7, and burst 7 is started without writing the configuration again.
    task run_confidence_window();
      int shifts [BLOCKS];
      int decays [WINDOW_BURSTS] = '{0, 3, 3, 3, 3, 3, 0, 0, 0};
      int minimums [WINDOW_BURSTS] = '{7, 1, 1, 1, 0, 7, 7, 1023, 510};
      Burst burst;
      for (int step = 0; step < WINDOW_BURSTS; step++) begin
        config_t value;
        $display("confidence_window: burst %0d at k = %0d and CONF_MIN %0d", step, decays[step], minimums[step]);
        value = settings(step == 0, decays[step], 64, 320, step, minimums[step]);
        if (step != 0) begin
          for (int block = 0; block < BLOCKS; block++)
            shifts[block] = block == MOVING_BLOCK ? 1 : step == 1 && block == LATE_BLOCK ? 31
                            : step == 1 && block == EARLY_BLOCK ? -31 : 0;
          queue_table(shifts, step);
          wait_shift_queue_empty();
        end
        shift_pause = 1;
        wait_clk(2);
        burst = new_burst(value);
        fill_window(burst.tag, step);
        if (step != 7)
          configure(value);
        bus_write(CTRL, ctrl_word(value));
        resume_shifts(burst);
        if (burst.dither != step)
          fail($sformatf("confidence_window: burst %0d has dither %0d; the drift needs the run to start at 0", step,
                         burst.dither));

        if (step == 6) begin
          wait_group(burst, MINIMUM_WRITE_GROUP);
          bus_write(CONF_MIN, 32'd1023);
          bus_expect(CONF_MIN, 32'd1023);
          if (burst.checked == GROUPS)
            fail("confidence_window: burst 6 ended before CONF_MIN was written");
        end
        wait_done(burst);
        if (step != 0 && burst.noshift)
          fail($sformatf("confidence_window: burst %0d ran without its table", step));
        if (burst.resets != (step == 0 ? GROUPS * LANES : 0))
          fail($sformatf("confidence_window: %0d pixels of burst %0d took the reset path", burst.resets, step));
        check_window_records(step);
        check_status();
      end
      bus_expect(CONF_MIN, 32'd510);
    endtask

    // Echo pairs. Each pixel holds a winner and a runner-up that would also win if the one comparison
    // between them were lost, and the runner-up ties the winner when it comes later. The other burst holds
    // a clean echo within one position of the runner-up and two or more from the winner, so every pixel
    // of the second burst must take the occlusion reset. Pairs 1, 0 and 13, 14 have no such position.
    localparam int ECHO_MASS = 16;

    typedef struct {
      bit fresh_side;
      int winner;
      int runner;
    } echo_pair_t;

    echo_pair_t echo_pairs [$];

    function int echo_target(input int winner, input int runner);
      return (winner - runner >= 2 || runner - winner >= 2) ? runner : 2 * runner - winner;
    endfunction

    function void make_echo_pairs();
      echo_pairs = {};
      for (int side = 0; side < 2; side++)
        for (int winner = 0; winner < 15; winner++)
          for (int runner = 0; runner < 15; runner++)
            if (winner != runner && echo_target(winner, runner) >= 0 && echo_target(winner, runner) < 15)
              echo_pairs.push_back('{side == 1, winner, runner});
    endfunction

    // winner by the lowest-index rule, runner-up ahead of the rest
    function bit pair_holds(input int counts [BINS], input int winner, input int runner);
      int totals [15];
      int position, largest;
      echo_position(counts, position, largest);
      for (int index = 0; index < 15; index++)
        totals[index] = counts[2 * index] + counts[2 * index + 1] + counts[2 * index + 2] + counts[2 * index + 3];
      if (position != winner || largest < ECHO_MASS || totals[runner] == 0)
        return 0;
      if (runner > winner && totals[runner] != totals[winner])
        return 0;
      for (int index = 0; index < 15; index++)
        if (index != winner && index != runner
            && (index < runner ? totals[index] >= totals[runner] : totals[index] > totals[runner]))
          return 0;
      return 1;
    endfunction

    // Counts only in the two windows, drawn until the pair holds
    function void pair_counts(output int counts [BINS], input int winner, input int runner, input int seed);
      for (int attempt = 0; attempt < 2000; attempt++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          bit drawn;
          drawn = (bin >= 2 * winner && bin < 2 * winner + 4) || (bin >= 2 * runner && bin < 2 * runner + 4);
          counts[bin] = drawn ? 4 * int'(mix(seed, attempt, bin) % 9) : 0;
        end
        if (pair_holds(counts, winner, runner))
          return;
      end
      fail($sformatf("no counts found for the echo pair %0d, %0d", winner, runner));
    endfunction

    function void fill_echo(input int unsigned tag, input int burst);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < GROUPS; group++) begin
          echo_pair_t pair;
          int counts [BINS];
          pair = echo_pairs[(group + 64 * lane) % echo_pairs.size()];
          if (pair.fresh_side == (burst == 1)) begin
            pair_counts(counts, pair.winner, pair.runner, lane * GROUPS + group);
          end else begin
            // clean echo at the target
            for (int bin = 0; bin < BINS; bin++)
              counts[bin] = 0;
            counts[2 * echo_target(pair.winner, pair.runner) + 1] = 40;
            counts[2 * echo_target(pair.winner, pair.runner) + 2] = 40;
          end
          for (int bin = 0; bin < BINS; bin++)
            fresh[tag % SLOTS][group][256 * lane + 8 * bin +: 8] = 8'(counts[bin]);
        end
    endfunction

    task run_echo();
      Burst burst;
      make_echo_pairs();
      for (int step = 0; step < 2; step++) begin
        burst = new_burst(settings(step == 0, 3, ECHO_MASS, 320, step + 1));
        fill_echo(burst.tag, step);
        configure(burst.settings);
        bus_write(CTRL, ctrl_word(burst.settings));
        wait_done(burst);
        check_status();
      end
      if (burst.resets != GROUPS * LANES)
        fail($sformatf("%0d of %0d pixels took the occlusion reset", burst.resets, GROUPS * LANES));
    endtask

    // A CTRL write whose data phase ends at the given hclk edge. Called just after an hclk edge.
    task write_ctrl_at(input int unsigned data_edge, input logic [31:0] data);
      if (bus_cycle + 2 > data_edge)
        fail($sformatf("a CTRL write cannot end at hclk edge %0d any more (now %0d)", data_edge, bus_cycle));
      while (bus_cycle + 2 < data_edge) begin
        @(posedge hclk);
        #0.5;
      end
      bus_write(CTRL, data);
      if (last_data_edge != data_edge)
        fail($sformatf("the CTRL write ended at hclk edge %0d, not at %0d", last_data_edge, data_edge));
    endtask

    // STATUS after a core reset, at the first read with CORE_RESET clear
    task expect_core_reset_over(input string where);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 100 && !finished);
      if (status[1] !== 1'b0)
        fail($sformatf("%s: STATUS.CORE_RESET stays set", where));
      else if (status[0] !== 1'b0 || status[15:8] !== 8'd0 || status[3:2] !== 2'b00)
        fail($sformatf("%s: STATUS reads %h once CORE_RESET has cleared; BUSY, FRAME_COUNT, CADENCE and NOSHIFT must be 0",
                       where, status));
    endtask

    // BUSY must read 1 until the burst has requested group 511, and then fall
    task watch_busy(Burst burst, input string where);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (status[0] !== 1'b1 && !(requests_of_group0 > burst.tag && last_request_group == GROUPS - 1))
          fail($sformatf("%s: STATUS reads %h while burst %0d runs (last request group %0d)", where, status,
                         burst.number, last_request_group));
      end while (status[0] === 1'b1 && polls < 400 && !finished);
      if (status[0] !== 1'b0)
        fail($sformatf("%s: STATUS.BUSY never fell", where));
    endtask

    task run_reset_edges();
      int shifts [BLOCKS];
      Burst burst;
      Burst stale;
      logic [31:0] status;
      real minimum_ns;
      make_scene(0);
      minimum_ns = minimum_reset_ns();
      quiet_watch = 1;

      // minimum core reset in mid-burst
      $display("reset_edges: rst_n low for %0d clk periods (%0.3f ns) at group 200", RESET_MIN_PERIODS, minimum_ns);
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      wait_done(burst);
      check_status();
      start_burst(burst, settings(0, 5, 30, 320, 2), 1);
      wait_group(burst, 200);
      shift_pause = 1;
      drive_rst_n(0, 0.13, minimum_ns);
      wait_clk(20);
      expect_core_reset_over("minimum core reset in mid-burst");
      wait_clk(200);

      // A CLEAR burst under a long back-pressure, so that a credit left over from the cut burst would overrun
      // the FIFO.
      quiet = 0;
      shift_pause = 0;
      stall_at = '{100};
      stall_length = '{300};
      start_burst(burst, settings(1, 5, 30, 16'h1234, 3), 2);
      wait_done(burst);
      check_status();

      // minimum core reset while idle, after a burst that set NOSHIFT and counted a frame
      $display("reset_edges: rst_n low for %0d clk periods while idle", RESET_MIN_PERIODS);
      start_burst(burst, settings(0, 5, 30, 16'h1234, 4), 3, 0);
      wait_done(burst);
      wait_idle();
      drive_rst_n(0, 0.13, minimum_ns);
      wait_clk(20);
      expect_core_reset_over("minimum core reset while idle");
      wait_clk(100);

      // the core's configuration copy is reloaded without new writes, and the dither restarts
      quiet = 0;
      start_burst(burst, settings(1, 5, 30, 16'h1234, 5), 4, 0);
      wait_done(burst);
      check_status();
      start_burst(burst, settings(0, 5, 30, 16'h1234, 6), 5, 0);
      wait_done(burst);
      check_status();

      // START written in each hclk cycle from two before to three after the cycle in which rst_n falls
      for (int offset = -2; offset <= 3; offset++) begin
        int unsigned fall_edge;
        config_t value;
        string where;
        where = $sformatf("START %0d hclk cycles from the rst_n fall", offset);
        $display("reset_edges: %s", where);
        value = settings(0, 5, 30, 16'h1234, 9 + offset);
        @(posedge hclk);
        #0.5;
        fall_edge = bus_cycle + 4;
        core_reset_edge = fall_edge;
        core_reset_hold_ns = RESET_LONG_PERIODS * clk_period;
        core_reset_armed = 1;
        shift_pause = 1;
        stale = new_burst(value);
        fill_slot(stale.tag, 6);
        write_ctrl_at(fall_edge + 1 + offset, ctrl_word(value));
        while (core_reset_armed || rst_n !== 1'b0)
          @(posedge clk);
        if (core_reset_fall_edge != fall_edge)
          fail($sformatf("%s: rst_n fell after hclk edge %0d, not %0d", where, core_reset_fall_edge, fall_edge));
        wait_clk(40);
        read_status(status);
        if (status[1:0] !== 2'b10 || status[15:8] !== 8'd0)
          fail($sformatf("%s: STATUS reads %h in core reset; CORE_RESET must be 1, BUSY and FRAME_COUNT 0", where, status));
        while (core_reset_running)
          @(posedge clk);
        wait_clk(20);
        expect_core_reset_over(where);
        wait_clk(300);
        quiet = 0;
        shift_pause = 0;
        start_burst(burst, settings(1, 5, 30, 16'h1234, 9 + offset), 7, 0);
        wait_done(burst);
        check_status();
      end

      // START in the hclk cycles around a minimum core reset, with hclk moved to eight phases against clk and
      // rst_n falling at the first, second or third clk edge after the hclk edge. In part of these the request
      // is still high at the core when the core leaves reset, and it must not start a burst there.
      begin
        int unsigned filled_tag;
        int accepted;
        int points;
        filled_tag = '1;
        accepted = 0;
        points = 0;
        $display("reset_edges: START around a minimum core reset, at 8 phases of hclk and 3 clk edges of the fall");
        for (int phase = 0; phase < 8; phase++)
          for (int late = 0; late < 3; late++)
            for (int offset = -3; offset <= 2; offset++) begin
              int unsigned fall_edge;
              real fall_phase, stretch;
              config_t value;
              string where;
              where = $sformatf("START %0d hclk cycles from a minimum core reset, hclk %0d/8 clk late, fall at clk edge %0d",
                                offset, phase, late + 1);
              value = settings(0, 5, 30, 16'h1234, phase);
              @(posedge hclk);
              fall_edge = bus_cycle + 6;
              fall_phase = ($realtime - clk_rise_ns + 6.0 * hclk_period) / clk_period;
              stretch = real'(phase) / 8.0 - (fall_phase - $floor(fall_phase));
              if (stretch < 0.0)
                stretch += 1.0;
              #0.5;
              hclk_stretch_ns = stretch * clk_period;
              core_reset_edge = fall_edge;
              core_reset_hold_ns = minimum_ns;
              core_reset_late_edges = late;
              core_reset_armed = 1;
              points++;
              shift_pause = 1;
              quiet = 0;
              stale = new_burst(value);
              if (stale.tag != filled_tag) begin
                fill_slot(stale.tag, 6);
                filled_tag = stale.tag;
              end
              write_ctrl_at(fall_edge + 1 + offset, ctrl_word(value));
              read_status(status);
              if (status[0] === 1'b1)
                accepted++;
              while (core_reset_armed || core_reset_running)
                @(posedge clk);
              if (core_reset_fall_edge < fall_edge || core_reset_fall_edge > fall_edge + 2)
                fail($sformatf("%s: rst_n fell after hclk edge %0d, not within two edges of %0d", where,
                               core_reset_fall_edge, fall_edge));
              wait_clk(20);
              expect_core_reset_over(where);
              wait_clk(100);
            end
        core_reset_late_edges = 0;
        $display("reset_edges: BUSY read 1 after %0d of %0d of these START writes", accepted, points);
        if (accepted == 0)
          fail("no START just before a minimum core reset was accepted");
        quiet = 0;
        shift_pause = 0;
        start_burst(burst, settings(1, 5, 30, 16'h1234, 12), 7, 0);
        wait_done(burst);
        check_status();
      end
      quiet_watch = 0;

      // hresetn taking effect one, two and three hclk edges after the edge that ends a START. At one edge the pin
      // is already low when the START's address phase is sampled, so the START is ignored and is written again.
      for (int after = 1; after <= 3; after++) begin
        int unsigned write_edge;
        config_t value;
        string where;
        int frame;
        where = $sformatf("hresetn in effect %0d hclk edges after START", after);
        $display("reset_edges: %s", where);
        frame = 12 + after;
        random_shifts(shifts, frame);
        move_targets(shifts);
        queue_table(shifts, frame);
        wait_shift_queue_empty();
        value = settings(0, 4 + after, 31 - after, 16'h1234, frame);
        configure(value);
        @(posedge hclk);
        #0.5;
        write_edge = bus_cycle + 4;
        bus_reset_edge = write_edge + after - 3;
        bus_reset_cycles = 3;
        bus_reset_armed = 1;
        shift_pause = 1;
        burst = new_burst(value);
        fill_slot(burst.tag, 7 + after);
        write_ctrl_at(write_edge, ctrl_word(value));
        while (bus_reset_armed || bus_reset_running)
          @(posedge hclk);
        wait_hclk(2);
        if (after == 1) begin
          read_status(status);
          if (status[0] !== 1'b0)
            fail($sformatf("%s: STATUS reads %h, but the START's address phase came with hresetn low", where, status));
          drop_burst(burst);
          start_burst(burst, value, 7 + after);
        end else begin
          watch_busy(burst, where);
          shift_pause = 0;
        end
        wait_done(burst);
        if (burst.noshift)
          fail($sformatf("%s: table %0d was not used", where, frame));
        check_status();
      end

      // A START whose data phase ends at the edge where hresetn takes effect is ignored and leaves BUSY at 0.
      // The first transfer served after the reset is then a START, which runs with the reset values.
      begin
        int unsigned write_edge;
        config_t value;
        bus_result_t results [$];
        $display("reset_edges: hresetn in effect at the edge that ends a START");
        value = settings(0, 5, 30, 16'h1234, 0);
        configure(value);
        @(posedge hclk);
        #0.5;
        write_edge = bus_cycle + 4;
        bus_reset_edge = write_edge - 3;
        bus_reset_cycles = 3;
        bus_reset_armed = 1;
        write_ctrl_at(write_edge, ctrl_word(value));
        while (bus_reset_armed || bus_reset_running)
          @(posedge hclk);
        wait_hclk(1);
        burst = new_burst(settings(0, 3, 64, 0, 0));
        fill_slot(burst.tag, 11);
        bus_run('{op(1, CTRL, ctrl_word(burst.settings)), op(0, STATUS)}, results);
        if (results.size() != 2 || results[1].data[0] !== 1'b1)
          fail($sformatf("a START in the first transfer served after hresetn was not accepted (STATUS %h)",
                         results.size() == 2 ? results[1].data : 32'hx));
        wait_done(burst);
        check_status();
      end
    endtask

    // Table whose last beat is taken at an offset from the edge where T1 captures group 0
    task late_table_burst(output Burst burst, input int frame, input int offset, input int scene_burst);
      int shifts [BLOCKS];
      int group0_edge;
      random_shifts(shifts, frame);
      queue_table(shifts, frame, 0, 0, 6);
      wait_shift_queue_empty();
      if (offset <= -3)
        move_targets(shifts);
      edge_beat = table_beat(shifts, 7, frame);
      edge_beat_tag = requests_of_group0;
      edge_beat_offset = offset;
      edge_beat_armed = 1;
      start_burst(burst, settings(0, 3, 64, 320, frame), scene_burst);
      group0_edge = int'(first_launch_edge[burst.tag % SLOTS]) + 1;
      if (edge_beat_armed || edge_beat_live)
        fail($sformatf("the last beat of table %0d was not taken", frame));
      else if (int'(edge_beat_cycle) != group0_edge + offset)
        fail($sformatf("the last beat of table %0d was taken at cycle %0d, not %0d edges from the group-0 edge %0d",
                       frame, edge_beat_cycle, offset, group0_edge));
      if (offset > -3 && !burst.noshift)
        fail($sformatf("table %0d, complete %0d edges from group 0, was used", frame, offset));
      if (offset <= -3 && burst.noshift)
        fail($sformatf("table %0d, complete %0d edges before group 0, was not used", frame, -offset));
      edge_beat_offset = 0;
    endtask

    task run_late_table();
      int shifts [BLOCKS];
      int junk [BLOCKS];
      Burst burst;
      int offsets [4] = '{-3, -2, -1, 0};
      int frame;
      make_scene(0);
      for (int block = 0; block < BLOCKS; block++)
        junk[block] = 31 - block;
      first_burst(0);

      random_shifts(shifts, 1);
      move_targets(shifts);
      queue_table(shifts, 1);
      wait_shift_queue_empty();
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      if (burst.noshift)
        fail("table 1 was not used");
      wait_done(burst);
      check_status();

      // Last beat 3, 2, 1 and 0 edges before group 0. A late table is dropped during its own burst, so the next
      // frame's table, sent during that burst, is taken and used.
      frame = 2;
      foreach (offsets[step]) begin
        $display("late_table: last beat of table %0d at %0d edges from group 0", frame, offsets[step]);
        late_table_burst(burst, frame, offsets[step], step + 1);
        if (offsets[step] > -3) begin
          wait_clk(2);
          if (shift_ready !== 1'b1)
            fail($sformatf("shift_ready is low %0d cycles after group 0 of frame %0d, behind its late table",
                           cycle - first_launch_edge[burst.tag % SLOTS] - 1, frame));
          random_shifts(shifts, frame + 1);
          queue_table(shifts, frame + 1);
          wait_shift_queue_empty();
          if (burst.checked == GROUPS)
            fail($sformatf("table %0d was taken only after burst %0d had ended", frame + 1, burst.number));
          wait_done(burst);
          check_status();
          move_targets(shifts);
          start_burst(burst, settings(0, 3, 64, 320, frame + 1), step + 5);
          if (burst.noshift)
            fail($sformatf("table %0d, sent during the burst before, was not used", frame + 1));
          frame += 2;
        end else begin
          frame += 1;
        end
        wait_done(burst);
        check_status();
      end

      // Tables for frames that are not ahead of the running burst's (the same, eight ahead and one behind) are
      // taken and thrown away, and a beat of the running frame inside the next table does not restart it.
      $display("late_table: beats of frames %0d, %0d and %0d during burst %0d", frame, (frame + 8) & 15,
               frame - 1, frame);
      start_burst(burst, settings(0, 3, 64, 320, frame), 9);
      wait_group(burst, 100);
      queue_table(junk, frame);
      queue_table(junk, frame + 8);
      queue_table(junk, frame - 1);
      random_shifts(shifts, frame + 1);
      queue_table(shifts, frame + 1, 0, 0, 3);
      shift_queue.push_back(table_beat(junk, 2, frame));
      queue_table(shifts, frame + 1, 0, 4, 7);
      wait_shift_queue_empty();
      if (burst.checked == GROUPS)
        fail($sformatf("table %0d was taken only after burst %0d had ended", frame + 1, burst.number));
      if (!burst.noshift)
        fail($sformatf("burst of frame %0d used a table", frame));
      wait_done(burst);
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, frame + 1), 10);
      if (burst.noshift)
        fail($sformatf("table %0d, sent behind beats of earlier frames, was not used", frame + 1));
      wait_done(burst);
      check_status();
    endtask

    // Between the parts of a chained run: a core reset, so that each part starts with no last frame
    task restart_core(input string part);
      wait_idle();
      wait_clk(30);
      if (current_burst() != null)
        fail($sformatf("burst %0d still waits for records before part %s", current_burst().number, part));
      quiet = 0;
      shift_pause = 0;
      $display("%s: core reset before the part", part);
      core_reset(20 * clk_period);
      wait_idle_core();
      check_status();
    endtask

    // Edge c, at which T1 captures a burst's group 0: the edge after the readout model launched it
    function int group0_edge(Burst burst);
      return int'(first_launch_edge[burst.tag % SLOTS]) + 1;
    endfunction

    // With the FIFO empty and depth_ready high, group 0's word is taken 12 edges after c
    function void check_group0_edge(Burst burst);
      if (int'(burst.first_cycle) != group0_edge(burst) + 12)
        fail($sformatf("burst %0d: the depth_first word was taken at c + %0d, not at c + 12 (c = %0d from the macro's return)",
                       burst.number, int'(burst.first_cycle) - group0_edge(burst), group0_edge(burst)));
    endfunction

    // Beats for the next burst, each offered from the given edge after its c
    function void arm_timed(input logic [63:0] beats [$], input int offsets [$]);
      timed_beats = beats;
      timed_offsets = offsets;
      timed_cycles = {};
      timed_next = 0;
      timed_tag = requests_of_group0;
    endfunction

    function void check_timed(Burst burst, input int taken [$], input string where);
      int c;
      c = group0_edge(burst);
      if (timed_cycles.size() != taken.size() || timed_live) begin
        fail($sformatf("%s: %0d of %0d timed beats taken", where, timed_cycles.size(), taken.size()));
        return;
      end
      foreach (taken[index])
        if (int'(timed_cycles[index]) != c + taken[index])
          fail($sformatf("%s: the beat offered from edge c + %0d was taken at c + %0d, expected at c + %0d", where,
                         timed_offsets[index], int'(timed_cycles[index]) - c, taken[index]));
    endfunction

    function void check_ready(Burst burst, input int offset, input bit level, input string where);
      if (ready_seen[(group0_edge(burst) + offset) % READY_HISTORY] != level)
        fail($sformatf("%s: shift_ready is %b at edge c + %0d, expected %b", where, !level, offset, level));
    endfunction

    function void check_used(Burst burst, input bit used, input string where);
      if (burst.noshift == used)
        fail($sformatf("%s: burst %0d of frame %0d %s", where, burst.number, burst.settings.frame,
                       used ? "ran with zero shifts" : "used a table"));
    endfunction

    // FRAME not advanced by 1 to 7: 14 to 6 and 14 to 14. Each table is sent during the burst before its
    // own, after that burst's switch event.
    task run_frame_advance();
      int shifts [BLOCKS];
      Burst burst;
      int frames [8] = '{12, 13, 14, 6, 7, 14, 14, 15};
      bit used [8] = '{0, 1, 1, 0, 1, 1, 0, 1};
      make_scene(0);
      start_burst(burst, settings(1, 3, 64, 320, frames[0]), 0);
      for (int step = 1; step < 8; step++) begin
        string where;
        where = $sformatf("frame_advance: frame %0d after %0d", frames[step], frames[step - 1]);
        $display("%s", where);
        random_shifts(shifts, step);
        queue_table(shifts, frames[step]);
        wait_shift_queue_empty();
        if (burst.checked == GROUPS)
          fail($sformatf("%s: table %0d was taken only after burst %0d had ended", where, frames[step], burst.number));
        if (shift_ready !== !used[step])
          fail($sformatf("%s: shift_ready is %b after the table, expected %b", where, shift_ready, !used[step]));
        wait_done(burst);
        check_status();
        if (used[step])
          move_targets(shifts);
        start_burst(burst, settings(0, 3, 64, 320, frames[step]), step);
        check_used(burst, used[step], where);
      end
      wait_done(burst);
      check_status();
    endtask

    // Shift beats at edges c + 1 and c + 2 around the switch event of a burst. c is found from the readout
    // model, as the edge after it launched group 0, and checked against the depth_first word at c + 12.
    task run_switch_edges();
      int shifts [BLOCKS];
      int next [BLOCKS];
      int junk [BLOCKS];
      Burst burst;
      string where;
      make_scene(0);
      for (int block = 0; block < BLOCKS; block++)
        junk[block] = 31 - block;

      // c + 1 of the first burst after the reset: the switch event has not yet reached the shadow, so a beat
      // of table 2 is discarded and the other seven leave table 2 open
      where = "switch_edges: first beat of table 2 at c + 1 of the first burst";
      $display("%s", where);
      random_shifts(next, 2);
      arm_timed('{table_beat(next, 0, 2)}, '{1});
      start_burst(burst, settings(1, 3, 64, 320, 1), 0);
      check_used(burst, 0, where);
      check_timed(burst, '{1}, where);
      check_ready(burst, 2, 1, where);
      check_ready(burst, 3, 1, where);
      queue_table(next, 2, 0, 1, 7);
      wait_shift_queue_empty();
      if (shift_ready !== 1'b1)
        fail($sformatf("%s: shift_ready is %b after beats 1 to 7, so the beat at c + 1 was kept", where, shift_ready));
      wait_done(burst);
      check_group0_edge(burst);
      check_status();

      // c + 1, frame 3 ahead of both 1 and 2: the beat completes table 3, which the switch keeps for burst 3
      where = "switch_edges: last beat of table 3 at c + 1 of frame 2";
      $display("%s", where);
      random_shifts(shifts, 3);
      queue_table(shifts, 3, 0, 0, 6);
      wait_shift_queue_empty();
      arm_timed('{table_beat(shifts, 7, 3)}, '{1});
      start_burst(burst, settings(0, 3, 64, 320, 2), 1);
      check_timed(burst, '{1}, where);
      check_ready(burst, 2, 0, where);
      check_ready(burst, 3, 0, where);
      check_used(burst, 0, where);
      wait_done(burst);
      check_group0_edge(burst);
      if (shift_ready !== 1'b0)
        fail($sformatf("%s: shift_ready is %b after burst 2, while table 3 waits", where, shift_ready));
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 3), 2);
      check_used(burst, 1, where);
      check_ready(burst, 2, 0, where);
      check_ready(burst, 3, 1, where);
      wait_done(burst);
      check_status();

      // c + 1, frame 4 of the burst itself: ahead of 3, so the beat completes table 4 too late; the switch
      // drops it at c + 2, which takes no beat, and a beat of table 5 offered from c + 2 is taken at c + 3
      where = "switch_edges: last beat of table 4 at c + 1 of frame 4";
      $display("%s", where);
      random_shifts(shifts, 4);
      queue_table(shifts, 4, 0, 0, 6);
      wait_shift_queue_empty();
      random_shifts(next, 5);
      arm_timed('{table_beat(shifts, 7, 4), table_beat(next, 0, 5)}, '{1, 2});
      start_burst(burst, settings(0, 3, 64, 320, 4), 3);
      check_timed(burst, '{1, 3}, where);
      check_ready(burst, 1, 1, where);
      check_ready(burst, 2, 0, where);
      check_ready(burst, 3, 1, where);
      check_used(burst, 0, where);
      queue_table(next, 5, 0, 1, 7);
      wait_shift_queue_empty();
      wait_done(burst);
      check_group0_edge(burst);
      check_status();

      // table 5 used; a beat of table 6 offered from c + 1 waits for the switch and is taken at c + 3
      where = "switch_edges: table 5 used, first beat of table 6 from c + 1";
      $display("%s", where);
      move_targets(next);
      random_shifts(shifts, 6);
      arm_timed('{table_beat(shifts, 0, 6)}, '{1});
      start_burst(burst, settings(0, 3, 64, 320, 5), 4);
      check_used(burst, 1, where);
      check_timed(burst, '{3}, where);
      check_ready(burst, 0, 0, where);
      check_ready(burst, 1, 0, where);
      check_ready(burst, 2, 0, where);
      check_ready(burst, 3, 1, where);
      queue_table(shifts, 6, 0, 1, 7);
      wait_shift_queue_empty();
      wait_done(burst);
      check_group0_edge(burst);
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 6), 5);
      check_used(burst, 1, where);
      wait_done(burst);
      check_status();

      // c + 2, frame 7 of the burst: ahead of 6 but not of 7, so it is discarded and the partial table 8
      // kept by the switch is not restarted
      where = "switch_edges: beat of frame 7 at c + 2 of frame 7";
      $display("%s", where);
      random_shifts(shifts, 8);
      queue_table(shifts, 8, 0, 0, 6);
      wait_shift_queue_empty();
      arm_timed('{table_beat(junk, 7, 7)}, '{2});
      start_burst(burst, settings(0, 3, 64, 320, 7), 6);
      check_timed(burst, '{2}, where);
      check_used(burst, 0, where);
      shift_queue.push_back(table_beat(shifts, 7, 8));
      wait_shift_queue_empty();
      wait_done(burst);
      check_group0_edge(burst);
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 8), 7);
      check_used(burst, 1, where);
      wait_done(burst);
      check_status();

      // c + 2, frame 10 ahead of 9, while the partial table 9 is dropped: the shadow restarts with this
      // beat alone, and table 10 completes from the other seven
      where = "switch_edges: beat of table 10 at c + 2 of frame 9";
      $display("%s", where);
      queue_table(junk, 9, 0, 0, 6);
      wait_shift_queue_empty();
      random_shifts(shifts, 10);
      arm_timed('{table_beat(shifts, 3, 10)}, '{2});
      start_burst(burst, settings(0, 3, 64, 320, 9), 8);
      check_timed(burst, '{2}, where);
      check_used(burst, 0, where);
      queue_table(shifts, 10, 0, 0, 2);
      queue_table(shifts, 10, 0, 4, 7);
      wait_shift_queue_empty();
      wait_done(burst);
      check_group0_edge(burst);
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 10), 9);
      check_used(burst, 1, where);
      wait_done(burst);
      check_status();

      // c + 1, frame 2 (eight ahead of 10, seven ahead of 11): judged against 10 and discarded, so the
      // partial table 12 stays whole
      where = "switch_edges: beat of frame 2 at c + 1 of frame 11";
      $display("%s", where);
      random_shifts(shifts, 12);
      queue_table(shifts, 12, 0, 0, 6);
      wait_shift_queue_empty();
      arm_timed('{table_beat(junk, 7, 2)}, '{1});
      start_burst(burst, settings(0, 3, 64, 320, 11), 10);
      check_timed(burst, '{1}, where);
      check_used(burst, 0, where);
      shift_queue.push_back(table_beat(shifts, 7, 12));
      wait_shift_queue_empty();
      wait_done(burst);
      check_group0_edge(burst);
      check_status();
      move_targets(shifts);
      start_burst(burst, settings(0, 3, 64, 320, 12), 11);
      check_used(burst, 1, where);
      wait_done(burst);
      check_group0_edge(burst);
      check_status();
    endtask

    localparam int SWEEP_TRANSFERS = 40;
    localparam int SWEEP_LEAD = 6;
    localparam int SWEEP_REACH = 3;

    // Back-to-back transfers across a core reset, all STATUS reads but a CTRL write at start_index (none
    // if negative). Transfer k ends at hclk edge fall_edge - 4 + k, where rst_n falls after fall_edge. That
    // edge is moved to (phase + 0.5) / 8 of a clk period after a clk edge, so that no hclk edge of the
    // sweep meets a clk edge.
    task reset_sweep(input int phase, input real hold_ns, input int start_index, input logic [31:0] start_word,
                     output bus_result_t results [$], output int unsigned fall_edge);
      bus_op_t ops [$];
      real fall_phase, stretch;
      @(posedge hclk);
      fall_phase = ($realtime - clk_rise_ns + SWEEP_LEAD * hclk_period) / clk_period;
      stretch = (real'(phase) + 0.5) / 8.0 - (fall_phase - $floor(fall_phase));
      if (stretch < 0.0)
        stretch += 1.0;
      #0.5;
      fall_edge = bus_cycle + SWEEP_LEAD;
      hclk_stretch_ns = stretch * clk_period;
      core_reset_edge = fall_edge;
      core_reset_hold_ns = hold_ns;
      core_reset_late_edges = 0;
      core_reset_armed = 1;
      for (int index = 0; index < SWEEP_TRANSFERS; index++)
        ops.push_back(index == start_index ? op(1, CTRL, start_word) : op(0, STATUS));
      bus_run(ops, results);
      while (core_reset_armed || core_reset_running)
        @(posedge clk);
      if (core_reset_fall_edge != fall_edge)
        fail($sformatf("rst_n fell after hclk edge %0d, not %0d", core_reset_fall_edge, fall_edge));
      if (results.size() != SWEEP_TRANSFERS)
        fail($sformatf("%0d of %0d transfers of the sweep completed", results.size(), SWEEP_TRANSFERS));
      else
        for (int index = 0; index < SWEEP_TRANSFERS; index++)
          if (results[index].error || results[index].data_edge != fall_edge - 4 + index)
            fail($sformatf("sweep transfer %0d ended at hclk edge %0d (error %b), not at %0d", index,
                           results[index].data_edge, results[index].error, fall_edge - 4 + index));
    endtask

    // A START whose data phase ends at the hclk edge R at which CORE_RESET rises, and at R - 3 to R + 3.
    // R is found from a sweep of reads alone at the same phase: a read shows the registers as they stood
    // after the edge that began its data phase, so the first read with CORE_RESET = 1 ends at R + 1.
    task run_start_reset_edge();
      Burst burst;
      Burst stale;
      bus_result_t results [$];
      real minimum_ns;
      int unsigned filled_tag;
      int at_edge, accepted, ignored;
      make_scene(0);
      minimum_ns = $ceil(RESET_MIN_PERIODS * clk_period * 1000.0) / 1000.0;
      filled_tag = '1;
      at_edge = 0;
      accepted = 0;
      ignored = 0;
      quiet_watch = 1;
      for (int setup = 0; setup < 10; setup++) begin
        int phase, rise, drop;
        int unsigned fall_edge;
        real hold_ns;
        phase = setup < 8 ? setup : 4 * (setup - 8) + 1;
        hold_ns = setup < 8 ? minimum_ns : RESET_LONG_PERIODS * clk_period;

        // reads alone
        reset_sweep(phase, hold_ns, -1, 0, results, fall_edge);
        rise = -1;
        drop = -1;
        foreach (results[index]) begin
          logic [31:0] status;
          status = results[index].data;
          if (status[0] !== 1'b0)
            fail($sformatf("start_reset_edge: STATUS reads %h in a sweep without START", status));
          if (status[1] === 1'b1 && rise < 0)
            rise = index - 4 - 1;
          if (status[1] === 1'b0 && rise >= 0 && drop < 0)
            drop = index - 4 - 1;
        end
        expect_core_reset_over("start_reset_edge: sweep without START");
        wait_clk(100);
        if (rise < 0) begin
          fail($sformatf("start_reset_edge: CORE_RESET never read 1 in the sweep at phase %0d", phase));
          continue;
        end
        $display("start_reset_edge: rst_n low %0.3f ns at phase %0d/8: CORE_RESET rises at hclk edge F + %0d and falls at F + %0s",
                 hold_ns, phase, rise, drop < 0 ? "(after the sweep)" : $sformatf("%0d", drop));

        for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
          config_t value;
          string where;
          int start_index, start_edge;
          start_edge = rise + offset;
          start_index = start_edge + 4;
          where = $sformatf("start_reset_edge: rst_n low %0.3f ns, phase %0d/8, START ending at R %s %0d", hold_ns,
                            phase, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
          if (drop >= 0 && start_edge + 2 >= drop) begin
            $display("%s: skipped, CORE_RESET has fallen by then", where);
            continue;
          end
          value = settings(1, 3, 64, 320, phase);
          stale = new_burst(value);
          if (stale.tag != filled_tag) begin
            fill_slot(stale.tag, 0);
            filled_tag = stale.tag;
          end
          reset_sweep(phase, hold_ns, start_index, ctrl_word(value), results, fall_edge);
          if (results.size() != SWEEP_TRANSFERS)
            continue;

          // every read against the sweep without START: CORE_RESET as there, BUSY from the START up to R
          foreach (results[index]) begin
            logic [31:0] status;
            int from_fall;
            bit expect_busy;
            if (index == start_index)
              continue;
            status = results[index].data;
            from_fall = index - 4;
            expect_busy = offset < 0 && from_fall > start_edge && from_fall <= rise;
            if (status[1:0] === 2'b11)
              fail($sformatf("%s: STATUS reads %h at edge R %s %0d, with BUSY and CORE_RESET both 1", where, status,
                             from_fall - rise < 0 ? "-" : "+", from_fall - rise < 0 ? rise - from_fall : from_fall - rise));
            else if (index == start_index + 1 && status[1:0] !== (offset < 0 ? 2'b01 : 2'b10))
              fail($sformatf("%s: the STATUS read right after the START gives %h, expected BUSY = %0d and CORE_RESET = %0d",
                             where, status, offset < 0, offset >= 0));
            else if (status[0] !== expect_busy)
              fail($sformatf("%s: BUSY reads %b in the read that ends at edge R %s %0d", where, status[0],
                             from_fall - rise < 0 ? "-" : "+", from_fall - rise < 0 ? rise - from_fall : from_fall - rise));
            if (from_fall <= rise && status[1] !== 1'b0 || from_fall == rise + 1 && status[1] !== 1'b1)
              fail($sformatf("%s: CORE_RESET reads %b in the read that ends at edge R %s %0d, unlike the sweep without START",
                             where, status[1], from_fall - rise < 0 ? "-" : "+",
                             from_fall - rise < 0 ? rise - from_fall : from_fall - rise));
          end
          if (offset == 0)
            at_edge++;
          else if (offset < 0)
            accepted++;
          else
            ignored++;

          // BUSY falls for good, and no burst runs, also after the release
          expect_core_reset_over(where);
          wait_clk(200);
          bus_expect(STATUS, 32'h0, 32'h3);
        end
      end
      $display("start_reset_edge: %0d START writes at R, %0d accepted before it and withdrawn, %0d ignored after it",
               at_edge, accepted, ignored);
      if (at_edge == 0)
        fail("start_reset_edge: no START ended at the edge where CORE_RESET rises");

      // a START with CLEAR after all that runs normally
      quiet_watch = 0;
      quiet = 0;
      start_burst(burst, settings(1, 3, 64, 320, 9), 1);
      wait_done(burst);
      check_status();
    endtask

    // The estimator sends table 5 again after a core reset, before the first burst's group 0 has returned. Every
    // beat is then thrown away, so the port stays open for the tables of the bursts that follow.
    task run_stale_table();
      int shifts [BLOCKS];
      int stale [BLOCKS];
      Burst burst;
      make_scene(0);

      // table 5 used before the reset
      start_burst(burst, settings(1, 3, 64, 320, 4), 0);
      random_shifts(stale, 5);
      move_targets(stale);
      queue_table(stale, 5);
      wait_shift_queue_empty();
      wait_done(burst);
      check_status();
      start_burst(burst, settings(0, 3, 64, 320, 5), 1);
      if (burst.noshift)
        fail("table 5 was not used before the core reset");
      wait_done(burst);
      check_status();

      // the stale table is offered during the reset and taken from the release on
      drive_rst_n(0, 0.13);
      wait_clk(4);
      queue_table(stale, 5);
      wait_clk(8);
      drive_rst_n(1, 0.3);
      wait_shift_queue_empty();
      for (int step = 0; step < 16; step++) begin
        if (shift_ready !== 1'b1) begin
          fail($sformatf("shift_ready is low %0d cycles after the core reset took table 5 again, so the table was kept",
                         step));
          break;
        end
        wait_clk(1);
      end
      wait_idle_core();

      // FRAME 0 with CLEAR, then frames 1 to 4, each table sent during the burst before
      start_burst(burst, settings(1, 3, 64, 320, 0), 2);
      if (!burst.noshift)
        fail("the first burst after the core reset used a table");
      for (int frame = 1; frame <= 4; frame++) begin
        random_shifts(shifts, 10 + frame);
        move_targets(shifts);
        queue_table(shifts, frame);
        wait_shift_queue_empty();
        wait_done(burst);
        check_status();
        start_burst(burst, settings(0, 3, 64, 320, frame), 2 + frame);
        if (burst.noshift)
          fail($sformatf("table %0d, sent during the burst before, was not used after the core reset", frame));
      end
      wait_done(burst);
      check_status();

      // Burst 5 gets no new table, so it must run without shifts and set NOSHIFT.
      start_burst(burst, settings(0, 3, 64, 320, 5), 7);
      wait_done(burst);
      wait_idle();
      begin
        logic [31:0] status;
        read_status(status);
        if (status[3] !== 1'b1)
          fail("NOSHIFT is clear after burst 5, which had no table since the core reset: the stale table 5 was used");
      end
      check_status();
    endtask

    // Short rst_n pulses, below the minimum of 8 clk periods, while STATUS is read back to back. The pulse starts
    // in steps of PULSE_STEP_NS from the end of the first read (or of a START just before) and so meets every
    // phase of clk, hclk and the status handshake. Each step has one pulse without a START and one with.
    localparam int PULSE_STEPS = 80;
    localparam real PULSE_STEP_NS = 0.3;
    localparam int PULSE_POLLS = 48;

    task run_core_reset_short();
      real periods [8] = '{0.5, 1, 2, 3, 4, 5, 6, 7};
      Burst burst;
      Burst pending;
      bus_op_t ops [$];
      bus_result_t results [$];
      int unsigned filled_tag;
      int taken;
      int missed;
      int longest;
      make_scene(0);
      filled_tag = '1;
      taken = 0;
      missed = 0;
      longest = 0;
      start_burst(burst, settings(1, 3, 64, 320, 0), 0);
      wait_done(burst);
      check_status();
      pulse_watch = 1;

      for (int step = 0; step < 2 * PULSE_STEPS; step++) begin
        bit with_start;
        int first;
        int set_at;
        int clear_at;
        real length_ns;
        real offset_ns;
        string where;
        with_start = step % 2;
        length_ns = periods[(step / 2 + 3 * with_start) % 8] * clk_period;
        offset_ns = (step / 2) * PULSE_STEP_NS;
        if (with_start)
          where = $sformatf("pulse of %0.3f ns, %0.1f ns after a START", length_ns, offset_ns);
        else
          where = $sformatf("pulse of %0.3f ns, %0.1f ns after the first STATUS read", length_ns, offset_ns);

        // hclk moves against clk by a different amount before each pulse
        hclk_stretch_ns = (step % 5) * 0.044;
        wait_hclk(2);
        #0.5;
        ops = {};
        // The START merges when the histories are known, so that a missed pulse must also have kept them.
        if (with_start) begin
          pending = new_burst(settings(!known[0][0], 3, 64, 320, step & 15));
          if (pending.tag != filled_tag) begin
            fill_slot(pending.tag, 1);
            filled_tag = pending.tag;
          end
          ops.push_back(op(1, CTRL, ctrl_word(pending.settings)));
        end
        repeat (PULSE_POLLS) ops.push_back(op(0, STATUS));
        pulse_edge = bus_cycle + 2;
        pulse_offset_ns = offset_ns;
        pulse_length_ns = length_ns;
        pulse_taken = 0;
        pulse_armed = 1;
        bus_run(ops, results);
        if (pulse_armed)
          fail($sformatf("%s: the pulse was not applied during the reads", where));
        wait_clk(4);

        // CORE_RESET must rise once and BUSY must read 0 while it is set
        first = with_start;
        set_at = -1;
        clear_at = -1;
        for (int index = first; index < results.size(); index++) begin
          logic [31:0] status;
          status = results[index].data;
          if (status[1] === 1'b1) begin
            if (clear_at >= 0) begin
              fail($sformatf("%s: CORE_RESET rose again at read %0d", where, index));
              break;
            end
            if (set_at < 0)
              set_at = index;
            if (status[0] !== 1'b0)
              fail($sformatf("%s: STATUS reads %h: BUSY must be 0 while CORE_RESET is 1", where, status));
          end else if (set_at >= 0 && clear_at < 0) begin
            clear_at = index;
          end
        end

        if (pulse_taken) begin
          taken++;
          if (set_at < 0) begin
            logic [31:0] status;
            int polls;
            fail($sformatf("%s: the core took the pulse (shift_ready fell) but none of %0d back-to-back STATUS reads gave CORE_RESET = 1",
                           where, PULSE_POLLS));
            polls = 0;
            do begin
              read_status(status);
              polls++;
            end while (status[0] !== 1'b0 && polls < 200 && !finished);
            if (status[0] !== 1'b0)
              fail($sformatf("%s: BUSY stays 1 after the pulse", where));
          end else if (clear_at < 0) begin
            expect_core_reset_over(where);
          end else begin
            logic [31:0] status;
            status = results[clear_at].data;
            if (clear_at - first > longest)
              longest = clear_at - first;
            if (status[0] !== 1'b0 || status[15:8] !== 8'd0 || status[3:2] !== 2'b00)
              fail($sformatf("%s: STATUS reads %h once CORE_RESET has cleared; BUSY, FRAME_COUNT, CADENCE and NOSHIFT must be 0",
                             where, status));
            for (int index = clear_at + 1; index < results.size(); index++)
              if (results[index].data[1:0] !== 2'b00) begin
                fail($sformatf("%s: STATUS reads %h after CORE_RESET has cleared, with no START since", where,
                               results[index].data));
                break;
              end
          end

          // a withdrawn START must not start a burst later, and every fourth pulse a CLEAR burst follows
          wait_clk(60);
          if (taken % 4 == 1) begin
            start_burst(burst, settings(1, 3, 64, 320, step & 15), 2);
            filled_tag = burst.tag;
            wait_done(burst);
            check_status();
          end
        end else begin
          // a missed pulse leaves STATUS as it was, and a START runs its burst
          missed++;
          for (int index = first; index < results.size(); index++) begin
            logic [31:0] status;
            status = results[index].data;
            if (status[1:0] !== {1'b0, with_start} || status[15:8] !== 8'(frame_count)) begin
              fail($sformatf("%s: STATUS reads %h after a pulse that the core missed: BUSY %0d, CORE_RESET 0 and FRAME_COUNT %0d expected",
                             where, status, with_start, frame_count));
              break;
            end
          end
          if (with_start) begin
            wait_done(pending);
            check_status();
          end
        end
      end
      pulse_watch = 0;
      $display("core_reset_short: %0d pulses taken, %0d missed; CORE_RESET cleared by read %0d at the latest", taken,
               missed, longest);
      if (taken == 0 || missed == 0)
        fail("the pulses were all taken or all missed");
      start_burst(burst, settings(1, 3, 64, 320, 0), 3);
      wait_done(burst);
      check_status();
    endtask


    // Pulses of one and two clk periods, each after a legal core reset and timed from the hclk edge at which
    // CORE_RESET falls again, so that over the sweep the pulse meets every point of the status handshake. A
    // START ends zero to three hclk edges before the last hclk edge ahead of the pulse, so that its
    // configuration request is crossing or has just arrived when the core takes the pulse. An acknowledge
    // raised just before the pulse's reset edge is still in the core's synchronizer at the release, and it must
    // not count for the first report after it. At the nominal periods the handshake never raises the acknowledge
    // within a quarter clk period ahead of a clk edge, so one hclk period after F + 11 is lengthened by up to
    // 0.3 ns, as the drift of two asynchronous clocks would.
    localparam int STALE_OFFSETS = 32;
    localparam int STALE_VARIANTS = 8;
    localparam real STALE_FIRST_NS = 22.6;
    localparam real STALE_STEP_NS = 0.1;
    localparam int STALE_READS = 96;

    task run_stale_ack();
      Burst burst;
      Burst pending;
      bus_op_t ops [$];
      bus_result_t results [$];
      int unsigned filled_tag;
      int taken, with_start, shortest;
      make_scene(0);
      filled_tag = '1;
      taken = 0;
      with_start = 0;
      shortest = STALE_READS;
      start_burst(burst, settings(1, 3, 64, 320, 0), 0);
      wait_done(burst);
      check_status();
      pulse_watch = 1;
      quiet_watch = 1;

      for (int step = 0; step < STALE_VARIANTS * STALE_OFFSETS && !finished; step++) begin
        int offset, variant, phase, delay, lead, after_pulse, set_at, clear_at, start_read;
        real offset_ns, length_ns, stretch_ns;
        string where;
        offset = step / STALE_VARIANTS;
        variant = step % STALE_VARIANTS;
        length_ns = (1 + variant % 2) * clk_period;
        offset_ns = STALE_FIRST_NS + offset * STALE_STEP_NS;
        stretch_ns = 0.1 * (variant / 2);
        phase = (3 * offset + 5 * (variant / 2)) % 8;
        delay = (2 * offset + 4 * variant) % 9;
        lead = (offset + variant / 2) % 4;
        where = $sformatf("stale_ack: pulse of %0.3f ns, %0.1f ns after CORE_RESET fell, START %0d hclk edges before it, hclk at %0d/8 and %0.1f ns late from F + 11, reset %0d clk edges late",
                          length_ns, offset_ns, lead, phase, stretch_ns, delay);

        // hclk edges at (phase + 0.5) / 8 of a clk period after a clk edge. The legal reset then falls a number of
        // clk edges later, which sets where the status handshake stands against both clocks when CORE_RESET falls.
        begin
          real now, stretch;
          @(posedge hclk);
          now = ($realtime - clk_rise_ns + hclk_period) / clk_period;
          stretch = (real'(phase) + 0.5) / 8.0 - (now - $floor(now));
          if (stretch < 0.0)
            stretch += 1.0;
          #0.5;
          hclk_stretch_ns = stretch * clk_period;
          wait_hclk(2);
        end
        wait_clk(delay);
        pulse_taken = 0;
        drive_rst_n(0, 0.13, minimum_reset_ns());
        while (reset_pending)
          @(posedge clk);

        pending = new_burst(settings(1, 3, 64, 320, step & 15));
        if (pending.tag != filled_tag) begin
          fill_slot(pending.tag, 1);
          filled_tag = pending.tag;
        end
        ops = {};
        repeat (STALE_READS) ops.push_back(op(0, STATUS));
        bus_results = {};
        fall_pulse_offset_ns = offset_ns;
        fall_pulse_length_ns = length_ns;
        fall_pulse_lead = lead;
        fall_pulse_stretch_edge = 11;
        fall_pulse_stretch_ns = stretch_ns;
        fall_pulse_start_word = ctrl_word(pending.settings);
        fall_pulse_read = -1;
        fall_pulse_start_read = -1;
        fall_pulse_fired = 0;
        fall_pulse_armed = 1;
        bus_run(ops, results);
        fall_pulse_armed = 0;
        wait_clk(4);
        if (!fall_pulse_fired || fall_pulse_at_ns == 0 || results.size() != STALE_READS) begin
          fail($sformatf("%s: CORE_RESET did not fall in %0d reads after a legal core reset, so no pulse was applied",
                         where, STALE_READS));
          drop_burst(pending);
          continue;
        end
        start_read = fall_pulse_start_read;
        if (start_read < 0)
          fail($sformatf("%s: the START could not be placed among the reads", where));
        else if (results[start_read + 1].data[1:0] !== 2'b01)
          fail($sformatf("%s: STATUS reads %h right after the START: BUSY 1 and CORE_RESET 0 expected", where,
                         results[start_read + 1].data));
        else
          with_start++;

        // CORE_RESET must rise once after the pulse, with BUSY at 0 while it is set
        after_pulse = -1;
        foreach (results[index])
          if (after_pulse < 0 && hclk_edge_ns[results[index].data_edge % EDGE_HISTORY] > fall_pulse_at_ns)
            after_pulse = index;
        set_at = -1;
        clear_at = -1;
        for (int index = fall_pulse_read; index < results.size(); index++) begin
          logic [31:0] status;
          if (index == start_read)
            continue;
          status = results[index].data;
          if (status[1] === 1'b1) begin
            if (index < after_pulse || clear_at >= 0) begin
              fail($sformatf("%s: CORE_RESET reads 1 again at read %0d, not after the pulse", where, index));
              break;
            end
            if (set_at < 0)
              set_at = index;
            if (status[0] !== 1'b0)
              fail($sformatf("%s: STATUS reads %h: BUSY must be 0 while CORE_RESET is 1", where, status));
          end else if (set_at >= 0 && clear_at < 0) begin
            clear_at = index;
          end
        end

        if (!pulse_taken) begin
          // a missed pulse leaves the START to run
          if (start_read >= 0) begin
            wait_done(pending);
            check_status();
          end
          continue;
        end
        taken++;
        if (set_at < 0) begin
          logic [31:0] status;
          int polls;
          fail($sformatf("%s: the core took the pulse (shift_ready fell) but none of the %0d back-to-back STATUS reads after it gave CORE_RESET = 1",
                         where, results.size() - after_pulse));
          polls = 0;
          do begin
            read_status(status);
            polls++;
          end while (status[0] !== 1'b0 && polls < 200 && !finished);
          if (status[0] !== 1'b0)
            fail($sformatf("%s: BUSY stays 1 after the pulse, with the START lost", where));
        end else if (clear_at < 0) begin
          expect_core_reset_over(where);
        end else begin
          logic [31:0] status;
          status = results[clear_at].data;
          if (clear_at - set_at < shortest)
            shortest = clear_at - set_at;
          if (status[0] !== 1'b0 || status[15:8] !== 8'd0 || status[3:2] !== 2'b00)
            fail($sformatf("%s: STATUS reads %h once CORE_RESET has cleared; BUSY, FRAME_COUNT, CADENCE and NOSHIFT must be 0",
                           where, status));
          for (int index = clear_at + 1; index < results.size(); index++)
            if (results[index].data[1:0] !== 2'b00) begin
              fail($sformatf("%s: STATUS reads %h after CORE_RESET has cleared, with no START since", where,
                             results[index].data));
              break;
            end
        end

        // the withdrawn START must not start a burst after the release
        wait_clk(40);
        if (set_at >= 0)
          bus_expect(STATUS, 32'h0, 32'h3);
      end
      pulse_watch = 0;
      quiet_watch = 0;
      quiet = 0;
      $display("stale_ack: %0d pulses taken, %0d with a START in flight; CORE_RESET read 1 in %0d reads at the fewest",
               taken, with_start, shortest);
      if (taken == 0 || with_start == 0)
        fail("stale_ack: no pulse with a START in flight was taken");
      start_burst(burst, settings(1, 3, 64, 320, 0), 2);
      wait_done(burst);
      check_status();
    endtask

    // hresetn held low for longer than a whole burst, taking effect one to three hclk edges after the START.
    // Status reports are still taken during the reset, so BUSY has fallen by the release and the first transfer
    // served can start the next burst. At one edge the START's address phase already meets hresetn low, so
    // that START is ignored and the next burst takes its table.
    localparam int LONG_BUS_RESET_CYCLES = 700;
    localparam int MID_BUS_RESET_CYCLES = 100;
    localparam int LONG_READS = 24;

    // Reads from the first transfer served after hresetn: FRAME_COUNT reads 0 until the first report and then
    // the core's count, and BUSY reads 1 only after the START at start_read
    function void check_after_bus_reset(input bus_result_t results [$], input int start_read, input string where);
      bit counted;
      bit reported;
      counted = 0;
      reported = 0;
      foreach (results[index]) begin
        logic [31:0] status;
        if (index == start_read)
          continue;
        status = results[index].data;
        if (status[1] !== 1'b0)
          fail($sformatf("%s: STATUS reads %h at read %0d after hresetn: CORE_RESET must be 0", where, status, index));
        if (status[0] !== (start_read >= 0 && index > start_read))
          fail($sformatf("%s: STATUS reads %h at read %0d after hresetn: BUSY must be %0d", where, status, index,
                         start_read >= 0 && index > start_read));
        if (status[15:8] === 8'(frame_count) && frame_count != 0)
          counted = 1;
        else if ((status[15:8] !== 8'd0 || counted) && !reported) begin
          reported = 1;
          fail($sformatf("%s: FRAME_COUNT reads %0d at read %0d after hresetn, expected 0 until the first report and then %0d",
                         where, status[15:8], index, frame_count));
        end
      end
      if (!counted)
        fail($sformatf("%s: FRAME_COUNT still reads 0 %0d transfers after hresetn", where, results.size()));
    endfunction

    task run_long_hresetn();
      int shifts [BLOCKS];
      Burst burst;
      Burst next;
      bus_result_t results [$];
      bus_op_t ops [$];
      logic [31:0] status;
      int frame;
      make_scene(0);
      first_burst(0);
      frame = 1;
      random_shifts(shifts, frame);
      move_targets(shifts);
      queue_table(shifts, frame);
      wait_shift_queue_empty();

      for (int after = 1; after <= 3; after++) begin
        int unsigned write_edge;
        int start_read;
        config_t value;
        string where;
        where = $sformatf("long_hresetn: hresetn in effect %0d hclk edges after START, low for %0d cycles", after,
                          LONG_BUS_RESET_CYCLES);
        $display("%s", where);
        value = settings(0, 4 + after, 31 - after, 320, frame);
        configure(value);
        @(posedge hclk);
        #0.5;
        write_edge = bus_cycle + 4;
        bus_reset_edge = write_edge + after - 3;
        bus_reset_cycles = LONG_BUS_RESET_CYCLES;
        bus_reset_armed = 1;
        shift_pause = 1;
        burst = new_burst(value);
        fill_slot(burst.tag, frame);
        write_ctrl_at(write_edge, ctrl_word(value));
        if (after == 1) begin
          drop_burst(burst);
          shift_pause = 0;
        end else begin
          resume_shifts(burst);
          wait_done(burst);
          if (burst.noshift)
            fail($sformatf("%s: table %0d was not used", where, frame));

          // the next frame's table goes in while hresetn is still low
          frame++;
          random_shifts(shifts, frame);
          move_targets(shifts);
          queue_table(shifts, frame);
          wait_shift_queue_empty();
          if (!bus_reset_running)
            fail($sformatf("%s: hresetn rose before the burst and the next table were done", where));
        end
        while (bus_reset_armed || bus_reset_running)
          @(posedge hclk);
        wait_hclk(1);

        // The first transfer served is a START, or a read and then the START. The read shows BUSY 0 after an
        // ignored START.
        start_read = after == 3 ? 0 : 1;
        next = new_burst(settings(0, 3, 64, 0, frame));
        fill_slot(next.tag, frame);
        ops = {};
        for (int index = 0; index < LONG_READS; index++)
          ops.push_back(index == start_read ? op(1, CTRL, ctrl_word(next.settings)) : op(0, STATUS));
        bus_run(ops, results);
        if (results.size() != LONG_READS)
          fail($sformatf("%s: %0d of %0d transfers after hresetn completed", where, results.size(), LONG_READS));
        else
          check_after_bus_reset(results, start_read, where);
        wait_done(next);
        if (next.checked == 0)
          drop_burst(next);
        else if (next.noshift)
          fail($sformatf("%s: table %0d, sent during hresetn, was not used", where, frame));
        check_status();
        frame++;
        random_shifts(shifts, frame);
        move_targets(shifts);
        queue_table(shifts, frame);
        wait_shift_queue_empty();
      end

      // hresetn released while the burst runs: BUSY reads 1 until it ends, and FRAME_COUNT 0 until the first report
      begin
        string where;
        int unsigned count_before;
        bit counted;
        int polls;
        where = $sformatf("long_hresetn: hresetn low for %0d cycles from group 100", MID_BUS_RESET_CYCLES);
        $display("%s", where);
        start_burst(burst, settings(0, 3, 64, 320, frame), frame);
        count_before = frame_count;
        wait_group(burst, 100);
        bus_reset_edge = bus_cycle;
        bus_reset_cycles = MID_BUS_RESET_CYCLES;
        bus_reset_armed = 1;
        while (bus_reset_armed || bus_reset_running)
          @(posedge hclk);
        wait_hclk(2);
        if (burst.checked == GROUPS)
          fail($sformatf("%s: the burst ended during hresetn", where));
        counted = 0;
        polls = 0;
        do begin
          read_status(status);
          polls++;
          if (status[0] !== 1'b1 && !(requests_of_group0 > burst.tag && last_request_group == GROUPS - 1))
            fail($sformatf("%s: STATUS reads %h while the burst runs (last request group %0d)", where, status,
                           last_request_group));
          if (status[15:8] !== 8'd0 && status[15:8] !== 8'(count_before) && status[15:8] !== 8'(count_before + 1)
              || counted && status[15:8] === 8'd0)
            fail($sformatf("%s: FRAME_COUNT reads %0d, expected 0 until the first report and then %0d or %0d", where,
                           status[15:8], count_before, count_before + 1));
          counted |= status[15:8] !== 8'd0;
        end while (status[0] === 1'b1 && polls < 400 && !finished);
        if (status[0] !== 1'b0)
          fail($sformatf("%s: STATUS.BUSY never fell", where));
        wait_done(burst);
        if (burst.noshift)
          fail($sformatf("%s: table %0d was not used", where, frame));
        check_status();
      end
    endtask

    // A burst without a table sets NOSHIFT at its group 0, and a minimum core reset falls a few edges after
    // that, while the report with the event is crossing. The event must not show, during CORE_RESET or after it.
    task run_report_reset();
      Burst burst;
      int edges [5] = '{1, 4, 8, 13, 19};
      bus_op_t ops [$];
      bus_result_t results [$];
      logic [31:0] status;
      make_scene(0);
      foreach (edges[step]) begin
        string where;
        int set_at, clear_at;
        where = $sformatf("report_reset: minimum core reset falling after edge c + %0d of a burst without a table",
                          edges[step]);
        $display("%s", where);
        start_burst(burst, settings(1, 3, 64, 320, 2 * step), 2 * step);
        wait_done(burst);
        check_status();
        start_burst(burst, settings(0, 3, 64, 320, 2 * step + 1), 2 * step + 1, 1, 0);
        wait_activated(burst);
        #0.05;
        while (int'(cycle) < group0_edge(burst) + edges[step])
          @(posedge clk);
        reset_level = 0;
        reset_delay_ns = 0.13;
        reset_hold_ns = minimum_reset_ns();
        reset_requests++;
        ops = {};
        repeat (40) ops.push_back(op(0, STATUS));
        bus_run(ops, results);
        if (results.size() != 40)
          fail($sformatf("%s: %0d of 40 reads completed", where, results.size()));
        set_at = -1;
        clear_at = -1;
        foreach (results[index]) begin
          status = results[index].data;
          if (status[1] === 1'b1 && set_at < 0)
            set_at = index;
          if (status[1] !== 1'b1 && set_at >= 0 && clear_at < 0)
            clear_at = index;
          if (set_at >= 0 && (status[0] !== 1'b0 || status[3:2] !== 2'b00 || status[15:8] !== 8'd0))
            fail($sformatf("%s: STATUS reads %h at read %0d, %s CORE_RESET: BUSY, NOSHIFT, CADENCE and FRAME_COUNT must be 0",
                           where, status, index, clear_at < 0 ? "during" : "after"));
          if (clear_at >= 0 && status[1] !== 1'b0)
            fail($sformatf("%s: CORE_RESET rises again at read %0d", where, index));
        end
        if (set_at < 0)
          fail($sformatf("%s: CORE_RESET never read 1", where));
        else if (clear_at < 0)
          expect_core_reset_over(where);
        wait_clk(100);
        bus_expect(STATUS, 32'h0);
        shift_pause = 0;
      end
      start_burst(burst, settings(1, 3, 64, 320, 10), 10);
      wait_done(burst);
      check_status();
    endtask

    // After a core reset the estimator sends the second burst's table once the first burst's depth_first word
    // has been offered. A table sent earlier loses its first beats to the reset's empty shadow.
    task run_table_after_reset();
      int shifts [BLOCKS];
      Burst burst;
      Burst second;
      string where;
      make_scene(0);

      // a table in use before the reset
      start_burst(burst, settings(1, 3, 64, 320, 3), 0);
      random_shifts(shifts, 4);
      move_targets(shifts);
      queue_table(shifts, 4);
      wait_shift_queue_empty();
      wait_done(burst);
      check_status();
      start_burst(burst, settings(0, 3, 64, 320, 4), 1);
      check_used(burst, 1, "table_after_reset: before the core reset");
      wait_done(burst);
      check_status();

      // table 6 from the first burst's depth_first word on
      where = "table_after_reset: table 6 from the depth_first word of frame 5";
      $display("%s", where);
      core_reset(minimum_reset_ns());
      wait_idle_core();
      random_shifts(shifts, 6);
      first_word_beats = {};
      for (int beat = 0; beat < 8; beat++)
        first_word_beats.push_back(table_beat(shifts, beat, 6));
      first_word_armed = 1;
      start_burst(burst, settings(1, 3, 64, 320, 5), 2);
      check_used(burst, 0, where);
      wait_done(burst);
      check_group0_edge(burst);
      if (first_word_armed)
        fail($sformatf("%s: no depth_first word was offered", where));
      else if (int'(first_word_cycle) != group0_edge(burst) + 11)
        fail($sformatf("%s: the depth_first word was first offered after edge c + %0d, not c + 11", where,
                       int'(first_word_cycle) - group0_edge(burst)));
      first_word_armed = 0;
      wait_shift_queue_empty();
      check_status();
      move_targets(shifts);
      start_burst(second, settings(0, 3, 64, 320, 6), 3);
      check_used(second, 1, where);
      wait_done(second);
      check_status();

      // table 8 right after the START of frame 7, the first burst after the reset
      where = "table_after_reset: table 8 right after the START of frame 7";
      $display("%s", where);
      core_reset(minimum_reset_ns());
      wait_idle_core();
      random_shifts(shifts, 8);
      start_burst(burst, settings(1, 3, 64, 320, 7), 4, 1, 0);
      queue_table(shifts, 8);
      shift_pause = 0;
      wait_shift_queue_empty();
      wait_done(burst);
      check_status();
      start_burst(second, settings(0, 3, 64, 320, 8), 5);
      check_used(second, 0, where);
      wait_done(second);
      check_status();

      // table 10 from the request of group 0 of frame 9, so that the switch event falls inside the table
      where = "table_after_reset: table 10 from the group 0 request of frame 9";
      $display("%s", where);
      core_reset(minimum_reset_ns());
      wait_idle_core();
      random_shifts(shifts, 10);
      start_burst(burst, settings(1, 3, 64, 320, 9), 6, 1, 0);
      wait_group(burst, 0);
      queue_table(shifts, 10);
      shift_pause = 0;
      wait_shift_queue_empty();
      wait_done(burst);
      check_status();
      start_burst(second, settings(0, 3, 64, 320, 10), 7);
      check_used(second, 0, where);
      wait_done(second);
      check_status();

      // a whole table then opens the port again
      random_shifts(shifts, 11);
      move_targets(shifts);
      queue_table(shifts, 11);
      wait_shift_queue_empty();
      start_burst(burst, settings(0, 3, 64, 320, 11), 8);
      check_used(burst, 1, "table_after_reset: table 11 after the partial tables");
      wait_done(burst);
      check_status();
    endtask

  endclass

  Stimulus stimulus = new;

  initial begin : main
    stimulus.power_on();
    foreach (test_parts[index]) begin
      if (index > 0)
        stimulus.restart_core(test_parts[index]);
      case (test_parts[index])
        "workload": stimulus.run_workload();
        "backpressure": stimulus.run_backpressure();
        "core_reset": stimulus.run_core_reset();
        "ahb_reset": stimulus.run_ahb_reset();
        "shift_table": stimulus.run_shift_table();
        "clear_window": stimulus.run_clear_window();
        "cadence": stimulus.run_cadence();
        "ahb": stimulus.run_ahb();
        "decay": stimulus.run_decay();
        "confidence": stimulus.run_confidence();
        "confidence_window": stimulus.run_confidence_window();
        "echo": stimulus.run_echo();
        "reset_edges": stimulus.run_reset_edges();
        "late_table": stimulus.run_late_table();
        "frame_advance": stimulus.run_frame_advance();
        "switch_edges": stimulus.run_switch_edges();
        "start_reset_edge": stimulus.run_start_reset_edge();
        "stale_table": stimulus.run_stale_table();
        "core_reset_short": stimulus.run_core_reset_short();
        "stale_ack": stimulus.run_stale_ack();
        "long_hresetn": stimulus.run_long_hresetn();
        "report_reset": stimulus.run_report_reset();
        "table_after_reset": stimulus.run_table_after_reset();
        default: fail($sformatf("no run named %s", test_parts[index]));
      endcase
    end
    stimulus.wait_clk(30);
    if (current_burst() != null)
      fail($sformatf("burst %0d still waits for records", current_burst().number));
    finish_run();
  end

endmodule
