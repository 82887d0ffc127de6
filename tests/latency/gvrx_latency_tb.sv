// Latency probe around the testbench

`timescale 1ns/1ps

module gvrx_latency_tb;

  gvrx_tb bench ();

  string log_name = "latency_events.txt";
  int log_file = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("latency_log=%s", log_name));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("LATENCY cannot write %s", log_name);
      $finish;
    end
  end

  // Log the events of each core cycle, as sampled at its closing edge
  always @(posedge bench.dut.core_gclk) begin
    cycle <= cycle + 1;

    // core reset, which empties the pipeline
    if (bench.dut.core_rst) begin
      $fwrite(log_file, "Z %0d\n", cycle);
    end

    // F0: half read issued
    if (bench.dut.u_core_fetch.rd_en) begin
      $fwrite(log_file, "R %0d %0d\n", cycle, bench.dut.u_core_fetch.rd_high);
    end

    // F2: a read half planned as a beat, or a beat of stored hole head bits
    if (bench.dut.u_core_fetch.plan_run) begin
      $fwrite(log_file, "L %0d %0d\n", cycle, bench.dut.u_core_fetch.active_stream);
    end
    if (bench.dut.u_core_fetch.plan_head) begin
      $fwrite(log_file, "H %0d %0d\n", cycle, bench.dut.u_core_fetch.active_stream);
    end

    // U1: command into unpack
    if (bench.dut.beat_cmd.valid) begin
      $fwrite(log_file, "B %0d %0d %0d\n", cycle, bench.dut.beat_cmd.beat, bench.dut.beat_cmd.stream);
    end

    // C1: command into compact, with the words it closes
    if (bench.dut.pixel_valid) begin
      $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d %0d\n", cycle, bench.dut.pixel_stream, bench.dut.pixel_slot,
              bench.dut.pixel_beat, bench.dut.u_compact.close_first, bench.dut.u_compact.close_second,
              bench.dut.pixel_flush);
    end

    // Macro writes, one word a bank across its two macros
    if (bench.dut.u_line_buffer.gen_bank[0].gen_half[0].ram.ram_ce &&
        bench.dut.u_line_buffer.gen_bank[0].gen_half[0].ram.ram_we) begin
      $fwrite(log_file, "W %0d 0 0 %0d\n", cycle, bench.dut.u_line_buffer.gen_bank[0].gen_half[0].ram.ram_addr);
    end
    if (bench.dut.u_line_buffer.gen_bank[0].gen_half[1].ram.ram_ce &&
        bench.dut.u_line_buffer.gen_bank[0].gen_half[1].ram.ram_we) begin
      $fwrite(log_file, "W %0d 0 1 %0d\n", cycle, bench.dut.u_line_buffer.gen_bank[0].gen_half[1].ram.ram_addr);
    end
    if (bench.dut.u_line_buffer.gen_bank[1].gen_half[0].ram.ram_ce &&
        bench.dut.u_line_buffer.gen_bank[1].gen_half[0].ram.ram_we) begin
      $fwrite(log_file, "W %0d 1 0 %0d\n", cycle, bench.dut.u_line_buffer.gen_bank[1].gen_half[0].ram.ram_addr);
    end
    if (bench.dut.u_line_buffer.gen_bank[1].gen_half[1].ram.ram_ce &&
        bench.dut.u_line_buffer.gen_bank[1].gen_half[1].ram.ram_we) begin
      $fwrite(log_file, "W %0d 1 1 %0d\n", cycle, bench.dut.u_line_buffer.gen_bank[1].gen_half[1].ram.ram_addr);
    end
  end

  final begin
    $fwrite(log_file, "E %0d\n", cycle);
    $fclose(log_file);
  end

endmodule
