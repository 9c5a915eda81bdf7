// Record spine register, e11, taking the eight slices' records and collision pulses

module hacc_record_spine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slices_live,

  input  logic [7:0]   rec_valid,
  input  logic [7:0]   rec_first,
  input  logic [255:0] rec_data,
  input  logic [7:0]   collision,

  output logic         record_valid,
  output logic         record_first,
  output logic [255:0] record_data,
  output logic         cadence
);

  logic lanes_valid;
  logic data_clk;

  // Every slice has the same latency, so the lanes always agree
  assign lanes_valid = &rec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      cadence <= 1'b0;
    end else begin
      record_valid <= lanes_valid & slices_live;
      cadence <= (|collision) & slices_live;
    end
  end

  hacc_icg u_gate (
    .clk     (clk),
    .en      (lanes_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    record_first <= &rec_first;
    record_data <= rec_data;
  end

endmodule
