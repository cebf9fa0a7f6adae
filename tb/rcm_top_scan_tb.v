`timescale 1ns/1ps

module rcm_top_scan_tb;

  localparam integer SCAN_CHAINS = 192;

  reg                    clk = 1'b0;
  wire [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  // The tester drives the core, ring and register clocks from one shift
  // clock at 100 MHz. Other inputs are left open, since only SI is captured.
  always #5 clk = !clk;

  rcm_top dut (
    .clk        (clk),
    .ring_clk   (clk),
    .reg_clk    (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.WIDTH(SCAN_CHAINS)) check (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
