// Miter of hacc_ahb_regs, release 1.3 (regs_r13) against the source tree (regs_r14)

module registers_miter (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        busy,
  input  logic        core_reset,
  input  logic [7:0]  frame_count,
  input  logic        cadence_set,
  input  logic        noshift_set
);
  // Every register of the block has a reset, so the copies start free and are reset at the first edge.
  reg started = 1'b0;
  always @(posedge hclk) started <= 1'b1;
  always @* if (!started) assume (!hrst_n);

  // No transfer addresses CONF_MIN (offset 0x018), which release 1.3 answers with ERROR.
  always @* if (hsel && htrans[1] && hready) assume (haddr[4:2] != 3'd6);

  wire [31:0] r13_hrdata, r14_hrdata;
  wire        r13_hreadyout, r14_hreadyout, r13_hresp, r14_hresp;
  wire        r13_ctrl_clear, r14_ctrl_clear;
  wire [3:0]  r13_ctrl_frame, r14_ctrl_frame;
  wire [2:0]  r13_decay, r14_decay;
  wire [9:0]  r13_occ_mass, r14_occ_mass;
  wire [15:0] r13_window, r14_window;
  wire [9:0]  r14_conf_min;
  wire        r13_config_write, r14_config_write;
  wire        r13_start_accept, r14_start_accept;
  wire        r13_start_clear, r14_start_clear;
  wire [3:0]  r13_start_frame, r14_start_frame;
  wire        r13_data_valid, r14_data_valid, r13_data_write, r14_data_write;
  wire [2:0]  r13_data_reg, r14_data_reg;
  wire        r13_error_first, r14_error_first, r13_error_second, r14_error_second;
  wire        r13_ctrl_enable, r14_ctrl_enable, r13_bus_error, r14_bus_error;
  wire        r13_cadence, r14_cadence, r13_noshift, r14_noshift;

  regs_r13 u_r13 (
    .hclk(hclk), .hrst_n(hrst_n), .hsel(hsel), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
    .haddr(haddr), .hwdata(hwdata), .hready(hready), .hrdata(r13_hrdata),
    .hreadyout(r13_hreadyout), .hresp(r13_hresp), .ctrl_clear(r13_ctrl_clear),
    .ctrl_frame(r13_ctrl_frame), .decay(r13_decay), .occ_mass(r13_occ_mass), .window(r13_window),
    .config_write(r13_config_write), .start_accept(r13_start_accept),
    .start_clear(r13_start_clear), .start_frame(r13_start_frame), .busy(busy),
    .core_reset(core_reset), .frame_count(frame_count), .cadence_set(cadence_set),
    .noshift_set(noshift_set), .data_valid(r13_data_valid), .data_write(r13_data_write),
    .data_reg(r13_data_reg), .error_first(r13_error_first), .error_second(r13_error_second),
    .ctrl_enable(r13_ctrl_enable), .cadence(r13_cadence), .noshift(r13_noshift),
    .bus_error(r13_bus_error));

  regs_r14 u_r14 (
    .hclk(hclk), .hrst_n(hrst_n), .hsel(hsel), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
    .haddr(haddr), .hwdata(hwdata), .hready(hready), .hrdata(r14_hrdata),
    .hreadyout(r14_hreadyout), .hresp(r14_hresp), .ctrl_clear(r14_ctrl_clear),
    .ctrl_frame(r14_ctrl_frame), .decay(r14_decay), .occ_mass(r14_occ_mass), .window(r14_window),
    .conf_min(r14_conf_min), .config_write(r14_config_write), .start_accept(r14_start_accept),
    .start_clear(r14_start_clear), .start_frame(r14_start_frame), .busy(busy),
    .core_reset(core_reset), .frame_count(frame_count), .cadence_set(cadence_set),
    .noshift_set(noshift_set), .data_valid(r14_data_valid), .data_write(r14_data_write),
    .data_reg(r14_data_reg), .error_first(r14_error_first), .error_second(r14_error_second),
    .ctrl_enable(r14_ctrl_enable), .cadence(r14_cadence), .noshift(r14_noshift),
    .bus_error(r14_bus_error));

  // ID read in the data phase
  wire id_read = r13_data_valid && !r13_data_write && r13_data_reg == 3'd0;

  always @* begin
    if (started) begin
      // every output of release 1.3
      if (id_read) begin
        a_id: assert (r13_hrdata == 32'h4841_4302 && r14_hrdata == 32'h4841_4303);
      end else begin
        a_hrdata: assert (r13_hrdata == r14_hrdata);
      end
      a_response: assert (r13_hreadyout == r14_hreadyout && r13_hresp == r14_hresp);
      a_config: assert ({r13_ctrl_clear, r13_ctrl_frame, r13_decay, r13_occ_mass, r13_window}
                        == {r14_ctrl_clear, r14_ctrl_frame, r14_decay, r14_occ_mass, r14_window});
      a_config_write: assert (r13_config_write == r14_config_write);
      a_start: assert ({r13_start_accept, r13_start_clear, r13_start_frame}
                       == {r14_start_accept, r14_start_clear, r14_start_frame});
      // the other registers, for the induction
      a_state: assert ({r13_data_valid, r13_data_write, r13_data_reg, r13_error_first,
                        r13_error_second, r13_ctrl_enable, r13_cadence, r13_noshift, r13_bus_error}
                       == {r14_data_valid, r14_data_write, r14_data_reg, r14_error_first,
                           r14_error_second, r14_ctrl_enable, r14_cadence, r14_noshift,
                           r14_bus_error});
    end
  end
endmodule
