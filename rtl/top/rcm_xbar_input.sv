module rcm_xbar_input
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       hdr_valid,
  input  logic [1:0]                 hdr_slice,
  input  logic [MSG_W-1:0]           hdr_msg,
  output logic [2*NUM_SLICES-1:0]    hdr_credit,

  output logic [NUM_SLICES-1:0][1:0] write_request,
  output logic [MSG_W-1:0]           write_msg,
  input  logic [NUM_SLICES-1:0][1:0] slice_credit
);

  logic                       response;
  logic [NUM_SLICES-1:0][1:0] request;

  assign response = is_response(hdr_msg[2:0]);

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_decode
    assign request[s] = {hdr_valid && hdr_slice == 2'(s) && response, hdr_valid && hdr_slice == 2'(s) && !response};
  end

  // transport register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= '0;
    end else begin
      write_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    write_msg <= hdr_msg;
  end

  // credit return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_credit <= '0;
    end else begin
      hdr_credit <= slice_credit;
    end
  end

endmodule
