// Behavioural model of the fakeregfile_64x64 macro for simulation
module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  reg [63:0] write_data;
  reg [63:0] read_data;

  // Write
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_data = wdata_in;
      if (slc_fault_pkg::regfile64x64_write_mask != '0) begin
        write_data = write_data ^ slc_fault_pkg::take_regfile64x64(1'b1, $sformatf("%m"));
      end
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (write_data & wmask_in);
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 'x;
    end
  end

  // Read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_data = memory[raddr_in];
      if (slc_fault_pkg::regfile64x64_read_mask != '0) begin
        read_data = read_data ^ slc_fault_pkg::take_regfile64x64(1'b0, $sformatf("%m"));
      end
      rdata_out <= read_data;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
