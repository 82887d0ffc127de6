// Configuration command queue

module rx_config
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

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

  logic [1:0]                       head;
  logic [1:0]                       tail;
  logic [2:0]                       count;
  logic                             push;
  logic                             pop;
  logic [DEPTH-1:0]                 is_stream;
  logic [DEPTH-1:0][STREAM_W-1:0]   stream;
  logic [DEPTH-1:0][2:0]            flags;
  logic [DEPTH-1:0][15:0]           field;
  logic [DEPTH-1:0][PAYLOAD_W-1:0]  payload_bytes;
  logic [2:0]                       head_flags;

  // Queue the known opcodes while there is room
  assign push = config_valid && count != 3'(DEPTH) && (config_opcode == OP_MAP || config_opcode == OP_STREAM);

  // Gate each queue entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && tail == 2'(i);

    gvrx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      is_stream[i] <= config_opcode == OP_STREAM;
      stream[i] <= config_stream;
      flags[i] <= config_flags;
      field[i] <= config_field;
      payload_bytes[i] <= config_bytes;
    end
  end

  // Write the map from the head at once, hand a stream command to the FIFO writer
  assign busy = count != '0;
  assign map_write = busy && !is_stream[head];
  assign map_stream = stream[head];
  assign head_flags = flags[head];
  assign map_enable = head_flags[0];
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
