`timescale 1ns/1ps

module scan_shift_check #(
  parameter integer WIDTH = 16,
  parameter integer MAX_CYCLES = 4096
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] scan_out,
  output reg  [WIDTH-1:0] scan_in
);

  reg  [31:0]      chain_table [0:3*WIDTH-1];
  reg              sent [0:WIDTH*MAX_CYCLES-1];
  reg              seen [0:WIDTH*MAX_CYCLES-1];
  reg  [8*256-1:0] table_file;
  reg  [31:0]      word;
  integer          chains;
  integer          cycles;
  integer          cycle;
  integer          index;
  integer          chain;
  integer          base;
  integer          length;
  integer          invert;
  integer          delay;
  integer          parity;
  integer          measured;
  integer          measured_invert;
  integer          first_bad;
  integer          mismatches;
  integer          unknowns;
  integer          failed;
  integer          seed;

  initial begin
    scan_in = {WIDTH{1'b0}};
    seed = 7;
    failed = 0;
    if (!$value$plusargs("expect=%s", table_file) || !$value$plusargs("chains=%d", chains)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +expect, +chains and +cycles must be given");
      $finish;
    end
    if (cycles > MAX_CYCLES || chains > WIDTH) begin
      $display("SCAN FAIL: %0d cycles or %0d chains over the bench limits", cycles, chains);
      $finish;
    end
    for (index = 0; index < 3 * WIDTH; index = index + 1)
      chain_table[index] = 32'hffffffff;
    $readmemh(table_file, chain_table, 0, 3 * chains - 1);

    // Each scan_in toggles in one cycle of eight on average. Every stage
    // inverts, so a steady input leaves the chain still, and the sparse
    // pattern keeps the netlist activity and the run time low.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < WIDTH; index = index + 1) begin
        seen[index * MAX_CYCLES + cycle] = scan_out[index];
        word = $random(seed);
        if (word[18:16] == 3'd0)
          scan_in[index] = !scan_in[index];
        sent[index * MAX_CYCLES + cycle] = scan_in[index];
      end
    end

    for (index = 0; index < chains; index = index + 1) begin
      chain = chain_table[3 * index];
      invert = chain_table[3 * index + 1];
      length = chain_table[3 * index + 2];
      base = chain * MAX_CYCLES;
      if (chain >= WIDTH || length < 1 || length >= cycles) begin
        $display("SCAN FAIL: entry %0d of the chain table is unusable", index);
        failed = failed + 1;
      end else begin

        // scan_out against scan_in delayed by the traced length
        mismatches = 0;
        unknowns = 0;
        first_bad = -1;
        for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
          if (seen[base + cycle] !== (sent[base + cycle - length] ^ invert[0])) begin
            if (seen[base + cycle] !== 1'b0 && seen[base + cycle] !== 1'b1)
              unknowns = unknowns + 1;
            else
              mismatches = mismatches + 1;
            if (first_bad < 0)
              first_bad = cycle;
          end
        end

        // delay that the pattern actually took
        measured = -1;
        measured_invert = 0;
        for (delay = 1; delay < cycles - 64 && measured < 0; delay = delay + 1) begin
          for (parity = 0; parity < 2 && measured < 0; parity = parity + 1) begin
            cycle = delay;
            while (cycle < cycles && seen[base + cycle] === (sent[base + cycle - delay] ^ parity[0]))
              cycle = cycle + 1;
            if (cycle == cycles) begin
              measured = delay;
              measured_invert = parity;
            end
          end
        end

        if (mismatches == 0 && unknowns == 0 && measured == length && measured_invert == invert) begin
          $display("chain %0d length %0d measured %0d inverted %0d flushed %0d bits pass",
                   chain, length, measured, invert, cycles - length);
        end else begin
          $display("SCAN FAIL chain %0d length %0d measured %0d inverted %0d: %0d mismatches and %0d unknown bits from cycle %0d",
                   chain, length, measured, invert, mismatches, unknowns, first_bad);
          failed = failed + 1;
        end
      end
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
    $finish;
  end

endmodule
