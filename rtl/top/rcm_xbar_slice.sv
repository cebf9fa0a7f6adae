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

  // Inputs are split by parity into two groups, and each (class, group) has
  // one pick a cycle. Every queue entry then feeds exactly one pick, which
  // halves the read multiplexers against a pick of two from all eight inputs.
  // Pick {c, g} serves class c and group g.
  localparam int GROUPS     = 2;
  localparam int PICKS      = 2 * GROUPS;
  localparam int GROUP_SIZE = NUM_PORTS / GROUPS;
  localparam int PORT_W     = $clog2(NUM_PORTS);
  localparam int COUNT_W    = $clog2(XBAR_RSP_DEPTH + 2) + 1;

  logic [NUM_PORTS-1:0][COUNT_W-1:0]    go_entered;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]    go_transferred;
  logic [NUM_PORTS-1:0][1:0]            head_ready;
  logic [NUM_PORTS-1:0][1:0][MSG_W-1:0] head_msg;
  logic [NUM_PORTS-1:0][1:0]            pop;
  logic [NUM_PORTS-1:0][1:0]            popped;

  logic [PICKS-1:0][GROUP_SIZE-1:0]     mask;
  logic [PICKS-1:0][GROUP_SIZE-1:0]     pick_grant;
  logic [PICKS-1:0]                     pick_valid;
  logic [PICKS-1:0][LANE_W-1:0]         pick_msg;

  logic [1:0]                           ready_q;
  logic [PICKS-1:0]                     avail;
  logic [1:0]                           turn;
  logic                                 class_turn;
  logic [1:0]                           single_group;
  logic [1:0]                           single_valid;
  logic                                 pair_preferred;
  logic                                 pair_other;
  logic                                 pair_valid;
  logic                                 pair_request_group;
  logic                                 pair_response_group;
  logic                                 only_class;
  logic                                 conflict;
  logic [PICKS-1:0]                     lane0_from_pick;
  logic [PICKS-1:0]                     lane1_from_pick;
  logic [PICKS-1:0]                     loaded;
  logic [1:0][LANE_W-1:0]               lane_msg;
  logic [1:0]                           lane_valid;
  logic [LANE_W-1:0]                    lane0_next;
  logic [LANE_W-1:0]                    lane1_next;
  logic [1:0]                           lane_load;
  logic [1:0]                           lane_clk;
  logic [1:0][LANE_W-1:0]               lane_next;

  // queues
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    rcm_xbar_queue #(
      .DEPTH   (XBAR_REQ_DEPTH),
      .ORDERED (1'b1),
      .COUNT_W (COUNT_W)
    ) u_request_queue (
      .clk            (clk),
      .rst_n          (rst_n),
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
      .rst_n          (rst_n),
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
      if (!rst_n) begin
        go_entered[p]     <= '0;
        go_transferred[p] <= '0;
      end else begin
        go_entered[p]     <= go_entered[p] + COUNT_W'(write_request[p][1] && write_msg[p][2:0] == CH_H2D_RSP);
        go_transferred[p] <= go_transferred[p] + COUNT_W'(pop[p][1] && head_msg[p][1][2:0] == CH_H2D_RSP);
      end
    end
  end

  // round-robin picks, the mask marking the members after the last one taken
  for (genvar i = 0; i < PICKS; i++) begin : gen_pick
    logic [GROUP_SIZE-1:0]             candidate;
    logic [GROUP_SIZE-1:0]             masked;
    logic [GROUP_SIZE-1:0]             chosen;
    logic [GROUP_SIZE-1:0][LANE_W-1:0] term;
    logic [LANE_W-1:0]                 msg;

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : gen_member
      assign candidate[k]             = head_ready[GROUPS * k + i % GROUPS][i / GROUPS];
      assign term[k][MSG_W-1:0]       = {MSG_W{pick_grant[i][k]}} & head_msg[GROUPS * k + i % GROUPS][i / GROUPS];
      assign term[k][MSG_W +: PORT_W] = {PORT_W{pick_grant[i][k]}} & PORT_W'(GROUPS * k + i % GROUPS);
    end

    assign masked        = candidate & mask[i];
    assign chosen        = |masked ? masked : candidate;
    assign pick_valid[i] = |candidate;
    assign pick_grant[i] = chosen & (~chosen + 1'b1);

    always_comb begin
      msg = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        msg = msg | term[k];
      end
    end

    assign pick_msg[i] = msg;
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

  for (genvar i = 0; i < PICKS; i++) begin : gen_avail
    assign avail[i] = pick_valid[i] && ready_q[i / GROUPS];
  end

  assign single_valid[0] = |avail[1:0];
  assign single_valid[1] = |avail[3:2];
  assign single_group[0] = avail[{1'b0, turn[0]}] ? turn[0] : !turn[0];
  assign single_group[1] = avail[{1'b1, turn[1]}] ? turn[1] : !turn[1];
  assign only_class      = single_valid[1];

  // a request and a response are paired across the groups only, so that
  // they never come from one input
  assign pair_preferred      = avail[{1'b0, turn[0]}] && avail[{1'b1, !turn[0]}];
  assign pair_other          = avail[{1'b0, !turn[0]}] && avail[{1'b1, turn[0]}];
  assign pair_valid          = pair_preferred || pair_other;
  assign pair_request_group  = pair_preferred ? turn[0] : !turn[0];
  assign pair_response_group = !pair_request_group;

  assign conflict = &single_valid && !pair_valid;

  always_comb begin
    lane0_from_pick = '0;
    lane1_from_pick = '0;
    if (&single_valid) begin
      if (pair_valid) begin
        lane0_from_pick[{1'b0, pair_request_group}]  = 1'b1;
        lane1_from_pick[{1'b1, pair_response_group}] = 1'b1;
      end else begin
        lane0_from_pick[{class_turn, single_group[class_turn]}] = 1'b1;
      end
    end else if (|single_valid) begin
      lane0_from_pick[{only_class, single_group[only_class]}]  = 1'b1;
      lane1_from_pick[{only_class, !single_group[only_class]}] = avail[{only_class, !single_group[only_class]}];
    end
  end

  assign loaded       = lane0_from_pick | lane1_from_pick;
  assign lane_load[0] = |lane0_from_pick;
  assign lane_load[1] = |lane1_from_pick;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_pop
    assign pop[p][0] = loaded[p % GROUPS] && pick_grant[p % GROUPS][p / GROUPS];
    assign pop[p][1] = loaded[GROUPS + p % GROUPS] && pick_grant[GROUPS + p % GROUPS][p / GROUPS];
  end

  // lanes
  always_comb begin
    lane0_next = '0;
    lane1_next = '0;
    for (int i = 0; i < PICKS; i++) begin
      lane0_next = lane0_next | ({LANE_W{lane0_from_pick[i]}} & pick_msg[i]);
      lane1_next = lane1_next | ({LANE_W{lane1_from_pick[i]}} & pick_msg[i]);
    end
  end

  assign lane_next[0] = lane0_next;
  assign lane_next[1] = lane1_next;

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
    if (!rst_n) begin
      mask       <= '1;
      turn       <= '0;
      class_turn <= 1'b0;
    end else begin
      for (int i = 0; i < PICKS; i++) begin
        if (loaded[i]) begin
          mask[i] <= ~((pick_grant[i] << 1) - 1'b1);
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (loaded[2 * c +: 2] == 2'b01) begin
          turn[c] <= 1'b1;
        end
        if (loaded[2 * c +: 2] == 2'b10) begin
          turn[c] <= 1'b0;
        end
      end
      if (conflict) begin
        class_turn <= !class_turn;
      end
    end
  end

  // credit pulses, one cycle after the entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
      credit <= '0;
    end else begin
      popped <= pop;
      credit <= popped;
    end
  end

endmodule
