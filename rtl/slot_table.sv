// Line-buffer credits and slots of idle streams

module slot_table
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // credits from dma_out
  input  logic                credit_valid,
  input  logic [STREAM_W-1:0] credit_stream,
  input  logic [3:0]          credit_count,

  // the active stream keeps its record outside and takes its credits here
  input  logic                active_valid,
  input  logic [STREAM_W-1:0] active_stream,
  output logic [3:0]          active_credit,

  // save the active record when its stream goes idle
  input  logic                save,
  input  logic signed [5:0]   save_free,
  input  logic [SLOT_W-1:0]   save_slot,

  // record of the stream that becomes active, credits of this cycle included
  input  logic                load,
  input  logic [STREAM_W-1:0] load_stream,
  output logic signed [5:0]   load_free,
  output logic [SLOT_W-1:0]   load_slot
);

  logic signed [5:0] free_table [STREAMS];
  logic [SLOT_W-1:0] next_slot [STREAMS];
  logic              to_active;
  logic signed [5:0] credit_sum;
  logic signed [5:0] save_credit;
  logic signed [5:0] load_credit;

  assign to_active = credit_valid & active_valid & !save & credit_stream == active_stream;
  assign active_credit = to_active ? credit_count : 4'd0;
  assign credit_sum = free_table[credit_stream] + $signed({2'b00, credit_count});
  assign save_credit = $signed({2'b00, credit_valid & credit_stream == active_stream ? credit_count : 4'd0});
  assign load_credit = $signed({2'b00, credit_valid & credit_stream == load_stream ? credit_count : 4'd0});

  // Free slots go below zero when a group closes early and the rest of it is still draining from its last use.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        free_table[s] <= 6'(SLOTS);
      end
    end else begin
      if (credit_valid & !to_active & !(load & credit_stream == load_stream)) begin
        free_table[credit_stream] <= credit_sum;
      end
      if (save) begin
        free_table[active_stream] <= save_free + save_credit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        next_slot[s] <= '0;
      end
    end else if (save) begin
      next_slot[active_stream] <= save_slot;
    end
  end

  assign load_free = free_table[load_stream] + load_credit;
  assign load_slot = next_slot[load_stream];

endmodule
