// Readout sequencer. A START from the bridge, taken while idle, snapshots the configuration with the
// dither and requests groups 0 to 511 from the readout macro in pairs (even then odd on consecutive
// cycles). Pairs start only on even cycles of a free-running parity, so every pause is even, also
// between bursts, and a pair is issued only while the depth FIFO has a credit for every record in
// flight plus the pair. The burst ends when group 511 has been captured in T1.

module hacc_sequencer #(
  parameter int RECORD_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,

  // bridge
  input  logic        start,
  input  logic        config_clear,
  input  logic [3:0]  config_frame,
  input  logic [2:0]  config_decay,
  input  logic [9:0]  config_occ_mass,
  input  logic [15:0] config_window,
  input  logic [9:0]  config_conf_min,
  output logic        busy,
  output logic [7:0]  frame_count,

  // readout macro
  output logic        burst_req,
  output logic [8:0]  pixel_addr,

  // returns and records
  input  logic        last_return,
  input  logic        record_pop,

  // burst snapshot
  output logic        burst_clear,
  output logic [3:0]  burst_frame,
  output logic [2:0]  burst_decay,
  output logic [6:0]  burst_dither,
  output logic [9:0]  burst_occ_mass,
  output logic [15:0] burst_window,
  output logic [9:0]  burst_conf_min
);

  localparam int CREDIT_BITS = $clog2(RECORD_DEPTH + 1);

  logic                   even_slot;
  logic                   odd_pending;
  logic [9:0]             next_group;
  logic [CREDIT_BITS-1:0] credits;
  logic [7:0]             burst_count;
  logic                   start_burst;
  logic                   pair_start;
  logic                   request;

  // START comes from the bridge through the mid-spine stage, so busy rises two edges after the
  // bridge's start register and the first request leaves three or four edges after it.
  assign start_burst = start & ~busy;
  assign pair_start = busy & ~next_group[9] & even_slot & (credits >= CREDIT_BITS'(2));
  assign request = pair_start | odd_pending;

  // Burst state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      burst_count <= '0;
      frame_count <= '0;
    end else begin
      if (start_burst) begin
        busy <= 1'b1;
        burst_count <= burst_count + 8'd1;
      end else if (last_return) begin
        busy <= 1'b0;
      end
      if (last_return) begin
        frame_count <= frame_count + 8'd1;
      end
    end
  end

  // Configuration snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_clear <= 1'b0;
      burst_frame <= '0;
      burst_decay <= '0;
      burst_dither <= '0;
      burst_occ_mass <= '0;
      burst_window <= '0;
      burst_conf_min <= '0;
    end else if (start_burst) begin
      burst_clear <= config_clear;
      burst_frame <= config_frame;
      burst_decay <= config_decay;
      burst_dither <= burst_count[6:0];
      burst_occ_mass <= config_occ_mass;
      burst_window <= config_window;
      burst_conf_min <= config_conf_min;
    end
  end

  // Pair issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_slot <= 1'b1;
      odd_pending <= 1'b0;
      next_group <= '0;
    end else begin
      even_slot <= ~even_slot;
      odd_pending <= pair_start;
      if (start_burst) begin
        next_group <= '0;
      end else if (request) begin
        next_group <= next_group + 10'd1;
      end
    end
  end

  // Credits: free FIFO entries less the records in flight. Pops arrive through the mid-spine stage,
  // two edges after the word left the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RECORD_DEPTH);
    end else begin
      credits <= credits - (pair_start ? CREDIT_BITS'(2) : CREDIT_BITS'(0)) + CREDIT_BITS'(record_pop);
    end
  end

  // Macro request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_req <= 1'b0;
      pixel_addr <= '0;
    end else begin
      burst_req <= request;
      if (request) begin
        pixel_addr <= next_group[8:0];
      end
    end
  end

endmodule
