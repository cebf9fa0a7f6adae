package rcm_port_pkg;

  import rcm_pkg::*;

  // drain queues, one for each (channel, context) except the shared H2D Rsp queue
  localparam int DRAIN_QUEUES = 4 * SRC_CTX + 1;
  localparam int RSP_QUEUE = SRC_CTX;
  localparam int DRAIN_W = $clog2(DRAIN_QUEUES);

  localparam int ENTRY_W = 8;
  localparam int LINE_W = 7;
  localparam int AUX_W = 9;

  // H2D Rsp of every context share one queue so that they drain in arrival order
  function automatic int drain_queue_of(input logic [2:0] channel, input logic [CTX_W-1:0] context_id);
    if (channel == CH_H2D_REQ) begin
      return int'(context_id);
    end
    if (channel == CH_H2D_RSP) begin
      return RSP_QUEUE;
    end
    return (int'(channel) - 1) * SRC_CTX + 1 + int'(context_id);
  endfunction

  function automatic logic [2:0] channel_of_queue(input int queue);
    if (queue < SRC_CTX) begin
      return CH_H2D_REQ;
    end
    if (queue == RSP_QUEUE) begin
      return CH_H2D_RSP;
    end
    return 3'((queue - 1) / SRC_CTX + 1);
  endfunction

endpackage
