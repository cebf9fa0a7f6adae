module rcm_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_n
);

  logic synced_n;

  rcm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // distribution, one flop a copy placed next to the logic that it feeds
  for (genvar i = 0; i < COPIES; i++) begin : gen_copy
    logic copy_q;

    // keep stops synthesis from merging the copies into one flop
    (* keep *) always_ff @(posedge clk) begin
      copy_q <= synced_n;
    end

    assign reset_n[i] = copy_q;
  end

endmodule
