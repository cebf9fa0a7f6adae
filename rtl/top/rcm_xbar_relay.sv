module rcm_xbar_relay
  import rcm_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             input_rst_n,
  input  logic             slice_rst_n,

  input  logic [1:0]       input_request,
  input  logic [MSG_W-1:0] input_msg,
  output logic [1:0]       input_credit,

  output logic [1:0]       slice_request,
  output logic [MSG_W-1:0] slice_msg,
  input  logic [1:0]       slice_credit
);

  logic [STAGES-1:0]            stage_rst_n;
  logic [STAGES-1:0][1:0]       request_q;
  logic [STAGES-1:0][MSG_W-1:0] msg_q;
  logic [STAGES-1:0][1:0]       credit_q;

  // Stages are counted from the input. Each takes the reset copy of the end
  // that it is placed nearer, the input's when it is midway, to keep the
  // reset wire within half the distance.
  for (genvar k = 0; k < STAGES; k++) begin : gen_reset
    assign stage_rst_n[k] = 2 * (k + 1) <= STAGES + 1 ? input_rst_n : slice_rst_n;
  end

  // write, towards the slice
  always_ff @(posedge clk) begin
    if (!stage_rst_n[0]) begin
      request_q[0] <= '0;
    end else begin
      request_q[0] <= input_request;
    end
    for (int k = 1; k < STAGES; k++) begin
      if (!stage_rst_n[k]) begin
        request_q[k] <= '0;
      end else begin
        request_q[k] <= request_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    msg_q[0] <= input_msg;
    for (int k = 1; k < STAGES; k++) begin
      msg_q[k] <= msg_q[k-1];
    end
  end

  assign slice_request = request_q[STAGES-1];
  assign slice_msg     = msg_q[STAGES-1];

  // credit return, towards the input
  always_ff @(posedge clk) begin
    if (!stage_rst_n[STAGES-1]) begin
      credit_q[STAGES-1] <= '0;
    end else begin
      credit_q[STAGES-1] <= slice_credit;
    end
    for (int k = 0; k < STAGES - 1; k++) begin
      if (!stage_rst_n[k]) begin
        credit_q[k] <= '0;
      end else begin
        credit_q[k] <= credit_q[k+1];
      end
    end
  end

  assign input_credit = credit_q[0];

endmodule
