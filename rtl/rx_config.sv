// Configuration command queue

module rx_config
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // configuration frame, with its last beat
  input  logic                config_valid,
  input  logic [7:0]          config_opcode,
  input  logic [STREAM_W-1:0] config_stream,
  input  logic [2:0]          config_flags,
  input  logic [15:0]         config_field,
  input  logic [PAYLOAD_W-1:0] config_bytes,

  // stream map write
  output logic                map_write,
  output logic [STREAM_W-1:0] map_stream,
  output logic                map_enable,
  output logic [15:0]         map_port,

  // stream command toward the FIFO
  output logic                command_valid,
  output cmd_t                command,
  input  logic                command_taken,

  // a command is held, so later packets are dropped
  output logic                busy
);

  localparam int DEPTH = 4;

  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           count;
  logic                 push;
  logic                 pop;
  logic                 is_stream [DEPTH];
  logic [STREAM_W-1:0]  stream [DEPTH];
  logic [2:0]           flags [DEPTH];
  logic [15:0]          field [DEPTH];
  logic [PAYLOAD_W-1:0] payload_bytes [DEPTH];

  // Queue the known opcodes while there is room
  assign push = config_valid && count != 3'(DEPTH) && (config_opcode == OP_MAP || config_opcode == OP_STREAM);

  always_ff @(posedge clk) begin
    if (push) begin
      is_stream[tail] <= config_opcode == OP_STREAM;
      stream[tail] <= config_stream;
      flags[tail] <= config_flags;
      field[tail] <= config_field;
      payload_bytes[tail] <= config_bytes;
    end
  end

  // Write the map from the head at once, hand a stream command to the FIFO writer
  assign busy = count != '0;
  assign map_write = busy && !is_stream[head];
  assign map_stream = stream[head];
  assign map_enable = flags[head][0];
  assign map_port = field[head];
  assign command_valid = busy && is_stream[head];
  assign pop = map_write || command_taken;

  always_comb begin
    command = '0;
    command.opcode = 3'd2;
    command.stream = stream[head];
    command.format = flags[head];
    command.width = field[head];
    command.payload_bytes = payload_bytes[head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
