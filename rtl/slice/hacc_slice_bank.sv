// Bank port control and read/write collision detection

module hacc_slice_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_valid,
  input  logic [8:0]      read_group,
  input  logic            write_valid,
  input  logic [8:0]      write_group,
  output logic [1:0]      bank_ce,
  output logic [1:0]      bank_we,
  output logic [1:0][7:0] bank_addr,
  output logic            read_dropped,
  output logic            collision
);

  // The ports are decided as the beat enters S0 and its write-back enters the write register,
  // so the SRAM pins are driven straight from flops in the following cycle.
  logic [1:0]      read_here;
  logic [1:0]      write_here;
  logic [1:0][7:0] next_addr;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_here[bank] = read_valid & (read_group[0] == 1'(bank));
      write_here[bank] = write_valid & (write_group[0] == 1'(bank));
      next_addr[bank] = write_here[bank] ? write_group[8:1] : read_group[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_dropped <= 1'b0;
      collision <= 1'b0;
    end else begin
      bank_ce <= read_here | write_here;
      bank_we <= write_here;
      // When a write-back and a read meet in one bank, the write wins and the read is dropped.
      read_dropped <= |(read_here & write_here);
      collision <= read_dropped;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= next_addr;
  end

endmodule
