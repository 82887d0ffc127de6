// Pixel unpacker

module unpack
  import gvrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // planned beats from core_fetch
  input  beat_cmd_t             command,

  // residue left at the end of a packet
  output tail_t                 tail,

  // pixels and compaction fields to compact
  output logic                  pixel_valid,
  output logic                  pixel_beat,
  output logic [LANES*16-1:0]   pixel_data,
  output logic [4:0]            pixel_count,
  output logic [STREAM_W-1:0]   pixel_stream,
  output logic [3:0]            pixel_fill,
  output logic                  pixel_eol,
  output logic [4:0]            pixel_eol_at,
  output logic [SLOT_W-1:0]     pixel_slot,
  output logic                  pixel_restore,
  output logic                  pixel_flush,
  output logic                  pixel_flush_final
);

  // The window holds the residue and 128 data bits; it is padded with zeros so that
  // every residue select of the widest pixel size stays inside it.
  localparam int WINDOW_W  = 144;
  localparam int ALIGNED_W = 132;
  localparam int FIELD_W   = 12;

  // compaction fields carried beside the pixels
  typedef struct packed {
    logic                beat;
    logic [4:0]          count;
    logic [STREAM_W-1:0] stream;
    logic [3:0]          fill;
    logic                eol;
    logic [4:0]          eol_at;
    logic [SLOT_W-1:0]   slot;
    logic                restore;
    logic                flush;
    logic                flush_final;
  } place_t;

  // pixel layout of a format
  typedef struct packed {
    logic size8;
    logic size10;
    logic size12;
    logic packed10;
    logic packed12;
    logic parity;
  } layout_t;

  place_t              place_in;
  layout_t             layout_in;
  logic                loop_enable;
  logic [RESIDUE_W-1:0] residue;
  logic [RESIDUE_W-1:0] residue_in;
  logic [RESIDUE_W-1:0] residue_mask;
  logic [RESIDUE_W-1:0] residue_next;
  logic [RESIDUE_W-1:0] tail8;
  logic [RESIDUE_W-1:0] tail10;
  logic [RESIDUE_W-1:0] tail12;
  logic [16:0]         count_hot;
  logic [WINDOW_W-1:0] window;
  logic                tail_valid;

  logic                align_valid;
  place_t              align_place;
  layout_t             align_layout;
  logic [ALIGNED_W-1:0] aligned;
  logic [191:0]        aligned_wide;

  logic                field_valid;
  place_t              field_place;
  logic                field_packed10;
  logic                field_packed12;
  logic                field_parity;
  logic [LANES-1:0][FIELD_W-1:0] field_next;
  logic [LANES-1:0][FIELD_W-1:0] field;

  logic                expand_valid;
  place_t              expand_place;
  logic [LANES-1:0][FIELD_W-1:0] value_next;
  logic [LANES-1:0][FIELD_W-1:0] value;

  // Collect compaction fields
  assign place_in.beat        = command.beat;
  assign place_in.count       = command.pixels;
  assign place_in.stream      = command.stream;
  assign place_in.fill        = command.fill;
  assign place_in.eol         = command.eol;
  assign place_in.eol_at      = command.eol_at;
  assign place_in.slot        = command.slot;
  assign place_in.restore     = command.restore;
  assign place_in.flush       = command.flush;
  assign place_in.flush_final = command.flush_final;

  // Decode the pixel size; codes 5 to 7 unpack as 8-bit pixels
  always_comb begin
    layout_in = '0;
    layout_in.parity = command.parity;
    case (command.format)
      FMT_MONO10P:      layout_in.size10 = 1'b1;
      FMT_MONO12P:      layout_in.size12 = 1'b1;
      FMT_MONO10PACKED: layout_in.packed10 = 1'b1;
      FMT_MONO12PACKED: layout_in.packed12 = 1'b1;
      default:          layout_in.size8 = 1'b1;
    endcase
    if (layout_in.packed10 || layout_in.packed12) begin
      layout_in.size12 = 1'b1;
    end
  end

  // U1: build the window from the residue and the new bits
  assign residue_in   = command.load ? command.load_bits : residue;
  assign residue_mask = ~({RESIDUE_W{1'b1}} << command.shift);
  assign window       = (WINDOW_W'(command.data) << command.shift) | WINDOW_W'(residue_in & residue_mask);

  // Select the next residue above the last whole pixel
  always_comb begin
    for (int n = 0; n <= 16; n++) begin
      count_hot[n] = (command.pixels == 5'(n));
    end
  end

  always_comb begin
    tail8  = '0;
    tail10 = '0;
    tail12 = '0;
    for (int n = 0; n <= 16; n++) begin
      tail8 = tail8 | (window[8*n +: RESIDUE_W] & {RESIDUE_W{count_hot[n]}});
    end
    for (int n = 0; n <= 13; n++) begin
      tail10 = tail10 | (window[10*n +: RESIDUE_W] & {RESIDUE_W{count_hot[n]}});
    end
    for (int n = 0; n <= 11; n++) begin
      tail12 = tail12 | (window[12*n +: RESIDUE_W] & {RESIDUE_W{count_hot[n]}});
    end
  end

  assign residue_next = ({RESIDUE_W{layout_in.size8}} & tail8)
                      | ({RESIDUE_W{layout_in.size10}} & tail10)
                      | ({RESIDUE_W{layout_in.size12}} & tail12);

  // Close the residue loop in this cycle: back-to-back packets of one stream must not stall
  assign loop_enable = command.valid && command.beat;

  // Gate the residue
  logic residue_load;
  logic residue_clk;

  assign residue_load = loop_enable;

  gvrx_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (residue_load),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= residue_next;
  end

  // Report the residue at packet end
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= command.valid && command.tail;
    end
  end

  // Take the stream from align_place, which loads in every cycle that sets tail_valid
  assign tail.valid  = tail_valid;
  assign tail.stream = align_place.stream;
  assign tail.bits   = residue;

  // Register the aligned window
  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= command.valid;
    end
  end

  // Gate the aligned window. This stage and the two after it hold while their valid bit is low,
  // which no port sees, because compact reads every pixel field only with pixel_valid.
  logic align_load;
  logic align_clk;

  assign align_load = command.valid;

  gvrx_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_load),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_place  <= place_in;
    align_layout <= layout_in;
    aligned      <= window[ALIGNED_W-1:0];
  end

  // U2: cut the window into lanes
  assign aligned_wide = 192'(aligned);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_field
    assign field_next[lane] = ({FIELD_W{align_layout.size8}} & FIELD_W'(aligned_wide[8*lane +: 8]))
                            | ({FIELD_W{align_layout.size10}} & FIELD_W'(aligned_wide[10*lane +: 10]))
                            | ({FIELD_W{align_layout.size12}} & aligned_wide[12*lane +: 12]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= align_valid;
    end
  end

  // Gate the lane fields
  logic field_load;
  logic field_clk;

  assign field_load = align_valid;

  gvrx_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_place    <= align_place;
    field_packed10 <= align_layout.packed10;
    field_packed12 <= align_layout.packed12;
    field_parity   <= align_layout.parity;
    field          <= field_next;
  end

  // U3: reorder the bits of the legacy packed formats
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_value
    logic odd;
    assign odd = field_parity ^ 1'(lane % 2);

    always_comb begin
      if (odd) begin
        value_next[lane] = field_packed10 ? {2'b00, field[lane][11:4], field[lane][1:0]} : field[lane];
      end else if (field_packed10) begin
        value_next[lane] = {2'b00, field[lane][7:0], field[lane][9:8]};
      end else if (field_packed12) begin
        value_next[lane] = {field[lane][7:0], field[lane][11:8]};
      end else begin
        value_next[lane] = field[lane];
      end
    end

    // Drive the output lane
    assign pixel_data[16*lane +: 16] = {4'b0000, value[lane]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= field_valid;
    end
  end

  // Gate the expanded pixels
  logic expand_load;
  logic expand_clk;

  assign expand_load = field_valid;

  gvrx_clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (expand_load),
    .test_enable (scan_en),
    .gated_clk   (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    expand_place <= field_place;
    value        <= value_next;
  end

  // Drive the outputs
  assign pixel_valid       = expand_valid;
  assign pixel_beat        = expand_place.beat;
  assign pixel_count       = expand_place.count;
  assign pixel_stream      = expand_place.stream;
  assign pixel_fill        = expand_place.fill;
  assign pixel_eol         = expand_place.eol;
  assign pixel_eol_at      = expand_place.eol_at;
  assign pixel_slot        = expand_place.slot;
  assign pixel_restore     = expand_place.restore;
  assign pixel_flush       = expand_place.flush;
  assign pixel_flush_final = expand_place.flush_final;

endmodule
