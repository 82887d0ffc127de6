// Stream context memory

module gvrx_context_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [4:0]   addr,
  input  logic [183:0] wdata,
  output logic [183:0] rdata
);

  logic         enable_q;
  logic         write_q;
  logic [4:0]   addr_q;
  logic         read_q;
  logic         capture_q;
  logic [183:0] macro_out;

  // register the controls; wdata must come from a register and hold in the cycle after write
  always_ff @(posedge clk) begin
    enable_q <= read | write;
    write_q <= write;
    addr_q <= addr;
  end

  // four macros side by side
  for (genvar i = 0; i < 4; i++) begin : g_macro
    fakeram_32x46 u_ram (
      .rd_out  (macro_out[46*i +: 46]),
      .addr_in (addr_q),
      .we_in   (write_q),
      .wd_in   (wdata[46*i +: 46]),
      .clk     (clk),
      .ce_in   (enable_q)
    );
  end

  // capture the output only in the cycle after a read, because the model drives X when ce_in is low
  always_ff @(posedge clk) begin
    read_q <= read;
    capture_q <= read_q;
  end

  // Gate the read word
  logic read_load;
  logic read_clk;

  assign read_load = capture_q;

  gvrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_out;
  end

endmodule
