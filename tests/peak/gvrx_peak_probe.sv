// Peak pixel rate probe

`timescale 1ns/1ps

module gvrx_peak_probe (
  input logic        clk,
  input logic        rst,
  input logic [2:0]  fifo_avail,
  input logic        dma_valid,
  input logic        dma_ready,
  input logic [31:0] dma_keep
);

  longint occupied = 0;
  longint pixels = 0;

  // Count occupied cycles and pixels taken
  // Cycles in core reset are skipped, because rd_avail holds a random start value until the first edge in reset.
  always @(posedge clk) begin
    if (!rst && fifo_avail != 3'd0) begin
      occupied <= occupied + 1;
    end
    if (dma_valid && dma_ready) begin
      pixels <= pixels + longint'($countones(dma_keep) / 2);
    end
  end

  // Print the counts and the figure
  final begin
    $display("PEAK occupied %0d pixels %0d", occupied, pixels);
    if (occupied != 0) begin
      $display("PEAK pixels_per_cycle %0.2f", real'(pixels) / real'(occupied));
    end
  end

endmodule

bind gvrx gvrx_peak_probe u_peak_probe (
  .clk        (core_gclk),
  .rst        (core_rst),
  .fifo_avail (u_payload_fifo.rd_avail),
  .dma_valid  (dma_axis_tvalid),
  .dma_ready  (dma_axis_tready),
  .dma_keep   (dma_axis_tkeep)
);
