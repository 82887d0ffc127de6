// Packet placement divider

module place_divider
  import gvrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [ID_W-1:0]      packet_id,
  input  logic [PAYLOAD_W-1:0] payload_bytes,
  input  logic [2:0]           format,
  input  logic [15:0]          width,

  output logic                 done,
  output logic [LINE_W-1:0]    line,
  output logic [15:0]          offset,
  output logic [3:0]           residue,
  output logic                 overflow
);

  localparam int PRODUCT_W = ID_W + PAYLOAD_W;
  localparam int PIXEL_W = PRODUCT_W + 2;
  localparam int PIXEL_STEPS = 8;
  localparam int LINE_STEPS = 2;

  typedef enum logic [2:0] {
    IDLE,
    TRIPLE,
    MULTIPLY,
    SCALE,
    DIVIDE_PIXEL,
    DIVIDE_LINE,
    FINISH
  } phase_t;

  phase_t               phase;
  logic [4:0]           count;
  logic [ID_W-1:0]      multiplicand;
  logic [ID_W+1:0]      triple;
  logic [PAYLOAD_W-1:0] multiplier;
  logic [PRODUCT_W-1:0] product;
  logic [1:0]           pixel_size;
  logic [15:0]          divisor;
  logic [PIXEL_W-1:0]   pixel_shift;
  logic [2:0]           pixel_remainder;
  logic [16:0]          line_remainder;
  logic [15:0]          line_shift;
  logic [PRODUCT_W-1:0] product_next;
  logic [PIXEL_W-1:0]   pixel_shift_next;
  logic [2:0]           pixel_remainder_next;
  logic [16:0]          line_remainder_next;
  logic [15:0]          line_shift_next;
  logic [2:0]           small_divisor;

  // pixel size: 0 for 8 bits, 1 for 10, 2 for 12
  function automatic logic [1:0] size_of(input logic [2:0] code);
    case (code)
      FMT_MONO10P: size_of = 2'd1;
      FMT_MONO12P: size_of = 2'd2;
      FMT_MONO10PACKED: size_of = 2'd2;
      FMT_MONO12PACKED: size_of = 2'd2;
      default: size_of = 2'd0;
    endcase
  endfunction

  // The bit offset 8 x M (M = (id - 1) x payload bytes) is divided by 10 as 4M / 5 and by 12 as 2M / 3.
  assign small_divisor = pixel_size == 2'd1 ? 3'd5 : 3'd3;

  // two multiplier bits a cycle, most significant first
  always_comb begin
    case (multiplier[PAYLOAD_W-1 -: 2])
      2'd1: product_next = (product << 2) + PRODUCT_W'(multiplicand);
      2'd2: product_next = (product << 2) + (PRODUCT_W'(multiplicand) << 1);
      2'd3: product_next = (product << 2) + PRODUCT_W'(triple);
      default: product_next = product << 2;
    endcase
  end

  // restoring division by 5 or 3, quotient bits shifted in at the bottom
  always_comb begin
    logic [3:0] partial;
    pixel_shift_next = pixel_shift;
    pixel_remainder_next = pixel_remainder;
    for (int i = 0; i < PIXEL_STEPS; i++) begin
      partial = {pixel_remainder_next, pixel_shift_next[PIXEL_W-1]};
      pixel_shift_next = pixel_shift_next << 1;
      if (partial >= {1'b0, small_divisor}) begin
        partial = partial - {1'b0, small_divisor};
        pixel_shift_next[0] = 1'b1;
      end
      pixel_remainder_next = partial[2:0];
    end
  end

  // restoring division by the line width
  always_comb begin
    logic [16:0] partial;
    line_shift_next = line_shift;
    line_remainder_next = line_remainder;
    for (int i = 0; i < LINE_STEPS; i++) begin
      partial = {line_remainder_next[15:0], line_shift_next[15]};
      line_shift_next = line_shift_next << 1;
      if (partial >= {1'b0, divisor}) begin
        partial = partial - {1'b0, divisor};
        line_shift_next[0] = 1'b1;
      end
      line_remainder_next = partial;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= TRIPLE;
          end
        end
        TRIPLE: begin
          phase <= MULTIPLY;
        end
        MULTIPLY: begin
          if (count == 5'd0) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          if (pixel_size == 2'd0) begin
            phase <= DIVIDE_LINE;
          end else begin
            phase <= DIVIDE_PIXEL;
          end
        end
        DIVIDE_PIXEL: begin
          if (count == 5'd0) begin
            phase <= DIVIDE_LINE;
          end
        end
        DIVIDE_LINE: begin
          if (count == 5'd0 | overflow) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign done = phase == FINISH;

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        multiplicand <= packet_id - ID_W'(1);
        multiplier <= payload_bytes;
        pixel_size <= size_of(format);
        divisor <= width;
        count <= 5'(PAYLOAD_W / 2 - 1);
      end
      MULTIPLY: begin
        multiplier <= multiplier << 2;
        count <= count - 5'd1;
      end
      SCALE: begin
        count <= 5'(PIXEL_W / PIXEL_STEPS - 1);
        if (pixel_size == 2'd0) begin
          // flag a position at line 65536 or beyond
          overflow <= product[PRODUCT_W-1:16] >= (PRODUCT_W-16)'(divisor);
          residue <= 4'd0;
          count <= 5'(16 / LINE_STEPS - 1);
        end
      end
      DIVIDE_PIXEL: begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          overflow <= pixel_shift_next[PIXEL_W-1:16] >= (PIXEL_W-16)'(divisor);
          residue <= pixel_size == 2'd1 ? {pixel_remainder_next, 1'b0} : {pixel_remainder_next[1:0], 2'b00};
          count <= 5'(16 / LINE_STEPS - 1);
        end
      end
      DIVIDE_LINE: begin
        count <= count - 5'd1;
      end
      default: begin
      end
    endcase
  end

  // Gate the triple
  logic triple_load;
  logic triple_clk;

  assign triple_load = phase == TRIPLE;

  gvrx_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (triple_load),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    triple <= {2'b00, multiplicand} + {1'b0, multiplicand, 1'b0};
  end

  // Gate the product. It is cleared in TRIPLE rather than in every idle cycle, since nothing reads it
  // between SCALE and the next MULTIPLY.
  logic product_load;
  logic product_clk;

  assign product_load = phase == TRIPLE | phase == MULTIPLY;

  gvrx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (phase == TRIPLE) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  // Gate the pixel quotient
  logic pixel_quotient_load;
  logic pixel_quotient_clk;

  assign pixel_quotient_load = phase == SCALE | phase == DIVIDE_PIXEL;

  gvrx_clock_gate u_pixel_quotient_gate (
    .clk         (clk),
    .enable      (pixel_quotient_load),
    .test_enable (scan_en),
    .gated_clk   (pixel_quotient_clk)
  );

  always_ff @(posedge pixel_quotient_clk) begin
    if (phase == SCALE) begin
      pixel_remainder <= 3'd0;
      if (pixel_size == 2'd1) begin
        pixel_shift <= {product, 2'b00};
      end else begin
        pixel_shift <= {1'b0, product, 1'b0};
      end
    end else begin
      pixel_shift <= pixel_shift_next;
      pixel_remainder <= pixel_remainder_next;
    end
  end

  // Gate the line quotient
  logic line_quotient_load;
  logic line_quotient_clk;

  assign line_quotient_load = phase == SCALE & pixel_size == 2'd0 | phase == DIVIDE_PIXEL & count == 5'd0
                            | phase == DIVIDE_LINE;

  gvrx_clock_gate u_line_quotient_gate (
    .clk         (clk),
    .enable      (line_quotient_load),
    .test_enable (scan_en),
    .gated_clk   (line_quotient_clk)
  );

  always_ff @(posedge line_quotient_clk) begin
    if (phase == SCALE) begin
      line_remainder <= 17'(product[PRODUCT_W-1:16]);
      line_shift <= product[15:0];
    end else if (phase == DIVIDE_PIXEL) begin
      line_remainder <= 17'(pixel_shift_next[PIXEL_W-1:16]);
      line_shift <= pixel_shift_next[15:0];
    end else begin
      line_remainder <= line_remainder_next;
      line_shift <= line_shift_next;
    end
  end

  assign line = line_shift;
  assign offset = line_remainder[15:0];

endmodule
