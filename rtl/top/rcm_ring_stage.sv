module rcm_ring_stage
  import rcm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data
);

  localparam int GROUP_W = 16;
  localparam int GROUPS  = BEAT_W / GROUP_W;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data loads only with the valid that it will sit under
  // A gate for every 16 flops keeps the tree below each gate short. The
  // enable is budgeted from the flops' clock, and a gate over the whole beat
  // took it 250 ps earlier.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic               data_clk;
    logic [GROUP_W-1:0] data_q;

    rcm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= in_data[g*GROUP_W +: GROUP_W];
    end

    assign out_data[g*GROUP_W +: GROUP_W] = data_q;
  end

endmodule
