// AHB-Lite slave and register map. Transfers complete with zero wait states, apart from one taken
// after hresetn rose while the synchronized reset still lasts, which waits with hreadyout low until
// that reset ends and is then served. Unmapped offsets, non-word sizes, unaligned addresses and writes
// to ID get the two-cycle ERROR response and set STATUS.BUSERR. A CTRL write with START and ENABLE is
// accepted only while BUSY and CORE_RESET read 0, and the bridge takes the burst snapshot from that
// same write.

module hacc_ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // configuration
  output logic        ctrl_clear,
  output logic [3:0]  ctrl_frame,
  output logic [2:0]  decay,
  output logic [9:0]  occ_mass,
  output logic [15:0] window,
  output logic [9:0]  conf_min,
  output logic        config_write,
  output logic        start_accept,
  output logic        start_clear,
  output logic [3:0]  start_frame,

  // status
  input  logic        busy,
  input  logic        core_reset,
  input  logic [7:0]  frame_count,
  input  logic        cadence_set,
  input  logic        noshift_set
);

  localparam logic [31:0] ID_VALUE = 32'h4841_4303;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_DECAY = 3'd2;
  localparam logic [2:0] REG_OCC_MASS = 3'd3;
  localparam logic [2:0] REG_WINDOW = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;
  localparam logic [2:0] REG_CONF_MIN = 3'd6;

  // Address phase
  logic       transfer;
  logic [2:0] address_reg;
  logic       address_error;

  assign transfer = hsel & htrans[1] & hready;
  assign address_reg = haddr[4:2];
  assign address_error = (haddr[11:5] != 7'd0) | (address_reg > REG_CONF_MIN) | (haddr[1:0] != 2'd0) |
                         (hsize != 3'b010) | (hwrite & (address_reg == REG_ID));

  logic       data_valid;
  logic       data_error;
  logic       data_write;
  logic [2:0] data_reg;

  // The synchronized reset ends two hclk edges after the pin rises, but AHB-Lite releases
  // HRESETn synchronously and a master may start a transfer in the next cycle. So the address
  // phase is cleared by the pin itself, sampled at the clock edge like any other bus input,
  // and a transfer taken after the pin rose is held until the slave's reset has ended.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data_write <= 1'b0;
      data_reg <= '0;
    end else if (hready) begin
      data_valid <= transfer & ~address_error;
      data_error <= transfer & address_error;
      data_write <= hwrite;
      data_reg <= address_reg;
    end
  end

  // Data phase: wait states while in reset, then either served at once or the two ERROR cycles
  logic data_wait;
  logic data_served;
  logic error_first;
  logic error_second;

  assign data_wait = (data_valid | data_error) & ~hrst_n;
  assign data_served = data_valid & hrst_n;
  assign error_first = data_error & ~error_second & hrst_n;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = ~data_wait & ~error_first;
  assign hresp = error_first | error_second;

  // Data phase writes
  logic write_ctrl;
  logic write_decay;
  logic write_occ_mass;
  logic write_window;
  logic write_status;
  logic write_conf_min;

  assign write_ctrl = data_served & data_write & (data_reg == REG_CTRL);
  assign write_decay = data_served & data_write & (data_reg == REG_DECAY);
  assign write_occ_mass = data_served & data_write & (data_reg == REG_OCC_MASS);
  assign write_window = data_served & data_write & (data_reg == REG_WINDOW);
  assign write_status = data_served & data_write & (data_reg == REG_STATUS);
  assign write_conf_min = data_served & data_write & (data_reg == REG_CONF_MIN);

  assign config_write = write_ctrl | write_decay | write_occ_mass | write_window | write_conf_min;
  assign start_accept = write_ctrl & hwdata[0] & hwdata[2] & ~busy & ~core_reset & hrst_n;
  assign start_clear = hwdata[1];
  assign start_frame = hwdata[7:4];

  logic ctrl_enable;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_clear <= 1'b0;
      ctrl_enable <= 1'b0;
      ctrl_frame <= '0;
      decay <= 3'd3;
      occ_mass <= 10'd64;
      window <= '0;
      conf_min <= 10'd7;
    end else begin
      if (write_ctrl) begin
        ctrl_clear <= hwdata[1];
        ctrl_enable <= hwdata[2];
        ctrl_frame <= hwdata[7:4];
      end
      if (write_decay) begin
        decay <= hwdata[2:0];
      end
      if (write_occ_mass) begin
        occ_mass <= hwdata[9:0];
      end
      if (write_window) begin
        window <= hwdata[15:0];
      end
      if (write_conf_min) begin
        conf_min <= hwdata[9:0];
      end
    end
  end

  // Sticky status; a new event wins over a clear in the same cycle
  logic cadence;
  logic noshift;
  logic bus_error;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      cadence <= 1'b0;
      noshift <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      if (core_reset) begin
        cadence <= 1'b0;
      end else if (cadence_set) begin
        cadence <= 1'b1;
      end else if (write_status & hwdata[2]) begin
        cadence <= 1'b0;
      end

      if (core_reset) begin
        noshift <= 1'b0;
      end else if (noshift_set) begin
        noshift <= 1'b1;
      end else if (write_status & hwdata[3]) begin
        noshift <= 1'b0;
      end

      if (error_first) begin
        bus_error <= 1'b1;
      end else if (write_status & hwdata[4]) begin
        bus_error <= 1'b0;
      end
    end
  end

  // Core status reads as cleared from the first cycle CORE_RESET shows, before the registers follow
  logic [7:0] core_frames;
  logic       core_busy;
  logic       core_cadence;
  logic       core_noshift;

  assign core_frames = core_reset ? 8'd0 : frame_count;
  assign core_busy = busy & ~core_reset;
  assign core_cadence = cadence & ~core_reset;
  assign core_noshift = noshift & ~core_reset;

  // Read data, driven only in the data phase of a read
  always_comb begin
    hrdata = '0;
    if (data_served & ~data_write) begin
      case (data_reg)
        REG_ID:       hrdata = ID_VALUE;
        REG_CTRL:     hrdata = {24'd0, ctrl_frame, 1'b0, ctrl_enable, ctrl_clear, 1'b0};
        REG_DECAY:    hrdata = {29'd0, decay};
        REG_OCC_MASS: hrdata = {22'd0, occ_mass};
        REG_WINDOW:   hrdata = {16'd0, window};
        REG_STATUS:   hrdata = {16'd0, core_frames, 3'd0, bus_error, core_noshift, core_cadence, core_reset, core_busy};
        REG_CONF_MIN: hrdata = {22'd0, conf_min};
        default:      hrdata = '0;
      endcase
    end
  end

endmodule
