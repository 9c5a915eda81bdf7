// Behavioural readout macro: returns each requested group two cycles after capture, in request order
`timescale 1ns/1ps
module zone_readout (
  input  logic          clk,
  input  logic          burst_req,
  input  logic [8:0]    pixel_addr,
  output logic          readout_valid,
  output logic [2047:0] readout_data
);
  import hacc_tb_pkg::*;

  typedef struct {
    int unsigned tag;
    int group;
    int unsigned due;
    logic [2047:0] data;
  } request_t;

  request_t waiting[$];
  int unsigned edges = 0;
  int unsigned tag = 0;
  int unsigned held_until = 0;
  int unsigned launch_at [8];
  int bank_at [8];
  int previous_group = -1;
  int unsigned previous_edge = 0;

  initial begin
    readout_valid = 0;
    readout_data = '0;
    for (int index = 0; index < 8; index++) begin
      launch_at[index] = 0;
      bank_at[index] = 0;
    end
  end

  // a group-0 request on the pins, published half a cycle before the edge that captures it
  always @(negedge clk)
    if (burst_req === 1'b1 && pixel_addr === 9'd0 && outputs_defined)
      next_group0_capture = edges + 1;

  always @(posedge clk) begin
    edges++;

    // pair rule and order of requests
    if (pair_check_restart) begin
      previous_group = -1;
      pair_check_restart = 0;
    end
    // nothing is judged before the bench has seen the reset act
    if (burst_req === 1'b1 && outputs_defined) begin
      int group;
      group = int'(pixel_addr);
      if (previous_group >= 0) begin
        int gap;
        gap = int'(edges - previous_edge) - 1;
        if (group != (previous_group + 1) % GROUPS) begin
          $display("ERROR readout model: group %0d requested after group %0d", group, previous_group);
          model_errors++;
        end
        if (group % 2 == 1 && gap != 0) begin
          $display("ERROR readout model: odd group %0d requested %0d cycles after its pair", group, gap);
          model_errors++;
        end
        if (group % 2 == 0 && gap % 2 != 0) begin
          $display("ERROR readout model: pause of %0d cycles before group %0d", gap, group);
          model_errors++;
        end
      end else if (group != 0) begin
        $display("ERROR readout model: a burst began with group %0d", group);
        model_errors++;
      end
      previous_group = group;
      previous_edge = edges;

      if (group == 0) begin
        tag = requests_of_group0;
        capture_edge[tag % SLOTS] = edges;
        requests_of_group0++;
      end
      request_count++;
      last_request_group = group;
      waiting.push_back('{tag, group, edges + 2, fresh[tag % SLOTS][group]});
    end else if (burst_req !== 1'b0 && outputs_defined) begin
      $display("ERROR readout model: burst_req is %b", burst_req);
      model_errors++;
    end

    // return, with an optional stall that breaks the pair rule
    if (waiting.size() != 0 && waiting[0].due <= edges) begin
      if (waiting[0].group == stall_group && held_until == 0 && stall_cycles > 0)
        held_until = edges + stall_cycles;
    end
    if (waiting.size() != 0 && waiting[0].due <= edges && edges >= held_until) begin
      request_t out;
      int bank;
      out = waiting.pop_front();
      bank = out.group % 2;
      readout_valid <= 1;
      readout_data <= out.data;
      launch_edge[out.tag % SLOTS][out.group] = edges;
      collided[out.tag % SLOTS][out.group] = edges > 7 && launch_at[(edges - 7) % 8] == edges - 7 && bank_at[(edges - 7) % 8] == bank;
      if (out.group == 0) begin
        first_launch_edge[out.tag % SLOTS] = edges;
        launches_of_group0++;
      end
      if (out.group == stall_group)
        held_until = 0;
      launch_at[edges % 8] = edges;
      bank_at[edges % 8] = bank;
    end else begin
      readout_valid <= 0;
      readout_data <= {2048{1'bx}};
    end
  end

endmodule
