// Receive path in rx_clk

module rx_path
  import gvrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fifo_rst,

  // MAC receive stream
  input  logic [255:0] rx_axis_tdata,
  input  logic [31:0]  rx_axis_tkeep,
  input  logic         rx_axis_tvalid,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tuser,

  // FIFO write
  output logic         wr_en,
  output entry_t       wr_entry,
  input  logic [5:0]   wr_free
);

  logic                 beat_valid;
  logic                 beat_last;
  logic                 beat_user;
  logic [5:0]           beat_count;
  logic [255:0]         beat_data;

  logic                 packet_valid;
  logic [1:0]           packet_type;
  logic [15:0]          packet_port;
  logic [BLOCK_W-1:0]   packet_block;
  logic [ID_W-1:0]      packet_id;
  logic                 packet_extended;
  logic [PAYLOAD_W-1:0] packet_bytes;
  logic [2:0]           packet_shift;

  logic                 config_valid;
  logic [7:0]           config_opcode;
  logic [STREAM_W-1:0]  config_stream;
  logic [2:0]           config_flags;
  logic [15:0]          config_field;
  logic [PAYLOAD_W-1:0] config_bytes;

  logic                 map_write;
  logic [STREAM_W-1:0]  map_write_stream;
  logic                 map_write_enable;
  logic [15:0]          map_write_port;
  logic                 map_hit;
  logic [STREAM_W-1:0]  map_stream;

  logic                 config_busy;
  logic                 command_valid;
  cmd_t                 command;
  logic                 command_taken;

  rx_parse u_parse (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rx_axis_tdata   (rx_axis_tdata),
    .rx_axis_tkeep   (rx_axis_tkeep),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tuser   (rx_axis_tuser),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_count      (beat_count),
    .beat_data       (beat_data),
    .packet_valid    (packet_valid),
    .packet_type     (packet_type),
    .packet_port     (packet_port),
    .packet_block    (packet_block),
    .packet_id       (packet_id),
    .packet_extended (packet_extended),
    .packet_bytes    (packet_bytes),
    .packet_shift    (packet_shift),
    .config_valid    (config_valid),
    .config_opcode   (config_opcode),
    .config_stream   (config_stream),
    .config_flags    (config_flags),
    .config_field    (config_field),
    .config_bytes    (config_bytes)
  );

  rx_stream_map u_map (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (map_write),
    .write_stream  (map_write_stream),
    .write_enable  (map_write_enable),
    .write_port    (map_write_port),
    .lookup_port   (packet_port),
    .lookup_hit    (map_hit),
    .lookup_stream (map_stream)
  );

  rx_config u_config (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .config_valid  (config_valid),
    .config_opcode (config_opcode),
    .config_stream (config_stream),
    .config_flags  (config_flags),
    .config_field  (config_field),
    .config_bytes  (config_bytes),
    .map_write     (map_write),
    .map_stream    (map_write_stream),
    .map_enable    (map_write_enable),
    .map_port      (map_write_port),
    .command_valid (command_valid),
    .command       (command),
    .command_taken (command_taken),
    .busy          (config_busy)
  );

  rx_align u_align (
    .clk             (clk),
    .rst             (rst),
    .fifo_rst        (fifo_rst),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_count      (beat_count),
    .beat_data       (beat_data),
    .packet_valid    (packet_valid),
    .packet_type     (packet_type),
    .packet_block    (packet_block),
    .packet_id       (packet_id),
    .packet_extended (packet_extended),
    .packet_bytes    (packet_bytes),
    .packet_shift    (packet_shift),
    .map_hit         (map_hit),
    .map_stream      (map_stream),
    .config_busy     (config_busy),
    .command_valid   (command_valid),
    .command         (command),
    .command_taken   (command_taken),
    .wr_en           (wr_en),
    .wr_entry        (wr_entry),
    .wr_free         (wr_free)
  );

endmodule
