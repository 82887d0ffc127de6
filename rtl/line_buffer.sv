// Line buffer

module line_buffer
  import gvrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // word writes from compact, one port a bank
  input  lb_write_t [1:0] write,

  // final writes to dma_out, one a bank; the slot is {addr[2:0], bank}
  output logic [1:0]      written_valid,
  output logic [1:0][7:0] written_addr,

  // read-back from compact
  input  logic            restore_en,
  input  logic            restore_bank,
  input  logic [7:0]      restore_addr,
  output logic            restore_valid,
  output logic [255:0]    restore_data,

  // drain reads from dma_out
  input  logic            read_en,
  input  logic            read_bank,
  input  logic [7:0]      read_addr,
  output logic            read_grant,
  output logic [255:0]    read_data
);

  logic [1:0]   restore_hit;
  logic [1:0]   read_hit;
  logic [1:0]   access;
  logic [7:0]   access_addr [2];
  logic [255:0] bank_data [2];
  logic [1:0]   restore_stage [3];
  logic [1:0]   read_stage [3];

  // Give each bank to the write, then the read-back, then the drain read
  for (genvar bank = 0; bank < 2; bank++) begin : gen_arbiter
    assign restore_hit[bank] = restore_en && restore_bank == 1'(bank) && !write[bank].en;
    assign read_hit[bank]    = read_en && read_bank == 1'(bank) && !write[bank].en && !restore_hit[bank];
    assign access[bank]      = write[bank].en || restore_hit[bank] || read_hit[bank];
    assign access_addr[bank] = write[bank].en ? write[bank].addr : restore_hit[bank] ? restore_addr : read_addr;

    // Forward final writes
    assign written_valid[bank] = write[bank].en && write[bank].final_word;
    assign written_addr[bank]  = write[bank].addr;
  end

  assign read_grant = |read_hit;

  // Two macros a bank: pixel slots 0 to 7 in the first, 8 to 15 in the second
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar half = 0; half < 2; half++) begin : gen_half
      gvrx_line_ram ram (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .enable     (access[bank]),
        .write      (write[bank].en),
        .address    (access_addr[bank]),
        .write_data (write[bank].data[128*half +: 128]),
        .read_data  (bank_data[bank][128*half +: 128])
      );
    end
  end

  // Follow each read to its data, three cycles on
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        restore_stage[stage] <= '0;
        read_stage[stage]    <= '0;
      end
    end else begin
      restore_stage[0] <= restore_hit;
      restore_stage[1] <= restore_stage[0];
      restore_stage[2] <= restore_stage[1];
      read_stage[0]    <= read_hit;
      read_stage[1]    <= read_stage[0];
      read_stage[2]    <= read_stage[1];
    end
  end

  assign restore_valid = |restore_stage[2];
  assign restore_data  = restore_stage[2][1] ? bank_data[1] : bank_data[0];
  assign read_data     = read_stage[2][1] ? bank_data[1] : bank_data[0];

endmodule
