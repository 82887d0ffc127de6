// Stream context table

module stream_context
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // lookup of one stream; entry and format hold from entry_ready until the next lookup
  input  logic                lookup,
  input  logic [STREAM_W-1:0] lookup_stream,
  output logic                entry_ready,
  output logic [183:0]        entry,
  output logic [2:0]          entry_format,

  // write of one entry, held until store_ready
  input  logic                store,
  input  logic [STREAM_W-1:0] store_stream,
  input  logic [183:0]        store_entry,
  output logic                store_ready,

  // stream settings command
  input  logic                configure,
  input  logic [STREAM_W-1:0] configure_stream,
  input  logic [2:0]          configure_format,

  output logic [STREAMS-1:0]  enabled
);

  logic                buffer_full;
  logic [STREAM_W-1:0] buffer_stream;
  logic [183:0]        buffer_entry;
  logic                waiting;
  logic [STREAM_W-1:0] waiting_stream;
  logic                issue_write;
  logic                issue_read;
  logic [STREAM_W-1:0] read_stream;
  logic [STREAM_W-1:0] port_addr;
  logic                read_q1;
  logic                read_q2;
  logic [2:0]          format_table [STREAMS];

  // The write buffer wins the port, so a lookup returns every store accepted up to its own cycle.
  assign store_ready = !buffer_full;
  assign issue_write = buffer_full;
  assign read_stream = waiting ? waiting_stream : lookup_stream;
  assign issue_read = (lookup | waiting) & !buffer_full & !store;
  assign port_addr = issue_write ? buffer_stream : read_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= store & store_ready;
    end
  end

  // the buffer drives the macro data in the cycle after its write
  always_ff @(posedge clk) begin
    if (store & store_ready) begin
      buffer_stream <= store_stream;
      buffer_entry <= store_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (lookup | waiting) & !issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      waiting_stream <= lookup_stream;
    end
  end

  gvrx_context_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (issue_read),
    .write   (issue_write),
    .addr    (port_addr),
    .wdata   (buffer_entry),
    .rdata   (entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      read_q1 <= issue_read;
      read_q2 <= read_q1;
      if (lookup) begin
        entry_ready <= 1'b0;
      end else if (read_q2) begin
        entry_ready <= 1'b1;
      end
    end
  end

  // enable vector and formats
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= '0;
    end else if (configure) begin
      enabled[configure_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (configure) begin
      format_table[configure_stream] <= configure_format;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      entry_format <= format_table[read_stream];
    end
  end

endmodule
