// GVRX receive and unpack engine

module gvrx
  import gvrx_pkg::*;
(
  // clocks and resets
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                rx_clk,
  input  logic                rx_rst_n,

  // test
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [31:0]         scan_in,
  output logic [31:0]         scan_out,

  // MAC receive stream
  input  logic [255:0]        rx_axis_tdata,
  input  logic [31:0]         rx_axis_tkeep,
  input  logic                rx_axis_tvalid,
  input  logic                rx_axis_tlast,
  input  logic                rx_axis_tuser,

  // DMA stream
  output logic [255:0]        dma_axis_tdata,
  output logic [31:0]         dma_axis_tkeep,
  output logic [TUSER_W-1:0]  dma_axis_tuser,
  output logic                dma_axis_tvalid,
  output logic                dma_axis_tlast,
  input  logic                dma_axis_tready,

  // resend requests
  output logic [127:0]        resend_data,
  output logic                resend_valid,
  input  logic                resend_ready
);

  logic                core_gclk;
  logic                rx_gclk;
  logic                core_rst;
  logic                rx_rst;
  logic                core_peer_rst;
  logic                rx_peer_rst;
  logic                core_peer_rst_n;
  logic                rx_peer_rst_n;

  logic                dma_valid;
  logic                resend_request;

  logic                fifo_wr_en;
  entry_t              fifo_wr_entry;
  logic [5:0]          fifo_wr_free;
  logic                fifo_rd_en;
  logic                fifo_rd_high;
  half_t               fifo_rd_data;
  logic [2:0]          fifo_rd_avail;

  beat_cmd_t           beat_cmd;
  tail_t               tail;

  logic                burst_valid;
  burst_t              burst;
  logic                burst_open;
  logic                burst_amend;
  logic [STREAM_W-1:0] open_stream;
  logic                open_group;
  logic [3:0]          open_words;
  logic                record_free;
  logic                credit_valid;
  logic [STREAM_W-1:0] credit_stream;
  logic [3:0]          credit_count;

  logic                pixel_valid;
  logic                pixel_beat;
  logic [LANES*16-1:0] pixel_data;
  logic [4:0]          pixel_count;
  logic [STREAM_W-1:0] pixel_stream;
  logic [3:0]          pixel_fill;
  logic                pixel_eol;
  logic [4:0]          pixel_eol_at;
  logic [SLOT_W-1:0]   pixel_slot;
  logic                pixel_restore;
  logic                pixel_flush;
  logic                pixel_flush_final;

  lb_write_t [1:0]     lb_write;
  logic [1:0]          written_valid;
  logic [1:0][7:0]     written_addr;
  logic                restore_en;
  logic                restore_bank;
  logic [7:0]          restore_addr;
  logic                restore_valid;
  logic [255:0]        restore_data;
  logic                read_en;
  logic                read_bank;
  logic [7:0]          read_addr;
  logic                read_grant;
  logic [255:0]        read_data;

  // Chains are stitched after placement
  assign scan_out = '0;

  // clock controllers
  gvrx_occ u_core_occ (
    .fast_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_gclk)
  );

  gvrx_occ u_rx_occ (
    .fast_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_gclk)
  );

  // Each reset is synchronized in its own domain and echoed into the other. The echo asserts and releases
  // through a plain two-flop synchronizer, because the logic that it reaches in the other domain is kept
  // through that reset and must see it change only at its own clock edge.
  gvrx_reset_sync u_core_reset (
    .clk      (core_gclk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  gvrx_reset_sync u_rx_reset (
    .clk      (rx_gclk),
    .rst_n_in (rx_rst_n),
    .rst      (rx_rst)
  );

  gvrx_sync u_core_peer_reset (
    .clk      (core_gclk),
    .data_in  (rx_rst_n),
    .data_out (core_peer_rst_n)
  );

  gvrx_sync u_rx_peer_reset (
    .clk      (rx_gclk),
    .data_in  (core_rst_n),
    .data_out (rx_peer_rst_n)
  );

  assign core_peer_rst = !core_peer_rst_n;
  assign rx_peer_rst = !rx_peer_rst_n;

  // receive side
  rx_path u_rx_path (
    .clk            (rx_gclk),
    .rst            (rx_rst),
    .scan_en        (scan_en),
    .fifo_rst       (rx_peer_rst),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .wr_en          (fifo_wr_en),
    .wr_entry       (fifo_wr_entry),
    .wr_free        (fifo_wr_free)
  );

  // payload FIFO between the domains
  payload_fifo u_payload_fifo (
    .scan_en     (scan_en),
    .wr_clk      (rx_gclk),
    .wr_rst      (rx_rst),
    .wr_peer_rst (rx_peer_rst),
    .wr_en       (fifo_wr_en),
    .wr_entry    (fifo_wr_entry),
    .wr_free     (fifo_wr_free),
    .rd_clk      (core_gclk),
    .rd_rst      (core_rst),
    .rd_peer_rst (core_peer_rst),
    .rd_en       (fifo_rd_en),
    .rd_high     (fifo_rd_high),
    .rd_data     (fifo_rd_data),
    .rd_avail    (fifo_rd_avail)
  );

  // fetch, planning, context and tracker
  core_fetch u_core_fetch (
    .clk           (core_gclk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rd_en         (fifo_rd_en),
    .rd_high       (fifo_rd_high),
    .rd_data       (fifo_rd_data),
    .rd_avail      (fifo_rd_avail),
    .fifo_clear    (core_peer_rst),
    .beat_cmd      (beat_cmd),
    .tail          (tail),
    .burst_valid   (burst_valid),
    .burst         (burst),
    .burst_open    (burst_open),
    .burst_amend   (burst_amend),
    .open_stream   (open_stream),
    .open_group    (open_group),
    .open_words    (open_words),
    .record_free   (record_free),
    .credit_valid  (credit_valid),
    .credit_stream (credit_stream),
    .credit_count  (credit_count),
    .resend_valid  (resend_request),
    .resend_data   (resend_data),
    .resend_ready  (resend_ready)
  );

  // pixel unpacking
  unpack u_unpack (
    .clk               (core_gclk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .command           (beat_cmd),
    .tail              (tail),
    .pixel_valid       (pixel_valid),
    .pixel_beat        (pixel_beat),
    .pixel_data        (pixel_data),
    .pixel_count       (pixel_count),
    .pixel_stream      (pixel_stream),
    .pixel_fill        (pixel_fill),
    .pixel_eol         (pixel_eol),
    .pixel_eol_at      (pixel_eol_at),
    .pixel_slot        (pixel_slot),
    .pixel_restore     (pixel_restore),
    .pixel_flush       (pixel_flush),
    .pixel_flush_final (pixel_flush_final)
  );

  // compaction into line-buffer words
  compact u_compact (
    .clk               (core_gclk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_beat        (pixel_beat),
    .pixel_data        (pixel_data),
    .pixel_count       (pixel_count),
    .pixel_stream      (pixel_stream),
    .pixel_fill        (pixel_fill),
    .pixel_eol         (pixel_eol),
    .pixel_eol_at      (pixel_eol_at),
    .pixel_slot        (pixel_slot),
    .pixel_restore     (pixel_restore),
    .pixel_flush       (pixel_flush),
    .pixel_flush_final (pixel_flush_final),
    .write             (lb_write),
    .restore_en        (restore_en),
    .restore_bank      (restore_bank),
    .restore_addr      (restore_addr),
    .restore_valid     (restore_valid),
    .restore_data      (restore_data)
  );

  // line buffers
  line_buffer u_line_buffer (
    .clk           (core_gclk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write         (lb_write),
    .written_valid (written_valid),
    .written_addr  (written_addr),
    .restore_en    (restore_en),
    .restore_bank  (restore_bank),
    .restore_addr  (restore_addr),
    .restore_valid (restore_valid),
    .restore_data  (restore_data),
    .read_en       (read_en),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .read_data     (read_data)
  );

  // DMA stream
  dma_out u_dma_out (
    .clk             (core_gclk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .burst_valid     (burst_valid),
    .burst           (burst),
    .burst_open      (burst_open),
    .burst_amend     (burst_amend),
    .open_stream     (open_stream),
    .open_group      (open_group),
    .open_words      (open_words),
    .record_free     (record_free),
    .credit_valid    (credit_valid),
    .credit_stream   (credit_stream),
    .credit_count    (credit_count),
    .written_valid   (written_valid),
    .written_addr    (written_addr),
    .read_en         (read_en),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .dma_axis_tdata  (dma_axis_tdata),
    .dma_axis_tkeep  (dma_axis_tkeep),
    .dma_axis_tuser  (dma_axis_tuser),
    .dma_axis_tvalid (dma_valid),
    .dma_axis_tlast  (dma_axis_tlast),
    .dma_axis_tready (dma_axis_tready)
  );

  // Hold both valids low in core reset
  // The core reset asserts without a clock, while the valid registers clear only at an edge of the gated clock, which
  // the controller opens a few fast edges after power-up. Gating keeps a power-up value off the ports.
  assign dma_axis_tvalid = dma_valid && !core_rst;
  assign resend_valid = resend_request && !core_rst;

endmodule
