// Behavioural model of the fakeram_256x64 macro for simulation
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  reg [63:0] data;

  // Read data after a write and any access with an unknown enable are left unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      data = wd_in;
      if (slc_fault_pkg::ram256x64_write_mask != '0) begin
        data = data ^ slc_fault_pkg::take_ram256x64(1'b1, $sformatf("%m"));
      end
      memory[addr_in] <= data;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      data = memory[addr_in];
      if (slc_fault_pkg::ram256x64_read_mask != '0) begin
        data = data ^ slc_fault_pkg::take_ram256x64(1'b0, $sformatf("%m"));
      end
      rd_out <= data;
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
