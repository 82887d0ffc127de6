// Four-state reset harness

`timescale 1ns/1ps

module gvrx_reset_tb;

  localparam real CORE_PERIOD = 0.88889;
  localparam real RX_PERIOD = 2.48244;
  localparam real SCAN_PERIOD = 10.0;
  localparam int BEAT_MAX = 4096;
  localparam int REPORT_LIMIT = 10;

  // Every input starts unknown
  logic core_clk;
  logic core_rst_n;
  logic rx_clk;
  logic rx_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic [255:0] rx_axis_tdata;
  logic [31:0] rx_axis_tkeep;
  logic rx_axis_tvalid;
  logic rx_axis_tlast;
  logic rx_axis_tuser;
  wire [255:0] dma_axis_tdata;
  wire [31:0] dma_axis_tkeep;
  wire [39:0] dma_axis_tuser;
  wire dma_axis_tvalid;
  wire dma_axis_tlast;
  logic dma_axis_tready;
  wire [127:0] resend_data;
  wire resend_valid;
  logic resend_ready;

  gvrx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_axis_tdata(rx_axis_tdata),
    .rx_axis_tkeep(rx_axis_tkeep),
    .rx_axis_tvalid(rx_axis_tvalid),
    .rx_axis_tlast(rx_axis_tlast),
    .rx_axis_tuser(rx_axis_tuser),
    .dma_axis_tdata(dma_axis_tdata),
    .dma_axis_tkeep(dma_axis_tkeep),
    .dma_axis_tuser(dma_axis_tuser),
    .dma_axis_tvalid(dma_axis_tvalid),
    .dma_axis_tlast(dma_axis_tlast),
    .dma_axis_tready(dma_axis_tready),
    .resend_data(resend_data),
    .resend_valid(resend_valid),
    .resend_ready(resend_ready)
  );

  // Beat records: idle rx_clk cycles before the beat, tuser, tlast, byte count, data
  logic [287:0] beats [0:BEAT_MAX-1];
  string beat_file = "";
  int beat_count = 0;
  int reset_periods = 16;
  int idle_cycles = 2000;
  int drain_cycles = 4000;

  bit clocks_on = 1'b0;
  bit checking = 1'b0;
  string phase = "start";
  longint core_cycle = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int dma_beats = 0;
  int frame_ends = 0;
  int unknown_side = 0;
  int requests = 0;

  // Start the clocks from unknown
  initial begin
    wait (clocks_on);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    rx_clk = 1'b0;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    wait (clocks_on);
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Check the control outputs in the middle of every core_clk cycle
  // A reduction is used to find unknown bits, because Icarus gives $isunknown true for a concatenation of nets.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles <= checked_cycles + 1;
      if ((^{dma_axis_tvalid, dma_axis_tlast, resend_valid}) === 1'bx) begin
        if (unknown_cycles < REPORT_LIMIT) begin
          $display("XSIM unknown at %0.3f ns (core cycle %0d, %s): dma_axis_tvalid %b dma_axis_tlast %b resend_valid %b",
                   $realtime, core_cycle, phase, dma_axis_tvalid, dma_axis_tlast, resend_valid);
        end
        unknown_cycles <= unknown_cycles + 1;
      end
    end
  end

  // Count the transfers taken
  always @(posedge core_clk) begin
    if (checking && dma_axis_tvalid === 1'b1 && dma_axis_tready === 1'b1) begin
      dma_beats <= dma_beats + 1;
      if (dma_axis_tuser[39] === 1'b1) begin
        frame_ends <= frame_ends + 1;
      end
      if ((^{dma_axis_tkeep, dma_axis_tuser}) === 1'bx) begin
        unknown_side <= unknown_side + 1;
      end
    end
    if (checking && resend_valid === 1'b1 && resend_ready === 1'b1) begin
      requests <= requests + 1;
      $display("XSIM resend request at core cycle %0d: stream %0d, packets %0d to %0d", core_cycle,
               resend_data[52:48], resend_data[23:0], resend_data[47:24]);
    end
  end

  // Drive one receive beat, or an idle cycle with unknown data
  task automatic drive_beat(logic [287:0] record);
    int nbytes;
    nbytes = int'(record[263:256]);
    rx_axis_tdata <= record[255:0];
    rx_axis_tkeep <= (nbytes >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nbytes) - 32'h1);
    rx_axis_tlast <= record[264];
    rx_axis_tuser <= record[265];
    rx_axis_tvalid <= 1'b1;
    @(posedge rx_clk);
  endtask

  task automatic drive_idle();
    rx_axis_tvalid <= 1'b0;
    rx_axis_tdata <= 'x;
    rx_axis_tkeep <= 'x;
    rx_axis_tlast <= 1'bx;
    rx_axis_tuser <= 1'bx;
    @(posedge rx_clk);
  endtask

  initial begin
    void'($value$plusargs("beats=%s", beat_file));
    void'($value$plusargs("count=%d", beat_count));
    void'($value$plusargs("reset_periods=%d", reset_periods));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("drain=%d", drain_cycles));
    if (beat_file != "" && beat_count > 0) begin
      $readmemh(beat_file, beats, 0, beat_count - 1);
    end

    // Assert both resets for the minimum length with the clocks running and the test pins low
    #1.0;
    clocks_on = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    phase = "reset";
    $display("XSIM resets asserted at %0.3f ns for %0d rx_clk periods, every other input unknown", $realtime,
             reset_periods);
    #(reset_periods * RX_PERIOD);

    // Release both and idle the inputs
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    rx_axis_tvalid = 1'b0;
    dma_axis_tready = 1'b1;
    resend_ready = 1'b1;
    checking = 1'b1;
    phase = "idle";
    $display("XSIM resets released at %0.3f ns (core cycle %0d), idle for %0d core cycles", $realtime, core_cycle,
             idle_cycles);
    repeat (idle_cycles) @(posedge core_clk);
    $display("XSIM idle done at core cycle %0d: %0d cycles checked, %0d with an unknown control output",
             core_cycle, checked_cycles, unknown_cycles);

    // Send the frames
    phase = "traffic";
    $display("XSIM sending %0d beats", beat_count);
    @(posedge rx_clk);
    for (int index = 0; index < beat_count; index++) begin
      repeat (int'(beats[index][287:272])) drive_idle();
      drive_beat(beats[index]);
    end
    rx_axis_tvalid <= 1'b0;
    rx_axis_tdata <= 'x;
    rx_axis_tkeep <= 'x;
    rx_axis_tlast <= 1'bx;
    rx_axis_tuser <= 1'bx;
    phase = "drain";
    $display("XSIM frames sent at core cycle %0d, draining for %0d core cycles", core_cycle, drain_cycles);
    repeat (drain_cycles) @(posedge core_clk);

    $display("XSIM checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $display("XSIM %0d DMA beats taken (%0d frame ends, %0d with unknown tkeep or tuser), %0d resend requests taken",
             dma_beats, frame_ends, unknown_side, requests);
    $display("XSIM DONE");
    $finish;
  end

endmodule
