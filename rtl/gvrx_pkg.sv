// GVRX shared types and sizes

package gvrx_pkg;

  // sizes
  localparam int LANES        = 16;
  localparam int STREAMS      = 32;
  localparam int STREAM_W     = 5;
  localparam int FIFO_DEPTH   = 32;
  localparam int FIFO_ADDR_W  = 5;
  localparam int SLOTS        = 16;
  localparam int SLOT_W       = 4;
  localparam int RESIDUE_W    = 11;
  localparam int ID_W         = 24;
  localparam int BLOCK_W      = 16;
  localparam int LINE_W       = 16;
  localparam int TUSER_W      = 40;
  localparam int PAYLOAD_W    = 14;

  // reserved EtherType of configuration frames
  localparam logic [15:0] CONFIG_ETHERTYPE = 16'h88B5;

  // configuration opcodes
  localparam logic [7:0] OP_MAP    = 8'h01;
  localparam logic [7:0] OP_STREAM = 8'h02;

  // pixel format codes
  localparam logic [2:0] FMT_MONO8         = 3'd0;
  localparam logic [2:0] FMT_MONO10P       = 3'd1;
  localparam logic [2:0] FMT_MONO12P       = 3'd2;
  localparam logic [2:0] FMT_MONO10PACKED  = 3'd3;
  localparam logic [2:0] FMT_MONO12PACKED  = 3'd4;

  // stream settings ranges
  localparam logic [15:0] WIDTH_MIN   = 16'd16;
  localparam logic [15:0] PAYLOAD_MIN = 16'd2;
  localparam logic [15:0] PAYLOAD_MAX = 16'd9000;

  // FIFO entry kinds
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_DESC    = 2'd1;
  localparam logic [1:0] KIND_CMD     = 2'd2;

  // GVSP packet types carried in a descriptor
  localparam logic [1:0] PKT_LEADER  = 2'd0;
  localparam logic [1:0] PKT_PAYLOAD = 2'd1;
  localparam logic [1:0] PKT_TRAILER = 2'd2;

  // sideband of one FIFO half entry
  typedef struct packed {
    logic [1:0] kind;
    logic       sop;
    logic       eop;
    logic       bad;
    logic [4:0] count;
  } side_t;

  typedef struct packed {
    logic [127:0] data;
    side_t        side;
  } half_t;

  typedef struct packed {
    half_t high;
    half_t low;
  } entry_t;

  // descriptor, in the low half of a descriptor entry
  typedef struct packed {
    logic [49:0]          spare;
    logic [PAYLOAD_W-1:0] payload_bytes;
    logic [31:0]          packet_id;
    logic [15:0]          block_id;
    logic [7:0]           reserved;
    logic                 extended;
    logic [1:0]           packet_type;
    logic [STREAM_W-1:0]  stream;
  } desc_t;

  // stream settings command, in the low half of a command entry
  typedef struct packed {
    logic [81:0]          spare;
    logic [PAYLOAD_W-1:0] payload_bytes;
    logic [15:0]          width;
    logic [2:0]           format;
    logic [4:0]           reserved;
    logic [STREAM_W-1:0]  stream;
    logic [2:0]           opcode;
  } cmd_t;

  // core_fetch to unpack, one a cycle, in order
  typedef struct packed {
    logic                 valid;
    logic                 beat;
    logic [127:0]         data;
    logic [7:0]           nbits;
    logic [2:0]           format;
    logic [3:0]           shift;
    logic                 load;
    logic [RESIDUE_W-1:0] load_bits;
    logic [4:0]           pixels;
    logic                 parity;
    logic                 tail;
    logic [STREAM_W-1:0]  stream;
    logic [3:0]           fill;
    logic                 eol;
    logic [4:0]           eol_at;
    logic [SLOT_W-1:0]    slot;
    logic                 restore;
    logic                 flush;
    logic                 flush_final;
  } beat_cmd_t;

  // residue left by the last beat of a packet, from unpack
  typedef struct packed {
    logic                 valid;
    logic [STREAM_W-1:0]  stream;
    logic [RESIDUE_W-1:0] bits;
  } tail_t;

  // burst handed to dma_out once all its words are planned
  typedef struct packed {
    logic                 frame_end;
    logic [15:0]          width;
    logic [15:0]          offset;
    logic [LINE_W-1:0]    line;
    logic [4:0]           last_pixels;
    logic [3:0]           first_fill;
    logic [3:0]           words;
    logic                 group;
    logic [STREAM_W-1:0]  stream;
  } burst_t;

  // line-buffer word writes, one port a bank
  typedef struct packed {
    logic                 en;
    logic [7:0]           addr;
    logic [255:0]         data;
    logic                 final_word;
  } lb_write_t;

endpackage
