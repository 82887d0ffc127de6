// Pixel compactor

module compact
  import gvrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // pixels and compaction fields from unpack
  input  logic                  pixel_valid,
  input  logic                  pixel_beat,
  input  logic [LANES*16-1:0]   pixel_data,
  input  logic [4:0]            pixel_count,
  input  logic [STREAM_W-1:0]   pixel_stream,
  input  logic [3:0]            pixel_fill,
  input  logic                  pixel_eol,
  input  logic [4:0]            pixel_eol_at,
  input  logic [SLOT_W-1:0]     pixel_slot,
  input  logic                  pixel_restore,
  input  logic                  pixel_flush,
  input  logic                  pixel_flush_final,

  // word writes, one port a bank
  output lb_write_t [1:0]       write,

  // read-back of a parked partial word
  output logic                  restore_en,
  output logic                  restore_bank,
  output logic [7:0]            restore_addr,
  input  logic                  restore_valid,
  input  logic [255:0]          restore_data
);

  // Pixel values never use the top four bits of their 16-bit slot.
  localparam logic [255:0] VALUE_MASK = {LANES{16'h0fff}};

  // Rotate a word up by whole pixel slots
  function automatic logic [255:0] rotate_up(logic [255:0] word, logic [3:0] amount);
    logic [255:0] result;
    result = word;
    for (int step = 0; step < 4; step++) begin
      if (amount[step]) begin
        result = 256'({result, result} >> (256 - (16 << step)));
      end
    end
    return result;
  endfunction

  // Rotate a word down by whole pixel slots
  function automatic logic [255:0] rotate_down(logic [255:0] word, logic [3:0] amount);
    logic [255:0] result;
    result = word;
    for (int step = 0; step < 4; step++) begin
      if (amount[step]) begin
        result = 256'({result, result} >> (16 << step));
      end
    end
    return result;
  endfunction

  // Widen a pixel-slot mask to bits
  function automatic logic [255:0] widen(logic [15:0] mask);
    logic [255:0] result;
    for (int position = 0; position < 16; position++) begin
      result[16*position +: 16] = {16{mask[position]}};
    end
    return result;
  endfunction

  logic [255:0]        by_fill;
  logic [255:0]        by_eol;
  logic [5:0]          count_end;
  logic [5:0]          line_end;
  logic [5:0]          first_end;
  logic [4:0]          rest_count;
  logic                close_first;
  logic                close_second;
  logic [15:0]         first_mask;
  logic [15:0]         second_mask;
  logic [15:0]         rest_mask;

  logic [255:0]        split_first;
  logic [255:0]        split_second;
  logic [255:0]        split_rest;
  logic                split_close_first;
  logic                split_close_second;
  logic                split_restore;
  logic                split_flush;
  logic                split_flush_final;
  logic [STREAM_W-1:0] split_stream;
  logic [SLOT_W-1:0]   split_slot;

  logic [SLOT_W-1:0]   flush_slot;
  logic                forward;
  logic                fetch;
  logic [255:0]        restored;
  logic                restore_wait;
  logic                arrive;
  logic [255:0]        accumulator;
  logic [255:0]        merged;
  logic [255:0]        first_word;
  logic [255:0]        after;
  logic [2:0]          next_pair;
  logic                same_en;
  logic                same_final;
  logic                same_merge;
  logic [7:0]          same_addr;
  logic                other_en;
  logic                other_final;
  logic [7:0]          other_addr;
  logic [255:0]        other_data;

  logic [1:0]          bank_write;
  logic [1:0]          bank_conflict;
  logic [1:0]          bank_final;
  logic [1:0]          bank_merge;
  logic [7:0]          bank_addr [2];
  logic [255:0]        bank_data [2];

  logic [1:0]          port_en;
  logic [1:0]          port_held;
  logic [1:0]          port_final;
  logic [1:0]          port_merge;
  logic [1:0][7:0]     port_addr;
  logic [1:0][255:0]   port_data;

  // C1: rotate the beat to the fill position and to the line start
  assign by_fill = rotate_up(pixel_data, pixel_fill);
  assign by_eol  = rotate_down(pixel_data, pixel_eol_at[3:0]);

  // Find where the words of the beat end, counted from the current word's slot 0
  assign count_end    = 6'(pixel_fill) + 6'(pixel_count);
  assign line_end     = 6'(pixel_fill) + 6'(pixel_eol_at);
  assign close_first  = pixel_valid && pixel_beat && (pixel_eol || count_end >= 6'd16);
  assign close_second = pixel_valid && pixel_beat && pixel_eol && line_end > 6'd16;
  assign rest_count   = pixel_eol ? pixel_count - pixel_eol_at : 5'(count_end) - 5'd16;

  always_comb begin
    first_end = pixel_eol ? line_end : count_end;
    if (first_end > 6'd16) begin
      first_end = 6'd16;
    end
  end

  // Mark the slots of the current word, the line-end word and the rest
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      first_mask[position]  = pixel_valid && pixel_beat && position >= int'(pixel_fill) && position < int'(first_end);
      second_mask[position] = close_second && position < int'(line_end) - 16;
      rest_mask[position]   = close_first && position < int'(rest_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_close_first  <= 1'b0;
      split_close_second <= 1'b0;
      split_restore      <= 1'b0;
      split_flush        <= 1'b0;
    end else begin
      split_close_first  <= close_first;
      split_close_second <= close_second;
      split_restore      <= fetch;
      split_flush        <= pixel_valid && pixel_flush;
    end
  end

  // Keep split_first on the free clock. It is ORed into the current word in every cycle, so it
  // must load zeros between beats.
  always_ff @(posedge clk) begin
    split_first       <= by_fill & widen(first_mask);
    split_flush_final <= pixel_flush_final;
    split_stream      <= pixel_stream;
    split_slot        <= pixel_slot;
  end

  // Gate the line-end word and the rest
  logic split_load;
  logic split_clk;

  assign split_load = pixel_valid && pixel_beat;

  gvrx_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_load),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_second <= by_fill & widen(second_mask);
    split_rest   <= (pixel_eol ? by_eol : by_fill) & widen(rest_mask);
  end

  // A read-back of the word that C2 flushes in this cycle would read the slot before the
  // write lands, so the word is kept in the accumulator instead and no read is issued.
  assign flush_slot = split_close_first ? {next_pair, !split_slot[0]} : split_slot;
  assign forward    = pixel_valid && pixel_restore && split_flush
                    && pixel_stream == split_stream && pixel_slot == flush_slot;
  assign fetch      = pixel_valid && pixel_restore && !forward;

  // Issue the read-back of a parked word
  always_ff @(posedge clk) begin
    if (rst) begin
      restore_en <= 1'b0;
    end else begin
      restore_en <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    restore_bank <= pixel_slot[0];
    restore_addr <= {pixel_stream, pixel_slot[3:1]};
  end

  // C2: merge the read-back word when it arrives
  assign restored = restore_data & VALUE_MASK;
  assign arrive   = restore_valid && restore_wait;
  assign merged   = accumulator | (restored & {256{arrive}});

  // Add the beat to the current word
  assign first_word = merged | split_first;
  assign after      = split_close_first ? split_rest : first_word;
  assign next_pair  = split_slot[3:1] + 3'(split_slot[0]);

  // Route the current word to its slot's bank, the next word to the other bank
  assign same_en     = split_close_first || split_flush;
  assign same_final  = split_close_first || split_flush_final;
  assign same_merge  = restore_wait && !arrive;
  assign same_addr   = {split_stream, split_slot[3:1]};
  assign other_en    = split_close_second || (split_flush && split_close_first);
  assign other_final = split_close_second || split_flush_final;
  assign other_addr  = {split_stream, next_pair};
  assign other_data  = split_close_second ? split_second : split_rest;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (split_slot[0] == bank[0]) begin
        bank_write[bank] = same_en;
        bank_final[bank] = same_final;
        bank_merge[bank] = same_merge;
        bank_addr[bank]  = same_addr;
        bank_data[bank]  = first_word;
      end else begin
        bank_write[bank] = other_en;
        bank_final[bank] = other_final;
        bank_merge[bank] = 1'b0;
        bank_addr[bank]  = other_addr;
        bank_data[bank]  = other_data;
      end
    end
  end

  // A read-back is issued from C1 while the command ahead of it writes from C2. When both
  // need one bank, the write is held one cycle, into the slot of the read-back command,
  // which writes nothing, so that the read-back always returns in time for the next beat.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_conflict[bank] = fetch && pixel_slot[0] == bank[0];
    end
  end

  // Register the word writes
  always_ff @(posedge clk) begin
    if (rst) begin
      port_en   <= '0;
      port_held <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (port_held[bank]) begin
          port_en[bank]   <= 1'b1;
          port_held[bank] <= 1'b0;
        end else begin
          port_en[bank]   <= bank_write[bank] && !bank_conflict[bank];
          port_held[bank] <= bank_write[bank] && bank_conflict[bank];
        end
      end
    end
  end

  // A held write takes the slot of the read-back command, which must not write itself
  held_slot_free : assert property (@(posedge clk) disable iff (rst) !(|(port_held & bank_write)));

  // Keep a write that waits for its read-back word, and fold the word in when it arrives
  for (genvar bank = 0; bank < 2; bank++) begin : gen_port_hold
    logic address_load;
    logic address_clk;
    logic data_load;
    logic data_clk;

    // Gate the address and final flag
    assign address_load = bank_write[bank];

    gvrx_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      port_final[bank] <= bank_final[bank];
      port_addr[bank]  <= bank_addr[bank];
    end

    // Gate the word and its merge flag
    assign data_load = bank_write[bank] || (port_merge[bank] && restore_valid);

    gvrx_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (bank_write[bank]) begin
        port_merge[bank] <= bank_merge[bank];
        port_data[bank]  <= bank_data[bank];
      end else begin
        port_merge[bank] <= 1'b0;
        port_data[bank]  <= port_data[bank] | restored;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_port
    assign write[bank].en         = port_en[bank];
    assign write[bank].addr       = port_addr[bank];
    assign write[bank].data       = port_data[bank] | (restored & {256{port_merge[bank] && restore_valid}});
    assign write[bank].final_word = port_final[bank];
  end

  // Track the word that waits for its read-back
  always_ff @(posedge clk) begin
    if (rst) begin
      restore_wait <= 1'b0;
    end else if (split_restore) begin
      restore_wait <= 1'b1;
    end else if (arrive || split_close_first || (split_flush && !forward)) begin
      restore_wait <= 1'b0;
    end
  end

  // Mark the cycles in which the accumulator can change. It takes a new value only after a
  // command in C1 or while a read-back is awaited, and otherwise loads its own value. The mark
  // is set in reset, so that the first cycle after a reset of any length also loads.
  logic accumulator_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_live <= 1'b1;
    end else begin
      accumulator_live <= pixel_valid || split_restore || restore_wait;
    end
  end

  // Gate the accumulator
  logic accumulator_load;
  logic accumulator_clk;

  assign accumulator_load = rst || accumulator_live;

  gvrx_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_load),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Update the accumulator; a flush or a read-back starts an empty word
  always_ff @(posedge accumulator_clk) begin
    if (rst || split_restore || (split_flush && !forward)) begin
      accumulator <= '0;
    end else begin
      accumulator <= after;
    end
  end

endmodule
