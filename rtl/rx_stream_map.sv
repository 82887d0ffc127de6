// UDP port to stream map

module rx_stream_map
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // entry write from the configuration queue
  input  logic                write,
  input  logic [STREAM_W-1:0] write_stream,
  input  logic                write_enable,
  input  logic [15:0]         write_port,

  // lookup
  input  logic [15:0]         lookup_port,
  output logic                lookup_hit,
  output logic [STREAM_W-1:0] lookup_stream
);

  logic [STREAMS-1:0] enable;
  logic [STREAMS-1:0][15:0] port;
  logic [STREAMS-1:0] match;
  logic [STREAMS-1:0] lowest;

  // Write one entry
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
    end else if (write) begin
      enable[write_stream] <= write_enable;
    end
  end

  // Gate each port entry
  for (genvar i = 0; i < STREAMS; i++) begin : gen_port
    logic port_load;
    logic port_clk;

    assign port_load = write && write_stream == STREAM_W'(i);

    gvrx_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_load),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port[i] <= write_port;
    end
  end

  // Compare every enabled entry
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      match[i] = enable[i] && (port[i] == lookup_port);
    end
  end

  // Keep the lowest matching index
  assign lowest = match & (~match + STREAMS'(1));
  assign lookup_hit = |match;

  always_comb begin
    lookup_stream = '0;
    for (int i = 0; i < STREAMS; i++) begin
      lookup_stream = lookup_stream | (lowest[i] ? STREAM_W'(i) : '0);
    end
  end

endmodule
