`timescale 1ps/1fs

// X check of hacc_top after reset. Every register starts at X, both resets are held for a few cycles of
// their own clock and released, and from the release on the control outputs must never be X. A read of
// STATUS must return known data, and one burst with CLEAR runs so that the requests are seen as well.
module hacc_xcheck_tb;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [31:0] ENABLE_CLEAR_START = 32'h0000_0007;
  localparam int GROUPS = 512;

  // ports, at their idle values
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [11:0] haddr = 0;
  logic [31:0] hwdata = 0;
  logic hready = 1;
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
  always #444.45 clk = ~clk;

  initial begin
    #313.7;
    forever #1000 hclk = ~hclk;
  end

  // run control
  int reset_cycles = 8;
  string skip_reset = "";
  bit core_released = 0;
  bit bus_released = 0;
  int unsigned core_cycle = 0;
  int unsigned bus_cycle = 0;
  int unsigned requests = 0;
  int unsigned records = 0;
  int unsigned status_reads = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "bus")
      $fatal(1, "XCHECK: +skip_reset takes core or bus, not %s", skip_reset);
  end

  function automatic void fail(input string text);
    $display("XCHECK FAIL: %s", text);
    $error("X check failed");
    $finish;
  endfunction

  function automatic void expect_known(input string name, input bit unknown, input string clock,
                                       input int unsigned cycle);
    if (unknown)
      fail($sformatf("%s is X at %s cycle %0d after release (%0.3f ns)", name, clock, cycle,
                     $realtime / 1000.0));
  endfunction

  // cycles are counted from the rising edge after each release
  always @(posedge clk) begin
    if (core_released)
      core_cycle++;
    if (core_released && dut.burst_req === 1'b1)
      requests++;
    if (core_released && depth_valid === 1'b1 && depth_ready)
      records++;
  end

  always @(posedge hclk) begin
    if (bus_released)
      bus_cycle++;
  end

  // core outputs, mid-cycle
  always @(negedge clk) begin
    if (core_released) begin
      expect_known("burst_req", $isunknown(dut.burst_req), "clk", core_cycle);
      if (dut.burst_req === 1'b1)
        expect_known("pixel_addr", $isunknown(dut.pixel_addr), "clk", core_cycle);
      expect_known("depth_valid", $isunknown(depth_valid), "clk", core_cycle);
      expect_known("depth_first", $isunknown(depth_first), "clk", core_cycle);
      expect_known("shift_ready", $isunknown(shift_ready), "clk", core_cycle);
    end
  end

  // bus outputs, mid-cycle
  always @(negedge hclk) begin
    if (bus_released) begin
      expect_known("hreadyout", $isunknown(hreadyout), "hclk", bus_cycle);
      expect_known("hresp", $isunknown(hresp), "hclk", bus_cycle);
    end
  end

  // One AHB transfer with no wait states. Signals change 100 ps after the rising edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #100;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;

    @(posedge hclk);
    #100;
    hsel = 0;
    htrans = 0;
    hwrite = 0;
    haddr = 0;
    hwdata = write ? data : 0;

    @(negedge hclk);
    read_data = hrdata;

    @(posedge hclk);
    #100;
    hwdata = 0;
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_transfer(0, STATUS, 0, status);
    status_reads++;
    expect_known("hrdata (STATUS read)", $isunknown(status), "hclk", bus_cycle);
  endtask

  // Resets are asserted from time zero. +skip_reset=core or +skip_reset=bus leaves that pin high
  // throughout, which must make the check fail.
  initial begin : stimulus
    logic [31:0] status;
    logic [31:0] unused;

    if (skip_reset == "core")
      rst_n = 1;
    if (skip_reset == "bus")
      hresetn = 1;

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #100;
        rst_n = 1;
        core_released = 1;
      end
      begin
        repeat (reset_cycles) @(posedge hclk);
        #100;
        hresetn = 1;
        bus_released = 1;
      end
    join

    // idle, then wait for the core to leave reset
    repeat (16) @(posedge hclk);
    read_status(status);
    for (int poll = 0; status[1] && poll < 32; poll++)
      read_status(status);
    if (status[1])
      fail("STATUS.CORE_RESET still reads 1 after 32 reads");

    // one burst with CLEAR, polled to its end
    ahb_transfer(1, CTRL, ENABLE_CLEAR_START, unused);
    read_status(status);
    for (int poll = 0; status[0] && poll < 400; poll++) begin
      repeat (4) @(posedge hclk);
      read_status(status);
    end
    if (status[0])
      fail("STATUS.BUSY still reads 1 after 400 reads");
    repeat (32) @(posedge clk);

    // the burst must have run, or pixel_addr went unchecked
    if (requests != GROUPS)
      fail($sformatf("%0d requests seen instead of %0d", requests, GROUPS));

    repeat (16) @(posedge hclk);
    read_status(status);
    $display("XCHECK run: %0d clk and %0d hclk cycles after release, %0d requests, %0d records, %0d STATUS reads (last 0x%08h)",
             core_cycle, bus_cycle, requests, records, status_reads, status);
    $display("XCHECK PASS: no X on burst_req, pixel_addr, depth_valid, depth_first, shift_ready, hreadyout, hresp or STATUS read data");
    $finish;
  end

  initial begin : watchdog
    #2_000_000;
    fail("watchdog: the run did not end within 2 us");
  end

endmodule
