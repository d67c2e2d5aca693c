// Reset synchronizers, partition retiming and the core reset flag.
// Each reset pin goes through a plain two-flop chain in its own domain. The core
// reset then takes one retiming register per partition and one more stage inside,
// and the top's own logic takes the same two stages, so release lands in one cycle
// everywhere. Ports close on the registered reset of the logic behind them, never
// on a synchronizer's first stage.
module wcb_reset_control (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic [7:0] slice_rst_n,
  output logic [7:0] band_rst_n,
  output logic       east_rst_n,
  output logic       core_reset_flag,
  output logic       axi_logic_rst_n
);

  logic core_sync_n;
  logic east_retime_n;

  // Core reset on clk
  wcb_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // One retiming register above each partition, then the stage that matches the
  // partition's own input register for the band's logic above it. The retiming
  // registers all take the same input, and each must stay a cell of its own at
  // its partition, so they are kept from being merged.
  for (genvar s = 0; s < 8; s++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= core_sync_n;
    end

    always_ff @(posedge clk) begin
      band_rst_n[s] <= slice_rst_n[s];
    end
  end

  // The same two stages for the east end of the band
  (* keep *)
  always_ff @(posedge clk) begin
    east_retime_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    east_rst_n <= east_retime_n;
  end

  // High from the first cycle in which the logic is in reset until one cycle
  // after it has left, so at least two clk cycles, and axi_clk always samples it
  always_ff @(posedge clk) begin
    core_reset_flag <= ~(east_retime_n & east_rst_n);
  end

  // AXI reset on axi_clk
  wcb_sync u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_logic_rst_n)
  );

endmodule
