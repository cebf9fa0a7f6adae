module rcm_port_drain
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 abandon,

  input  logic [DRAIN_QUEUES-1:0]              queue_valid,
  input  logic [DRAIN_QUEUES-1:0]              head_written,
  input  logic [DRAIN_QUEUES-1:0]              head_complete,
  input  logic [DRAIN_QUEUES-1:0]              head_snoop_ok,
  input  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] head_entry,
  input  logic [DRAIN_QUEUES-1:0][1:0]         head_slice,
  input  logic [DRAIN_QUEUES-1:0][AUX_W-1:0]   head_aux,

  input  logic [2*NUM_SLICES-1:0]              hdr_credit,
  input  logic                                 line_taken,

  output logic                                 drain_valid,
  output logic [DRAIN_QUEUES-1:0]              drain_queue,

  output logic [HDR_BANKS-1:0]                 bank_rd_en,
  output logic [5:0]                           bank_rd_addr,
  output logic                                 line_rd_en,
  output logic [LINE_W-1:0]                    line_rd_addr,

  output logic                                 read_valid,
  output logic [1:0]                           read_bank,
  output logic [1:0]                           read_slice,
  output logic                                 read_line,
  output logic                                 read_rwd,

  output logic                                 free_valid,
  output logic [2:0]                           free_channel,
  output logic [CTX_W-1:0]                     free_context,
  output logic [ENTRY_W-1:0]                   free_entry,
  output logic                                 free_line_valid,
  output logic [LINE_W-1:0]                    free_line,
  output logic                                 busy
);

  // the line register and its queue of two, with the read in flight
  localparam logic [1:0] LINE_SPACE = 2'd3;
  localparam int LEAVES = 2 ** DRAIN_W;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [1:0]         slice;
    logic [AUX_W-1:0]   aux;
    logic               silent;
    logic               line;
    logic               response;
    logic [DRAIN_W-1:0] index;
  } choice_t;

  logic [2*NUM_SLICES-1:0][2:0]   xbar_credit;
  logic [2*NUM_SLICES-1:0]        xbar_credit_any;
  logic [2*NUM_SLICES-1:0]        xbar_used;
  logic [1:0]                     lines_out;
  logic                           line_room;
  logic [1:0]                     lines_kept;
  logic [DRAIN_QUEUES-1:0]        eligible;
  logic [DRAIN_QUEUES-1:0]        silent;
  logic [DRAIN_QUEUES-1:0]        priority_mask;
  logic [DRAIN_QUEUES-1:0]        winner;
  logic [DRAIN_QUEUES-1:0]        masked;
  logic [DRAIN_QUEUES-1:0]        first_masked;
  logic [DRAIN_QUEUES-1:0]        first_eligible;
  logic [DRAIN_QUEUES-1:0]        line_masked;
  logic [DRAIN_QUEUES-1:0]        line_eligible;
  choice_t [DRAIN_QUEUES-1:0]     head_choice;
  choice_t                        winner_choice;
  choice_t                        line_choice;
  logic [ENTRY_W-1:0]             winner_entry;
  logic [1:0]                     winner_slice;
  logic [AUX_W-1:0]               winner_aux;
  logic                           winner_silent;
  logic [DRAIN_W-1:0]             winner_index;

  logic                           held_valid;
  logic                           held_silent;
  logic [DRAIN_W-1:0]             held_queue;
  logic [ENTRY_W-1:0]             held_entry;
  logic [1:0]                     held_slice;
  logic [LINE_W-1:0]              held_aux;

  // The head of the first set queue is found by a tree of two-way selects,
  // lower queue first, so that the store addresses do not wait for the
  // one-hot winner.
  function automatic choice_t first_choice(input logic [DRAIN_QUEUES-1:0] valid,
                                           input choice_t [DRAIN_QUEUES-1:0] heads);
    logic [LEAVES-1:0] node_valid;
    choice_t [LEAVES-1:0] node;
    node_valid = '0;
    node = '0;
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      node_valid[q] = valid[q];
      node[q] = heads[q];
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        node[i] = node_valid[2 * i] ? node[2 * i] : node[2 * i + 1];
        node_valid[i] = node_valid[2 * i] || node_valid[2 * i + 1];
      end
    end
    return node[0];
  endfunction

  // eligibility
  // While the port is disabled and idle no chunk can arrive, so a data-carrying
  // head still owed chunks is dropped here without output to let the port drain.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic [2:0] channel;
      logic       credit;
      channel = channel_of_queue(q);
      credit = xbar_credit_any[2 * head_slice[q] + 2'(is_response(channel))];
      silent[q] = abandon && carries_line(channel) && queue_valid[q] && head_written[q] && !head_complete[q];
      eligible[q] = queue_valid[q] && head_written[q] && credit && head_snoop_ok[q];
      if (carries_line(channel)) begin
        eligible[q] = eligible[q] && head_complete[q] && line_room;
      end
      eligible[q] = eligible[q] || silent[q];
    end
  end

  // round robin, starting after the last winner
  // Each queue checks all lower queues at once rather than through a chain,
  // which keeps the choice a few gates deep.
  assign masked = eligible & priority_mask;

  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic [DRAIN_QUEUES-1:0] lower;
      lower = DRAIN_QUEUES'((2 ** q) - 1);
      first_masked[q] = masked[q] && !(|(masked & lower));
      first_eligible[q] = eligible[q] && !(|(eligible & lower));
    end
    winner = (|masked) ? first_masked : first_eligible;
  end

  assign drain_valid = |eligible;
  assign drain_queue = winner;

  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      head_choice[q].entry = head_entry[q];
      head_choice[q].slice = head_slice[q];
      head_choice[q].aux = head_aux[q];
      head_choice[q].silent = silent[q];
      head_choice[q].line = carries_line(channel_of_queue(q)) && !silent[q];
      head_choice[q].response = is_response(channel_of_queue(q));
      head_choice[q].index = DRAIN_W'(q);
    end
    winner_choice = (|masked) ? first_choice(masked, head_choice) : first_choice(eligible, head_choice);
  end

  assign winner_entry = winner_choice.entry;
  assign winner_slice = winner_choice.slice;
  assign winner_aux = winner_choice.aux;
  assign winner_silent = winner_choice.silent;
  assign winner_index = winner_choice.index;

  // store reads
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      bank_rd_en[b] = drain_valid && !winner_silent && winner_entry[7:6] == 2'(b);
    end
  end

  assign bank_rd_addr = winner_entry[5:0];

  // The line address comes from a round robin over the data-carrying queues
  // alone, which keeps the other queues off the path to the line store. It
  // picks the winner whenever the winner carries a line, and the address is
  // not read otherwise.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      line_masked[q] = masked[q] && carries_line(channel_of_queue(q));
      line_eligible[q] = eligible[q] && carries_line(channel_of_queue(q));
    end
    line_choice = (|line_masked) ? first_choice(line_masked, head_choice) : first_choice(line_eligible, head_choice);
  end

  assign line_rd_en = drain_valid && winner_choice.line;
  assign line_rd_addr = line_choice.aux[LINE_W-1:0];

  // crossbar credits and line space
  always_comb begin
    xbar_used = '0;
    if (drain_valid && !winner_silent) begin
      xbar_used[2 * winner_slice + 2'(winner_choice.response)] = 1'b1;
    end
  end

  // The eligibility reads registered flags for a credit and for line space.
  // Each flag is compared ahead from the count and its return, and the late
  // use in this cycle only selects the result.
  assign lines_kept = lines_out - 2'(line_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        xbar_credit[2*s] <= 3'(XBAR_REQ_DEPTH);
        xbar_credit[2*s+1] <= 3'(XBAR_RSP_DEPTH);
      end
      xbar_credit_any <= '1;
      lines_out <= '0;
      line_room <= 1'b1;
      priority_mask <= '1;
    end else begin
      for (int i = 0; i < 2 * NUM_SLICES; i++) begin
        logic [2:0] returned;
        returned = xbar_credit[i] + 3'(hdr_credit[i]);
        xbar_credit[i] <= returned - 3'(xbar_used[i]);
        xbar_credit_any[i] <= xbar_used[i] ? returned > 3'd1 : returned != 3'd0;
      end
      lines_out <= lines_kept + 2'(line_rd_en);
      line_room <= line_rd_en ? lines_kept < LINE_SPACE - 2'd1 : lines_kept < LINE_SPACE;
      if (drain_valid) begin
        for (int q = 0; q < DRAIN_QUEUES; q++) begin
          priority_mask[q] <= q > int'(winner_index);
        end
      end
    end
  end

  // drain register at edge 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_silent <= 1'b0;
    end else begin
      held_valid <= drain_valid;
      held_silent <= winner_silent;
    end
  end

  // Only the slice is held without a drain, because hdr_slice follows it.
  // The others are read only with held_valid.
  always_ff @(posedge clk) begin
    held_queue <= winner_index;
    held_entry <= winner_entry;
    held_aux <= winner_aux[LINE_W-1:0];
    if (drain_valid) begin
      held_slice <= winner_slice;
    end
  end

  assign read_valid = held_valid && !held_silent;
  assign read_bank = held_entry[7:6];
  assign read_slice = held_slice;
  assign read_line = carries_line(channel_of_queue(int'(held_queue)));
  assign read_rwd = channel_of_queue(int'(held_queue)) == CH_M2S_RWD;

  // frees at the edge after the drain
  always_comb begin
    free_valid = held_valid;
    free_channel = channel_of_queue(int'(held_queue));
    free_context = CTX_W'(int'(held_queue) - drain_queue_of(free_channel, '0));
    if (free_channel == CH_H2D_RSP) begin
      free_context = held_aux[CTX_W-1:0];
    end
    free_entry = held_entry;
    free_line_valid = held_valid && carries_line(free_channel);
    free_line = held_aux[LINE_W-1:0];
  end

  assign busy = held_valid;

endmodule
