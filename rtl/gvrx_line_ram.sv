// Line-buffer RAM wrapper

module gvrx_line_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // access, registered here before the macro
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,

  // word read, valid three cycles after its access
  output logic [127:0] read_data
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wd;
  logic [127:0] ram_rd;
  logic         reading;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= enable;
      ram_we <= enable && write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= address;
    ram_wd   <= write_data;
  end

  fakeram_256x128 ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Capture the macro output only in the cycle after a read, because the macro drives
  // unknown data after a cycle without an access.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= ram_ce && !ram_we;
    end
  end

  // Gate the read word
  logic read_load;
  logic read_clk;

  assign read_load = reading;

  gvrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_rd;
  end

endmodule
