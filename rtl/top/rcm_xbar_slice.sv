module rcm_xbar_slice
  import rcm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [NUM_PORTS-1:0][1:0]       write_request,
  input  logic [NUM_PORTS-1:0][MSG_W-1:0] write_msg,
  output logic [NUM_PORTS-1:0][1:0]       credit,

  output logic [1:0]                      hdr_valid,
  output logic [2*LANE_W-1:0]             hdr_msg,
  input  logic [1:0]                      hdr_ready
);

  localparam int PORT_W  = $clog2(NUM_PORTS);
  localparam int COUNT_W = $clog2(XBAR_RSP_DEPTH + 2) + 1;

  logic [NUM_PORTS-1:0]                 port_rst_n;
  logic                                 arbiter_rst_n;

  logic [NUM_PORTS-1:0][COUNT_W-1:0]    go_entered;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]    go_transferred;
  logic [NUM_PORTS-1:0][1:0]            head_ready;
  logic [NUM_PORTS-1:0][1:0][MSG_W-1:0] head_msg;
  logic [NUM_PORTS-1:0][1:0]            pop;
  logic [NUM_PORTS-1:0][1:0]            popped;

  logic [1:0]                           ready_q;
  logic [1:0][NUM_PORTS-1:0]            candidate;
  logic [1:0][NUM_PORTS-1:0]            mask;
  logic [1:0][NUM_PORTS-1:0]            first_grant;
  logic [1:0][NUM_PORTS-1:0]            second_grant;
  logic [1:0]                           first_valid;
  logic [1:0]                           second_valid;
  logic [1:0][LANE_W-1:0]               first_msg;
  logic [1:0][LANE_W-1:0]               second_msg;

  logic                                 class_turn;
  logic                                 both_classes;
  logic                                 same_input;
  logic                                 conflict;
  logic                                 yield_class;
  logic                                 request_taken;
  logic [1:0]                           take_first;
  logic [1:0]                           take_second;
  logic [1:0][LANE_W-1:0]               lane_next;
  logic [1:0]                           lane_load;
  logic [1:0]                           lane_clk;
  logic [1:0][LANE_W-1:0]               lane_msg;
  logic [1:0]                           lane_valid;

  // inner reset copies
  // The queues, counts and pop registers of each input and the arbitration
  // state take rst_n one edge later from a register of their own, so each copy
  // sits beside its loads and its tree has a whole cycle. ready_q, the lanes
  // and the credit pulses keep rst_n, so the slice's ports enter and leave
  // reset on the same edges as the crossbar inputs.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_reset
    (* keep *) always_ff @(posedge clk) begin
      port_rst_n[p] <= rst_n;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    arbiter_rst_n <= rst_n;
  end

  // queues
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    rcm_xbar_queue #(
      .DEPTH   (XBAR_REQ_DEPTH),
      .ORDERED (1'b1),
      .COUNT_W (COUNT_W)
    ) u_request_queue (
      .clk            (clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .write          (write_request[p][0]),
      .write_msg      (write_msg[p]),
      .write_go_count (go_entered[p]),
      .go_transferred (go_transferred[p]),
      .head_ready     (head_ready[p][0]),
      .head_msg       (head_msg[p][0]),
      .pop            (pop[p][0])
    );

    rcm_xbar_queue #(
      .DEPTH   (XBAR_RSP_DEPTH),
      .ORDERED (1'b0),
      .COUNT_W (COUNT_W)
    ) u_response_queue (
      .clk            (clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .write          (write_request[p][1]),
      .write_msg      (write_msg[p]),
      .write_go_count (go_entered[p]),
      .go_transferred (go_transferred[p]),
      .head_ready     (head_ready[p][1]),
      .head_msg       (head_msg[p][1]),
      .pop            (pop[p][1])
    );
  end

  // H2D Rsp entered and transferred, per input. A loaded lane always
  // transfers in the cycle in which it is presented, so an H2D Rsp counts as
  // transferred when it leaves its queue, and a request loaded in a later
  // cycle is presented after it.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_go
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        go_entered[p]     <= '0;
        go_transferred[p] <= '0;
      end else begin
        go_entered[p]     <= go_entered[p] + COUNT_W'(write_request[p][1] && write_msg[p][2:0] == CH_H2D_RSP);
        go_transferred[p] <= go_transferred[p] + COUNT_W'(pop[p][1] && head_msg[p][1][2:0] == CH_H2D_RSP);
      end
    end
  end

  // Ready latency of two: hdr_ready of cycle t is registered, and in cycle
  // t + 1 only heads of the classes that were ready are loaded, so they are
  // presented in cycle t + 2 and every presented lane transfers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= hdr_ready;
    end
  end

  // first and second candidate of each class
  for (genvar c = 0; c < 2; c++) begin : gen_class
    logic [2*NUM_PORTS-1:0] order;
    logic [2*NUM_PORTS-1:0] seen_one;
    logic [2*NUM_PORTS-1:0] seen_two;
    logic [2*NUM_PORTS-1:0] first;
    logic [2*NUM_PORTS-1:0] second;
    logic [LANE_W-1:0]      first_read;
    logic [LANE_W-1:0]      second_read;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_candidate
      assign candidate[c][p] = head_ready[p][c] && ready_q[c];
    end

    // The inputs after the last one taken come first and the others follow,
    // so every candidate appears once, in round-robin order.
    assign order = {candidate[c] & ~mask[c], candidate[c] & mask[c]};

    assign seen_one[0] = 1'b0;
    assign seen_two[0] = 1'b0;

    for (genvar k = 1; k < 2 * NUM_PORTS; k++) begin : gen_seen
      assign seen_one[k] = |order[k-1:0];
      assign seen_two[k] = |(order[k-1:0] & seen_one[k-1:0]);
    end

    assign first  = order & ~seen_one;
    assign second = order & seen_one & ~seen_two;

    assign first_grant[c]  = first[NUM_PORTS-1:0] | first[2*NUM_PORTS-1:NUM_PORTS];
    assign second_grant[c] = second[NUM_PORTS-1:0] | second[2*NUM_PORTS-1:NUM_PORTS];
    assign first_valid[c]  = |candidate[c];
    assign second_valid[c] = |second;

    // both candidates are read out while the lanes are chosen
    always_comb begin
      first_read  = '0;
      second_read = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        first_read  = first_read | ({LANE_W{first_grant[c][p]}} & {PORT_W'(p), head_msg[p][c]});
        second_read = second_read | ({LANE_W{second_grant[c][p]}} & {PORT_W'(p), head_msg[p][c]});
      end
    end

    assign first_msg[c]  = first_read;
    assign second_msg[c] = second_read;
  end

  // choice of at most two heads, never two from one input
  assign both_classes = &first_valid;
  assign same_input   = |(first_grant[0] & first_grant[1]);
  assign conflict     = both_classes && same_input;

  // When the first request and the first response share an input, the class
  // without the turn gives way to its second candidate if it has one.
  assign yield_class = second_valid[!class_turn] ? !class_turn : class_turn;

  always_comb begin
    take_first  = '0;
    take_second = '0;
    if (both_classes && !same_input) begin
      take_first = 2'b11;
    end else if (conflict && |second_valid) begin
      take_first[!yield_class] = 1'b1;
      take_second[yield_class] = 1'b1;
    end else if (conflict) begin
      take_first[class_turn] = 1'b1;
    end else begin
      take_first  = first_valid;
      take_second = second_valid;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_pop
    assign pop[p][0] = (take_first[0] && first_grant[0][p]) || (take_second[0] && second_grant[0][p]);
    assign pop[p][1] = (take_first[1] && first_grant[1][p]) || (take_second[1] && second_grant[1][p]);
  end

  // lanes, the request in lane 0 when one is taken
  assign request_taken = take_first[0] || take_second[0];

  always_comb begin
    lane_next[0] = '0;
    lane_next[1] = '0;
    if (take_first[0]) begin
      lane_next[0] = first_msg[0];
    end else if (take_second[0]) begin
      lane_next[0] = second_msg[0];
    end else begin
      lane_next[0] = first_msg[1];
    end
    if (take_first[0] && take_second[0]) begin
      lane_next[1] = second_msg[0];
    end else if (request_taken && take_first[1]) begin
      lane_next[1] = first_msg[1];
    end else begin
      lane_next[1] = second_msg[1];
    end
  end

  assign lane_load[0] = |first_valid;
  assign lane_load[1] = |take_second || &take_first;

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    logic [LANE_W-1:0] msg_q;

    rcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      msg_q <= lane_next[l];
    end

    assign lane_msg[l] = msg_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_load;
    end
  end

  assign hdr_valid = lane_valid;
  assign hdr_msg   = {lane_msg[1], lane_msg[0]};

  // arbitration state
  always_ff @(posedge clk) begin
    if (!arbiter_rst_n) begin
      mask       <= '1;
      class_turn <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (take_first[c] && take_second[c]) begin
          mask[c] <= ~((second_grant[c] << 1) - 1'b1);
        end else if (take_first[c]) begin
          mask[c] <= ~((first_grant[c] << 1) - 1'b1);
        end
      end
      if (conflict) begin
        class_turn <= !class_turn;
      end
    end
  end

  // credit pulses, one cycle after the entry leaves
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_popped
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        popped[p] <= '0;
      end else begin
        popped[p] <= pop[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= popped;
    end
  end

endmodule
