// Payload FIFO between rx_clk and core_clk

module payload_fifo
  import gvrx_pkg::*;
(
  input  logic       scan_en,

  // write side, rx_clk
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_peer_rst,
  input  logic       wr_en,
  input  entry_t     wr_entry,
  output logic [5:0] wr_free,

  // read side, core_clk
  input  logic       rd_clk,
  input  logic       rd_rst,
  input  logic       rd_peer_rst,
  input  logic       rd_en,
  input  logic       rd_high,
  output half_t      rd_data,
  output logic [2:0] rd_avail
);

  localparam int MACROS = 6;
  localparam int HALF_MACROS = 3;
  localparam int WORD_W = 46;
  localparam int POINTER_W = FIFO_ADDR_W + 1;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Pointers
  logic                 wr_clear;
  logic [POINTER_W-1:0] wr_binary;
  logic [POINTER_W-1:0] wr_binary_next;
  logic [POINTER_W-1:0] wr_gray;
  logic [POINTER_W-1:0] rd_gray_seen;
  logic [POINTER_W-1:0] rd_binary_seen;
  logic [POINTER_W-1:0] wr_used_next;
  logic                 rd_clear;
  logic                 rd_pop;
  logic [POINTER_W-1:0] rd_binary;
  logic [POINTER_W-1:0] rd_binary_next;
  logic [POINTER_W-1:0] rd_gray;
  logic [POINTER_W-1:0] wr_gray_seen;
  logic [POINTER_W-1:0] wr_binary_seen;
  logic [POINTER_W-1:0] rd_used_next;

  // Write side

  assign wr_clear = wr_rst | wr_peer_rst;
  assign wr_binary_next = wr_binary + POINTER_W'(wr_en);

  gvrx_sync #(
    .WIDTH (POINTER_W)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  assign rd_binary_seen = to_binary(rd_gray_seen);
  assign wr_used_next = wr_binary_next - rd_binary_seen;

  // Advance the write pointer and count the free entries after this write
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_free <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
      wr_free <= 6'(FIFO_DEPTH) - 6'(wr_used_next);
    end
  end

  // Read side

  // Register the read request, so that the macro's read enable and address both come from registers. The
  // pointer moves with the registered high half, so rd_avail trails a pop by one more cycle. The write side
  // sees the pop through its synchronizer, far later than the macro reads the entry in the next cycle.
  logic read_issue;
  logic read_high;

  assign rd_clear = rd_rst | rd_peer_rst;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_issue <= 1'b0;
      read_high <= 1'b0;
    end else begin
      read_issue <= rd_en;
      read_high <= rd_en & rd_high;
    end
  end

  assign rd_pop = read_issue & read_high;
  assign rd_binary_next = rd_binary + POINTER_W'(rd_pop);

  gvrx_sync #(
    .WIDTH (POINTER_W)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_seen)
  );

  assign wr_binary_seen = to_binary(wr_gray_seen);
  assign rd_used_next = wr_binary_seen - rd_binary_next;

  // Pop after the high half and count the entries left, saturating at seven
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_avail <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
      rd_avail <= (rd_used_next > POINTER_W'(7)) ? 3'd7 : rd_used_next[2:0];
    end
  end

  // Memory

  logic [MACROS*WORD_W-1:0] read_word;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    gvrx_fifo_ram u_ram (
      .wr_clk  (wr_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_binary[FIFO_ADDR_W-1:0]),
      .wr_data (wr_entry[m*WORD_W +: WORD_W]),
      .rd_clk  (rd_clk),
      .rd_en   (read_issue),
      .rd_addr (rd_binary[FIFO_ADDR_W-1:0]),
      .rd_data (read_word[m*WORD_W +: WORD_W])
    );
  end

  // Register both halves as they leave the macros, then pick one
  half_t low_half;
  half_t high_half;
  logic  high_read;
  logic  high_selected;
  logic  read_landed;

  always_ff @(posedge rd_clk) begin
    high_read <= read_high;
    high_selected <= high_read;
  end

  // Mark the edges after which the macros' output has changed. The mark has no reset, so that a
  // read issued in the first reset cycle still reaches both halves as it did when they loaded on
  // every edge.
  always_ff @(posedge rd_clk) begin
    read_landed <= read_issue;
  end

  // Gate the halves
  logic half_load;
  logic half_clk;

  assign half_load = read_landed;

  gvrx_clock_gate u_half_gate (
    .clk         (rd_clk),
    .enable      (half_load),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    low_half <= read_word[0 +: HALF_MACROS*WORD_W];
    high_half <= read_word[HALF_MACROS*WORD_W +: HALF_MACROS*WORD_W];
  end

  assign rd_data = high_selected ? high_half : low_half;

endmodule
