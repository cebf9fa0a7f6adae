module rcm_ring
  import rcm_pkg::*;
(
  input  logic              clk,
  input  logic [1:0]        rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data
);

  logic              middle_valid;
  logic [BEAT_W-1:0] middle_data;

  // placed next to the west edge
  rcm_ring_stage u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  // placed 250 um in from the east edge, loading in every cycle, since a gate
  // here needs the valid of stage 1 about 300 ps ahead of the data
  rcm_ring_stage #(
    .HOLD (1'b0)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

endmodule
