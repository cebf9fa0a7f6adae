module rcm_xbar
  import rcm_pkg::*;
(
  input  logic                                   clk,
  input  logic [NUM_PORTS-1:0]                   input_rst_n,
  input  logic [NUM_SLICES-1:0]                  slice_rst_n,
  input  logic                                   scan_en,

  input  logic [NUM_PORTS-1:0]                   port_hdr_valid,
  input  logic [NUM_PORTS-1:0][1:0]              port_hdr_slice,
  input  logic [NUM_PORTS-1:0][MSG_W-1:0]        port_hdr_msg,
  output logic [NUM_PORTS-1:0][2*NUM_SLICES-1:0] port_hdr_credit,

  output logic [NUM_SLICES-1:0][1:0]             hdr_valid,
  output logic [NUM_SLICES-1:0][2*LANE_W-1:0]    hdr_msg,
  input  logic [NUM_SLICES-1:0][1:0]             hdr_ready
);

  logic [NUM_PORTS-1:0][NUM_SLICES-1:0][1:0]        write_request;
  logic [NUM_PORTS-1:0][MSG_W-1:0]                  write_msg;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][1:0]        write_request_by_slice;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][MSG_W-1:0]  write_msg_by_slice;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][1:0]        slice_credit;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0][1:0]        slice_credit_by_port;

  // A pair whose input and slice group are too far apart for one cycle
  // passes relay stages. Every header and credit of the pair takes the same
  // stages, so the pair keeps its order.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_route
    for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
      if (XBAR_RELAY_STAGES[p][s] == 2'd0) begin : gen_direct
        assign write_request_by_slice[s][p] = write_request[p][s];
        assign write_msg_by_slice[s][p]     = write_msg[p];
        assign slice_credit_by_port[p][s]   = slice_credit[s][p];
      end else begin : gen_relay
        rcm_xbar_relay #(
          .STAGES (int'(XBAR_RELAY_STAGES[p][s]))
        ) u_relay (
          .clk           (clk),
          .input_rst_n   (input_rst_n[p]),
          .slice_rst_n   (slice_rst_n[s]),
          .input_request (write_request[p][s]),
          .input_msg     (write_msg[p]),
          .input_credit  (slice_credit_by_port[p][s]),
          .slice_request (write_request_by_slice[s][p]),
          .slice_msg     (write_msg_by_slice[s][p]),
          .slice_credit  (slice_credit[s][p])
        );
      end
    end
  end

  rcm_xbar_input u_input0 (
    .clk           (clk),
    .rst_n         (input_rst_n[0]),
    .hdr_valid     (port_hdr_valid[0]),
    .hdr_slice     (port_hdr_slice[0]),
    .hdr_msg       (port_hdr_msg[0]),
    .hdr_credit    (port_hdr_credit[0]),
    .write_request (write_request[0]),
    .write_msg     (write_msg[0]),
    .slice_credit  (slice_credit_by_port[0])
  );

  rcm_xbar_input u_input1 (
    .clk           (clk),
    .rst_n         (input_rst_n[1]),
    .hdr_valid     (port_hdr_valid[1]),
    .hdr_slice     (port_hdr_slice[1]),
    .hdr_msg       (port_hdr_msg[1]),
    .hdr_credit    (port_hdr_credit[1]),
    .write_request (write_request[1]),
    .write_msg     (write_msg[1]),
    .slice_credit  (slice_credit_by_port[1])
  );

  rcm_xbar_input u_input2 (
    .clk           (clk),
    .rst_n         (input_rst_n[2]),
    .hdr_valid     (port_hdr_valid[2]),
    .hdr_slice     (port_hdr_slice[2]),
    .hdr_msg       (port_hdr_msg[2]),
    .hdr_credit    (port_hdr_credit[2]),
    .write_request (write_request[2]),
    .write_msg     (write_msg[2]),
    .slice_credit  (slice_credit_by_port[2])
  );

  rcm_xbar_input u_input3 (
    .clk           (clk),
    .rst_n         (input_rst_n[3]),
    .hdr_valid     (port_hdr_valid[3]),
    .hdr_slice     (port_hdr_slice[3]),
    .hdr_msg       (port_hdr_msg[3]),
    .hdr_credit    (port_hdr_credit[3]),
    .write_request (write_request[3]),
    .write_msg     (write_msg[3]),
    .slice_credit  (slice_credit_by_port[3])
  );

  rcm_xbar_input u_input4 (
    .clk           (clk),
    .rst_n         (input_rst_n[4]),
    .hdr_valid     (port_hdr_valid[4]),
    .hdr_slice     (port_hdr_slice[4]),
    .hdr_msg       (port_hdr_msg[4]),
    .hdr_credit    (port_hdr_credit[4]),
    .write_request (write_request[4]),
    .write_msg     (write_msg[4]),
    .slice_credit  (slice_credit_by_port[4])
  );

  rcm_xbar_input u_input5 (
    .clk           (clk),
    .rst_n         (input_rst_n[5]),
    .hdr_valid     (port_hdr_valid[5]),
    .hdr_slice     (port_hdr_slice[5]),
    .hdr_msg       (port_hdr_msg[5]),
    .hdr_credit    (port_hdr_credit[5]),
    .write_request (write_request[5]),
    .write_msg     (write_msg[5]),
    .slice_credit  (slice_credit_by_port[5])
  );

  rcm_xbar_input u_input6 (
    .clk           (clk),
    .rst_n         (input_rst_n[6]),
    .hdr_valid     (port_hdr_valid[6]),
    .hdr_slice     (port_hdr_slice[6]),
    .hdr_msg       (port_hdr_msg[6]),
    .hdr_credit    (port_hdr_credit[6]),
    .write_request (write_request[6]),
    .write_msg     (write_msg[6]),
    .slice_credit  (slice_credit_by_port[6])
  );

  rcm_xbar_input u_input7 (
    .clk           (clk),
    .rst_n         (input_rst_n[7]),
    .hdr_valid     (port_hdr_valid[7]),
    .hdr_slice     (port_hdr_slice[7]),
    .hdr_msg       (port_hdr_msg[7]),
    .hdr_credit    (port_hdr_credit[7]),
    .write_request (write_request[7]),
    .write_msg     (write_msg[7]),
    .slice_credit  (slice_credit_by_port[7])
  );

  // west half of the strip
  rcm_xbar_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .write_request (write_request_by_slice[0]),
    .write_msg     (write_msg_by_slice[0]),
    .credit        (slice_credit[0]),
    .hdr_valid     (hdr_valid[0]),
    .hdr_msg       (hdr_msg[0]),
    .hdr_ready     (hdr_ready[0])
  );

  // west half of the strip
  rcm_xbar_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .write_request (write_request_by_slice[1]),
    .write_msg     (write_msg_by_slice[1]),
    .credit        (slice_credit[1]),
    .hdr_valid     (hdr_valid[1]),
    .hdr_msg       (hdr_msg[1]),
    .hdr_ready     (hdr_ready[1])
  );

  // north-east corner
  rcm_xbar_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .write_request (write_request_by_slice[2]),
    .write_msg     (write_msg_by_slice[2]),
    .credit        (slice_credit[2]),
    .hdr_valid     (hdr_valid[2]),
    .hdr_msg       (hdr_msg[2]),
    .hdr_ready     (hdr_ready[2])
  );

  // north-east corner
  rcm_xbar_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .write_request (write_request_by_slice[3]),
    .write_msg     (write_msg_by_slice[3]),
    .credit        (slice_credit[3]),
    .hdr_valid     (hdr_valid[3]),
    .hdr_msg       (hdr_msg[3]),
    .hdr_ready     (hdr_ready[3])
  );

endmodule
