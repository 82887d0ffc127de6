// Scan shift testbench

`timescale 1ns/1ps

module gvrx_scan_shift_tb;

  parameter int CHAINS = 32;

  localparam real CORE_PERIOD = 0.88889;
  localparam real RX_PERIOD = 2.48244;
  localparam real SCAN_PERIOD = 10.0;

  // Time with scan_clk low after scan_mode and scan_en rise, enough for both controllers to close their fast legs
  localparam real SETTLE = 100.0;

  logic              core_clk;
  logic              rx_clk;
  logic              scan_clk;
  logic              scan_mode;
  logic              scan_en;
  logic              core_rst_n;
  logic              rx_rst_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  string  pattern_name;
  string  result_name;
  integer pattern_file;
  integer result_file;
  integer cycles;
  integer cycle;
  integer status;

  gvrx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_axis_tdata   (256'd0),
    .rx_axis_tkeep   (32'd0),
    .rx_axis_tlast   (1'b0),
    .rx_axis_tuser   (1'b0),
    .rx_axis_tvalid  (1'b0),
    .dma_axis_tdata  (),
    .dma_axis_tkeep  (),
    .dma_axis_tuser  (),
    .dma_axis_tlast  (),
    .dma_axis_tvalid (),
    .dma_axis_tready (1'b0),
    .resend_data     (),
    .resend_valid    (),
    .resend_ready    (1'b0),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Fast clocks, running for the whole test
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  end

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_name) || !$value$plusargs("result=%s", result_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +pattern, +result or +cycles");
      $finish;
    end
    pattern_file = $fopen(pattern_name, "r");
    result_file = $fopen(result_name, "w");
    if (pattern_file == 0 || result_file == 0) begin
      $display("SHIFT ERROR cannot open %s or %s", pattern_name, result_name);
      $finish;
    end

    // Enter shift with scan_clk low. Both resets stay released for the whole test, because the chain flip-flops
    // have no asynchronous reset and take SI while scan_en is high, so a shift needs no reset.
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    scan_in = '0;
    #(SETTLE);

    // Shift one pattern word a cycle, sampling scan_out just before each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      status = $fscanf(pattern_file, "%b\n", scan_in);
      if (status != 1) begin
        $display("SHIFT ERROR pattern file ends at cycle %0d", cycle);
        $finish;
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      $fdisplay(result_file, "%b", scan_out);
      #1.0;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if ((cycle + 1) % 100 == 0) begin
        $display("SHIFT cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    $fclose(result_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
