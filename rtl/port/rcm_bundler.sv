module rcm_bundler
  import rcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enabled,
  input  logic                   enable_load,
  input  logic [NUM_CHANNELS-1:0][SRC_CTX-1:0][CREDIT_W-1:0] advertised,

  input  logic                   free_valid,
  input  logic [2:0]             free_channel,
  input  logic [CTX_W-1:0]       free_context,

  input  logic                   crd_take,
  output logic                   crd_valid,
  output logic [CRD_FIELD_W-1:0] crd_field
);

  localparam int RETURNS = 4;
  localparam int COUNT_W = 4;
  localparam int RETURN_W = CRD_FIELD_W / RETURNS;
  localparam logic [COUNT_W-1:0] RETURN_MAX = '1;

  // one bit above CREDIT_W, because an enable before the port has drained can
  // grant up to twice the largest advertised count
  localparam int PENDING_W = CREDIT_W + 1;

  logic                               take_now;
  logic                               take_last;
  logic                               free_accepted;
  logic [2:0]                         free_channel_q;
  logic [CTX_W-1:0]                   free_context_q;
  logic [NUM_QUEUES*PENDING_W-1:0]    pending_next;
  logic [NUM_QUEUES*PENDING_W-1:0]    pending_free;
  logic [NUM_QUEUES-1:0]              pending_nonzero;
  logic [RETURNS-1:0][NUM_QUEUES-1:0] slot_select;
  logic [RETURNS-1:0][COUNT_W-1:0]    slot_count;
  logic [RETURNS-1:0][2:0]            slot_channel;
  logic [RETURNS-1:0][CTX_W-1:0]      slot_context;
  logic [RETURNS-1:0]                 slot_nonzero;

  assign take_now = crd_take && crd_valid;

  // A free is counted one edge after the drain's free register, which keeps
  // the drain out of the pending count path and leaves the return within its
  // four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enabled) begin
      free_accepted <= 1'b0;
    end else begin
      free_accepted <= free_valid && !enable_load;
    end
  end

  always_ff @(posedge clk) begin
    free_channel_q <= free_channel;
    free_context_q <= free_context;
  end

  // The field is frozen in the cycle of a take and the taken counts are
  // subtracted one edge later. crd_take then only drives enables, and crd_valid
  // is 0 for the cycle after a take so that a field is never taken twice.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enabled) begin
      take_last <= 1'b0;
    end else begin
      take_last <= take_now;
    end
  end

  // pending counts, queue index channel * SRC_CTX + context
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    localparam int CHANNEL = queue / SRC_CTX;
    localparam int CONTEXT = queue % SRC_CTX;
    localparam int SLOT = (CHANNEL + CONTEXT) % RETURNS;

    logic                 free_hit;
    logic [COUNT_W-1:0]   taken;
    logic [PENDING_W-1:0] count;

    assign free_hit = free_accepted && free_channel_q == 3'(CHANNEL) && free_context_q == CTX_W'(CONTEXT);
    assign taken = take_last && slot_select[SLOT][queue] ? slot_count[SLOT] : '0;
    assign pending_free[queue*PENDING_W +: PENDING_W] = count + PENDING_W'(free_hit);
    assign pending_next[queue*PENDING_W +: PENDING_W] = pending_free[queue*PENDING_W +: PENDING_W] - PENDING_W'(taken);
    assign pending_nonzero[queue] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n || !port_enabled) begin
        count <= '0;
      end else if (enable_load) begin
        count <= PENDING_W'(advertised[CHANNEL][CONTEXT]);
      end else begin
        count <= pending_next[queue*PENDING_W +: PENDING_W];
      end
    end
  end

  // returns, one round robin per slot
  // Return j serves the queues whose channel plus context is j modulo 4, so no
  // queue can appear in two returns and each arbiter sees a quarter of the queues.
  for (genvar slot = 0; slot < RETURNS; slot++) begin : g_slot
    logic [NUM_QUEUES-1:0] members;
    logic [NUM_QUEUES-1:0] requests;
    logic [NUM_QUEUES-1:0] requests_after;
    logic [NUM_QUEUES-1:0] grant;
    logic [NUM_QUEUES-1:0] select_next;
    logic                  hold;
    logic                  keep;
    logic [PENDING_W-1:0]  current_pending;
    logic [PENDING_W-1:0]  granted_pending;
    logic [PENDING_W-1:0]  current_left;
    logic [COUNT_W-1:0]    count_next;
    logic [2:0]            channel_next;
    logic [CTX_W-1:0]      context_next;

    always_comb begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        members[queue] = (queue / SRC_CTX + queue % SRC_CTX) % RETURNS == slot;
      end
    end

    // search starts after the queue that the return holds now
    assign requests = pending_nonzero & members;
    assign requests_after = requests & ~((slot_select[slot] << 1) - NUM_QUEUES'(1));
    assign grant = requests_after != '0 ? requests_after & (~requests_after + NUM_QUEUES'(1)) : requests & (~requests + NUM_QUEUES'(1));

    // a return keeps its queue until it is taken
    assign hold = slot_count[slot] != '0 && !take_last;
    assign keep = grant == '0 || grant == slot_select[slot];
    assign select_next = hold || grant == '0 ? slot_select[slot] : grant;

    // The counts of the held and the granted queue are read before the take
    // is known, and take_last only picks among them, because it reaches every
    // pending count.
    always_comb begin
      current_pending = '0;
      granted_pending = '0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (slot_select[slot][queue]) begin
          current_pending = current_pending | pending_free[queue*PENDING_W +: PENDING_W];
        end
        if (grant[queue]) begin
          granted_pending = granted_pending | pending_free[queue*PENDING_W +: PENDING_W];
        end
      end
      current_left = current_pending - PENDING_W'(slot_count[slot]);
    end

    function automatic logic [COUNT_W-1:0] saturated(input logic [PENDING_W-1:0] pending);
      return pending > PENDING_W'(RETURN_MAX) ? RETURN_MAX : pending[COUNT_W-1:0];
    endfunction

    always_comb begin
      if (take_last) begin
        count_next = keep ? saturated(current_left) : saturated(granted_pending);
      end else begin
        count_next = hold || grant == '0 ? saturated(current_pending) : saturated(granted_pending);
      end
      channel_next = '0;
      context_next = '0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (select_next[queue]) begin
          channel_next = channel_next | 3'(queue / SRC_CTX);
          context_next = context_next | CTX_W'(queue % SRC_CTX);
        end
      end
    end

    assign slot_nonzero[slot] = count_next != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_select[slot] <= '0;
        slot_count[slot] <= '0;
        slot_channel[slot] <= '0;
        slot_context[slot] <= '0;
      end else if (!port_enabled || enable_load) begin
        slot_count[slot] <= '0;
      end else if (!take_now) begin
        slot_select[slot] <= select_next;
        slot_count[slot] <= count_next;
        slot_channel[slot] <= channel_next;
        slot_context[slot] <= context_next;
      end
    end

    assign crd_field[slot*RETURN_W +: RETURN_W] = {slot_context[slot], slot_channel[slot], slot_count[slot]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enabled || enable_load) begin
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= !take_now && slot_nonzero != '0;
    end
  end

endmodule
