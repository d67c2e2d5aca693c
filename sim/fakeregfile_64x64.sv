// Behavioural model of the kit's 64x64 register file, with the ports of its LEF and Liberty.
// Read data changes only after a read; a write takes the bits whose mask bit is set.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import wcb_macro_writes_pkg::*;

  logic [63:0] memory [64];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Only the top bench reads the count. It compares it with the writes that
  // its beats and merges call for, since a write that repeats the last one
  // shows at no port.
  int memory_number;

  initial memory_number = add_memory($sformatf("%m"));

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      count_write(memory_number);
    end
  end

endmodule
