// Depth bin and confidence of the finished pixel

module hacc_slice_record (
  input  logic [15:0] window,
  input  logic [4:0]  peak_index,
  input  logic [4:0]  target,
  input  logic        confidence_allowed,
  input  logic [7:0]  confidence_up,
  output logic [15:0] depth,
  output logic [7:0]  confidence,
  output logic [3:0]  record_confidence
);

  logic [5:0] distance;
  logic       near;

  assign depth = window + 16'(peak_index);

  assign distance = {1'b0, peak_index} - {1'b0, target};
  assign near = (distance == 6'd0) | (distance == 6'd1) | (distance == 6'h3f);

  assign confidence = (confidence_allowed & near) ? confidence_up : 8'd0;
  assign record_confidence = (|confidence[7:4]) ? 4'hf : confidence[3:0];

endmodule
