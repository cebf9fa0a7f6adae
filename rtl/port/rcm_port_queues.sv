module rcm_port_queues
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [3:0]                          accept,
  input  logic [3:0][DRAIN_QUEUES-1:0]        hdr_drain_queue,
  input  logic [3:0][3:0]                     hdr_same_drain,
  input  logic [3:0][ENTRY_W-1:0]             hdr_entry,
  input  logic [3:0][1:0]                     hdr_slice,
  input  logic [3:0][AUX_W-1:0]               hdr_aux,
  input  logic [2:0]                          rsp_accepted,

  input  logic [HDR_BANKS-1:0]                bank_wr_en,
  input  logic [HDR_BANKS-1:0][5:0]           bank_wr_addr,
  input  logic                                complete_valid,
  input  logic [ENTRY_W-1:0]                  complete_entry,

  input  logic                                drain_valid,
  input  logic [DRAIN_QUEUES-1:0]             drain_queue,
  input  logic                                release_valid,
  input  logic [ENTRY_W-1:0]                  release_entry,

  output logic [DRAIN_QUEUES-1:0]             queue_valid,
  output logic [DRAIN_QUEUES-1:0]             head_written,
  output logic [DRAIN_QUEUES-1:0]             head_complete,
  output logic [DRAIN_QUEUES-1:0]             head_snoop_ok,
  output logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] head_entry,
  output logic [DRAIN_QUEUES-1:0][1:0]        head_slice,
  output logic [DRAIN_QUEUES-1:0][AUX_W-1:0]  head_aux,
  output logic [AUX_W-1:0]                    rsp_allocated
);

  localparam int ROWS = HDR_ENTRIES;
  localparam int GROUPS = 8;
  localparam int GROUP_ROWS = ROWS / GROUPS;
  localparam int LOW_W = $clog2(GROUP_ROWS);

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [1:0]         slice;
    logic [AUX_W-1:0]   aux;
  } link_t;

  // queue state
  logic [DRAIN_QUEUES-1:0]              succ_valid;
  logic [DRAIN_QUEUES-1:0]              succ_written;
  logic [DRAIN_QUEUES-1:0]              succ_complete;
  logic [DRAIN_QUEUES-1:0]              succ_pending;
  logic [DRAIN_QUEUES-1:0]              head_wait;
  logic [DRAIN_QUEUES-1:0]              head_written_q;
  link_t [DRAIN_QUEUES-1:0]             head;
  link_t [DRAIN_QUEUES-1:0]             succ;
  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] tail;

  logic [DRAIN_QUEUES-1:0]              queue_valid_next;
  logic [DRAIN_QUEUES-1:0]              head_written_next;
  logic [DRAIN_QUEUES-1:0]              head_complete_next;
  logic [DRAIN_QUEUES-1:0]              head_snoop_ok_next;
  logic [DRAIN_QUEUES-1:0]              succ_valid_next;
  logic [DRAIN_QUEUES-1:0]              succ_written_next;
  logic [DRAIN_QUEUES-1:0]              succ_complete_next;
  logic [DRAIN_QUEUES-1:0]              succ_pending_next;
  logic [DRAIN_QUEUES-1:0]              head_wait_next;
  link_t [DRAIN_QUEUES-1:0]             head_next;
  link_t [DRAIN_QUEUES-1:0]             succ_next;
  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] tail_next;

  // queue read
  logic                                 refill_valid;
  logic [DRAIN_QUEUES-1:0]              refill_queue;
  logic                                 refill_valid_next;
  logic [DRAIN_QUEUES-1:0]              refill_queue_next;
  logic                                 early_valid;
  logic [DRAIN_QUEUES-1:0]              early_queue;
  logic [DRAIN_QUEUES-1:0]              single;
  logic [DRAIN_QUEUES-1:0]              pair;
  logic [DRAIN_QUEUES-1:0]              refill_hit;
  logic [DRAIN_QUEUES-1:0]              drain_hit;
  logic [DRAIN_QUEUES-1:0]              candidate;
  logic [DRAIN_QUEUES-1:0]              first_candidate;
  logic [DRAIN_QUEUES-1:0]              fresh;
  logic [DRAIN_QUEUES-1:0]              first_fresh;
  logic                                 refill_useful;
  logic                                 refill_advance;
  logic                                 restart;
  logic [DRAIN_QUEUES-1:0]              succ_snoop_ok;
  logic [DRAIN_QUEUES-1:0]              park;
  logic [DRAIN_QUEUES-1:0]              parked_ready;
  logic [DRAIN_QUEUES-1:0]              first_parked;
  logic                                 take;
  logic                                 take_forced;
  logic [1:0]                           take_refused;
  logic [DRAIN_QUEUES-1:0]              taken_last;
  logic [DRAIN_QUEUES-1:0]              parked_after;
  logic                                 yield;
  logic                                 pick_valid;
  logic [DRAIN_QUEUES-1:0]              pick_queue;
  link_t                                refill;

  // third entry of each queue
  link_t [DRAIN_QUEUES-1:0]             third;
  logic [DRAIN_QUEUES-1:0]              third_ahead;
  link_t [DRAIN_QUEUES-1:0]             third_now;
  link_t [DRAIN_QUEUES-1:0]             third_next;
  logic [DRAIN_QUEUES-1:0]              third_ahead_next;
  logic [DRAIN_QUEUES-1:0]              third_unknown;

  // table read, from registers into a register
  link_t                                ahead;
  logic                                 from_ahead;
  logic [ENTRY_W-1:0]                   other_row;
  logic [ENTRY_W-1:0]                   ahead_entry;
  logic                                 from_ahead_entry;
  logic [ENTRY_W-1:0]                   other_entry_row;
  logic [ENTRY_W-1:0]                   read_entry_row;
  logic [GROUPS-1:0]                    read_entry_group;
  logic [GROUPS-1:0][ENTRY_W-1:0]       group_entry;
  logic                                 from_ahead_next;
  logic [ENTRY_W-1:0]                   other_row_next;
  logic                                 restart_last;
  logic [ENTRY_W-1:0]                   read_row;
  logic [GROUPS-1:0]                    read_group;
  link_t [GROUPS-1:0]                   group_link;
  link_t                                read_link;

  // marks of a successor taken from the table, looked up one cycle later
  logic [ENTRY_W-1:0]                   pending_row;
  logic                                 pending_written;
  logic                                 pending_complete;

  // links written at allocation, stored one edge later
  logic [3:0]                           link_valid;
  logic [3:0][ENTRY_W-1:0]              link_row;
  link_t [3:0]                          link_data;
  logic [3:0]                           link_valid_next;
  logic [3:0][ENTRY_W-1:0]              link_row_next;
  link_t [ROWS-1:0]                     table_link;
  logic [ROWS-1:0]                      row_load;
  logic [ROWS-1:0]                      row_clk;

  // entry marks
  logic [ROWS-1:0]                      written;
  logic [ROWS-1:0]                      complete;

  // snoop counts
  logic [AUX_W-1:0]                     rsp_drained;
  logic                                 rsp_drain_now;
  logic [AUX_W-1:0]                     rsp_drained_next;
  logic [AUX_W-1:0]                     rsp_allocated_next;
  logic                                 rsp_none_kept;
  logic                                 rsp_none_drained;

  // accepted headers, appended to their queues one edge later
  logic [3:0][1:0]                      queue_order;
  logic [3:0]                           queue_last;
  link_t [3:0]                          new_link;
  logic [3:0]                           staged_accept;
  logic [3:0][DRAIN_W-1:0]              staged_queue;
  logic [3:0][1:0]                      staged_order;
  logic [3:0]                           staged_last;
  logic [DRAIN_QUEUES-1:0]              append_one;
  logic [DRAIN_QUEUES-1:0]              append_two;
  logic [DRAIN_QUEUES-1:0]              append_three;
  link_t [DRAIN_QUEUES-1:0]             append_first;
  link_t [DRAIN_QUEUES-1:0]             append_second;
  link_t [DRAIN_QUEUES-1:0]             append_third;
  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] append_last;
  logic [3:0]                           staged_written;
  logic [3:0]                           staged_complete;
  logic [DRAIN_QUEUES-1:0]              first_written;
  logic [DRAIN_QUEUES-1:0]              first_complete;
  logic [DRAIN_QUEUES-1:0]              second_written;
  logic [DRAIN_QUEUES-1:0]              second_complete;
  logic [3:0]                           staged_tail;
  logic [3:0][ENTRY_W-1:0]              staged_tail_entry;
  logic [3:0]                           queue_tail;
  logic [3:0][ENTRY_W-1:0]              queue_tail_entry;
  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] tail_entry;

  logic [DRAIN_QUEUES-1:0]              queue_valid_q;

  assign queue_valid = queue_valid_q;
  assign head_written = head_written_q & ~head_wait;

  function automatic logic write_event(input logic [ENTRY_W-1:0] entry);
    return bank_wr_en[entry[7:6]] && bank_wr_addr[entry[7:6]] == entry[5:0];
  endfunction

  function automatic logic complete_event(input logic [ENTRY_W-1:0] entry);
    return complete_valid && complete_entry == entry;
  endfunction

  function automatic logic queue_bit(input logic [DRAIN_QUEUES-1:0] queues, input logic [DRAIN_W-1:0] index);
    logic bit_value;
    bit_value = 1'b0;
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      if (index == DRAIN_W'(q)) begin
        bit_value = queues[q];
      end
    end
    return bit_value;
  endfunction

  function automatic logic [GROUPS-1:0] group_of(input logic [ENTRY_W-LOW_W-1:0] group);
    return GROUPS'(1) << group;
  endfunction

  // Each queue keeps only the stored bits that the drain reads: the snoop
  // count of an H2D Req, the context of an H2D Rsp and the line of a
  // data-carrying message.
  function automatic logic [AUX_W-1:0] aux_used(input int queue);
    logic [2:0] channel;
    channel = channel_of_queue(queue);
    if (channel == CH_H2D_REQ) begin
      return '1;
    end
    if (channel == CH_H2D_RSP) begin
      return AUX_W'((2 ** CTX_W) - 1);
    end
    if (carries_line(channel)) begin
      return AUX_W'((2 ** LINE_W) - 1);
    end
    return '0;
  endfunction

  // the snoop count is reached when drained less stored, modulo 512, is below 256
  function automatic logic reached(input logic [AUX_W-1:0] drained, input logic [AUX_W-1:0] stored);
    logic [AUX_W-1:0] difference;
    difference = drained - stored;
    return !difference[AUX_W-1];
  endfunction

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      new_link[h].entry = hdr_entry[h];
      new_link[h].slice = hdr_slice[h];
      new_link[h].aux = hdr_aux[h];
    end
  end

  // order of each accepted header within its queue
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      queue_order[h] = '0;
      queue_last[h] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < h && hdr_same_drain[h][j] && accept[j]) begin
          queue_order[h] = queue_order[h] + 2'd1;
        end
        if (j > h && hdr_same_drain[j][h] && accept[j]) begin
          queue_last[h] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_accept <= '0;
    end else begin
      staged_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      logic [DRAIN_W-1:0] index;
      index = '0;
      for (int q = 0; q < DRAIN_QUEUES; q++) begin
        if (hdr_drain_queue[h][q]) begin
          index = index | DRAIN_W'(q);
        end
      end
      staged_queue[h] <= index;
    end
    staged_order <= queue_order;
    staged_last <= queue_last;
  end

  // marks of the staged headers
  // They are looked up before the queue select, so the entry compares do not
  // follow it.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      staged_written[h] = write_event(link_data[h].entry);
      staged_complete[h] = complete_event(link_data[h].entry);
    end
  end

  // staged headers of each queue
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      append_one[q] = 1'b0;
      append_two[q] = 1'b0;
      append_three[q] = 1'b0;
      append_first[q] = '0;
      append_second[q] = '0;
      append_third[q] = '0;
      append_last[q] = '0;
      first_written[q] = 1'b0;
      first_complete[q] = 1'b0;
      second_written[q] = 1'b0;
      second_complete[q] = 1'b0;
      for (int h = 0; h < 4; h++) begin
        if (staged_accept[h] && staged_queue[h] == DRAIN_W'(q)) begin
          if (staged_order[h] == 2'd0) begin
            append_one[q] = 1'b1;
            append_first[q] = append_first[q] | link_data[h];
            first_written[q] = first_written[q] | staged_written[h];
            first_complete[q] = first_complete[q] | staged_complete[h];
          end
          if (staged_order[h] == 2'd1) begin
            append_two[q] = 1'b1;
            append_second[q] = append_second[q] | link_data[h];
            second_written[q] = second_written[q] | staged_written[h];
            second_complete[q] = second_complete[q] | staged_complete[h];
          end
          if (staged_order[h] == 2'd2) begin
            append_three[q] = 1'b1;
            append_third[q] = append_third[q] | link_data[h];
          end
          if (staged_last[h]) begin
            append_last[q] = append_last[q] | link_data[h].entry;
          end
        end
      end
      tail_entry[q] = append_one[q] ? append_last[q] : tail[q];
    end
  end

  // link writes, each to the previous header of the same queue
  // That header is an earlier one of the same beat, else the last staged
  // header of the queue, else its tail. The staged headers are matched to the
  // new header's queue directly, so the row does not wait for every queue's
  // tail to be updated.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      staged_tail[h] = 1'b0;
      staged_tail_entry[h] = '0;
      for (int k = 0; k < 4; k++) begin
        if (staged_accept[k] && staged_last[k] && queue_bit(hdr_drain_queue[h], staged_queue[k])) begin
          staged_tail[h] = 1'b1;
          staged_tail_entry[h] = staged_tail_entry[h] | link_data[k].entry;
        end
      end
      queue_tail[h] = |(hdr_drain_queue[h] & queue_valid_q);
      queue_tail_entry[h] = '0;
      for (int q = 0; q < DRAIN_QUEUES; q++) begin
        if (hdr_drain_queue[h][q]) begin
          queue_tail_entry[h] = queue_tail_entry[h] | tail[q];
        end
      end

      link_valid_next[h] = accept[h] && (staged_tail[h] || queue_tail[h]);
      link_row_next[h] = staged_tail[h] ? staged_tail_entry[h] : queue_tail_entry[h];
      for (int j = 0; j < h; j++) begin
        if (accept[h] && hdr_same_drain[h][j] && accept[j]) begin
          link_valid_next[h] = 1'b1;
          link_row_next[h] = hdr_entry[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= link_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    link_row <= link_row_next;
    link_data <= new_link;
  end

  // link table
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_load[r] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (link_valid[j] && link_row[j] == ENTRY_W'(r)) begin
          row_load[r] = 1'b1;
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    link_t stored;

    rcm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    // The gate opens only for a write to this row, so link 0 is the default
    // instead of a hold, which would put an enable mux on every table bit.
    always_ff @(posedge row_clk[r]) begin
      stored <= link_data[0];
      for (int j = 1; j < 4; j++) begin
        if (link_valid[j] && link_row[j] == ENTRY_W'(r)) begin
          stored <= link_data[j];
        end
      end
    end

    assign table_link[r] = stored;
  end

  // table read
  // The read row is a register, or the row read in the cycle before, chosen
  // by a registered select, and the row read goes straight into ahead. The
  // drain's choice of the next row ends at other_row and from_ahead. A queue
  // takes its headers one edge after the links are registered, so every row
  // that it can read is stored.
  // The entry bits, which lead to the next read, are read from a copy of
  // these registers of their own, so the row in the loop drives only the
  // entry bits of the table.
  assign read_row = from_ahead ? ahead.entry : other_row;
  assign read_entry_row = from_ahead_entry ? ahead_entry : other_entry_row;

  always_comb begin
    read_link = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_group[g] = read_row[ENTRY_W-1:LOW_W] == (ENTRY_W-LOW_W)'(g);
      read_entry_group[g] = read_entry_row[ENTRY_W-1:LOW_W] == (ENTRY_W-LOW_W)'(g);
      group_link[g] = table_link[GROUP_ROWS * g + int'(read_row[LOW_W-1:0])];
      group_entry[g] = table_link[GROUP_ROWS * g + int'(read_entry_row[LOW_W-1:0])].entry;
      if (read_group[g]) begin
        read_link.slice = read_link.slice | group_link[g].slice;
        read_link.aux = read_link.aux | group_link[g].aux;
      end
      if (read_entry_group[g]) begin
        read_link.entry = read_link.entry | group_entry[g];
      end
    end
  end

  // keep stops synthesis from merging the two copies
  (* keep *) always_ff @(posedge clk) begin
    ahead <= read_link;
    other_row <= other_row_next;
    ahead_entry <= read_link.entry;
    other_entry_row <= other_row_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_ahead <= 1'b0;
      from_ahead_entry <= 1'b0;
    end else begin
      from_ahead <= from_ahead_next;
      from_ahead_entry <= from_ahead_next;
    end
  end

  assign pending_written = written[pending_row];
  assign pending_complete = complete[pending_row];

  // entry marks, cleared when the entry is freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      complete <= '0;
    end else begin
      for (int b = 0; b < HDR_BANKS; b++) begin
        if (bank_wr_en[b]) begin
          written[{2'(b), bank_wr_addr[b]}] <= 1'b1;
        end
      end
      if (complete_valid) begin
        complete[complete_entry] <= 1'b1;
      end
      if (release_valid) begin
        written[release_entry] <= 1'b0;
        complete[release_entry] <= 1'b0;
      end
    end
  end

  // snoop counts
  // Both outcomes of this cycle's H2D Rsp drain are compared ahead, and the
  // drain only selects one.
  assign rsp_drain_now = drain_valid && drain_queue[RSP_QUEUE];
  assign rsp_drained_next = rsp_drained + AUX_W'(1);
  assign rsp_allocated_next = rsp_allocated + AUX_W'(rsp_accepted);
  assign rsp_none_kept = rsp_allocated_next == rsp_drained;
  assign rsp_none_drained = rsp_allocated_next == rsp_drained_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_allocated <= '0;
      rsp_drained <= '0;
    end else begin
      rsp_allocated <= rsp_allocated_next;
      rsp_drained <= rsp_drain_now ? rsp_drained_next : rsp_drained;
    end
  end

  // parked snoop queues
  // An H2D Req queue that drains from its successor while another queue
  // holds the read leaves the read there when its new head still waits for a
  // GO. Taking it would restart the H2D Rsp queue, whose head would then wait
  // a cycle that the snoops behind that GO cannot use. A queue that drains
  // without the read while a parked queue takes it waits in the same way.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic [DRAIN_QUEUES-1:0] lower;
      lower = DRAIN_QUEUES'((2 ** q) - 1);
      succ_snoop_ok[q] = rsp_none_kept || reached(rsp_drained, succ[q].aux);
      park[q] = q < SRC_CTX && !succ_snoop_ok[q] && refill_useful;
      parked_ready[q] = head_wait[q] && !refill_hit[q] && head_snoop_ok[q];
      parked_after[q] = parked_ready[q] && |(taken_last & lower);
    end
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic [DRAIN_QUEUES-1:0] lower;
      lower = DRAIN_QUEUES'((2 ** q) - 1);
      if (|parked_after) begin
        first_parked[q] = parked_after[q] && !(|(parked_after & lower));
      end else begin
        first_parked[q] = parked_ready[q] && !(|(parked_ready & lower));
      end
    end
  end

  // A waiting queue takes the read in a cycle without a restart, unless the
  // served queue waits for its successor. After four cycles refused, takes
  // go ahead of restarts until no queue waits, because queues that drain in
  // turn can restart in every cycle. The H2D Rsp queue still restarts first,
  // since the snoops behind it could not use the cycles that it would wait.
  assign take = |parked_ready && (take_forced ? !(restart && drain_hit[RSP_QUEUE])
                                              : !restart && !(|(refill_hit & head_wait)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_refused <= '0;
      take_forced <= 1'b0;
      taken_last <= '0;
    end else begin
      take_refused <= (|parked_ready && !take) ? take_refused + 2'd1 : 2'd0;
      take_forced <= |parked_ready && (take_forced || (!take && &take_refused));
      if (take) begin
        taken_last <= first_parked;
      end
    end
  end

  // served snoop queue whose head or successor waits for a GO
  // The read goes back to the H2D Rsp queue, which holds its third entry, so
  // the next GO drains without a restart. The test does not wait for this
  // cycle's drain, which keeps the drain's choice off the read row.
  always_comb begin
    yield = 1'b0;
    for (int q = 0; q < SRC_CTX; q++) begin
      if (refill_hit[q] && !head_wait[q] && (!head_snoop_ok[q] || !succ_snoop_ok[q])) begin
        yield = 1'b1;
      end
    end
    yield = yield && candidate[RSP_QUEUE];
  end

  // queue heads
  // A queue drains from its head and successor registers and keeps its third
  // entry in a register too. The link table is read for one queue at a time,
  // at the row of its third entry, and the row read arrives in ahead one
  // cycle later. When the queue drains in that cycle, the row read is its new
  // third entry and the next read is at that row, so only the row read leads
  // from one table read to the next.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      single[q] = queue_valid_q[q] && head[q].entry == tail[q];
      pair[q] = succ_valid[q] && succ[q].entry == tail[q];
      third_now[q] = third_ahead[q] ? ahead : third[q];
    end
  end

  assign refill_hit = refill_valid ? refill_queue : '0;
  assign third_unknown = restart_last ? refill_hit : '0;
  assign refill_useful = |(refill_hit & (head_wait | (succ_valid & ~pair)));
  assign drain_hit = drain_valid ? drain_queue : '0;
  assign refill_advance = |(refill_hit & (head_wait | (succ_valid & ~pair & drain_hit)));
  assign restart = |(drain_hit & ~single & ~pair & ~refill_hit & ~park);
  assign candidate = queue_valid_q & succ_valid & ~pair;
  assign fresh = ~queue_valid_q & append_three;

  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic [DRAIN_QUEUES-1:0] lower;
      lower = DRAIN_QUEUES'((2 ** q) - 1);
      first_candidate[q] = candidate[q] && !(|(candidate & lower));
      first_fresh[q] = fresh[q] && !(|(fresh & lower));
    end
  end

  // entry after the row that the read serves
  // While the served queue waits for its successor that row is its head, and
  // the successor register already holds the entry after it.
  always_comb begin
    refill = '0;
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      if (refill_hit[q]) begin
        refill = refill | (head_wait[q] ? succ[q] : third_now[q]);
      end
    end
  end

  // served queue
  always_comb begin
    early_valid = 1'b0;
    early_queue = refill_queue;
    if (refill_useful) begin
      early_valid = 1'b1;
    end else if (|fresh) begin
      // an empty queue that takes three or more headers, before its first drain
      early_valid = 1'b1;
      early_queue = first_fresh;
    end else if (pick_valid && |(pick_queue & candidate)) begin
      early_valid = 1'b1;
      early_queue = pick_queue;
    end
  end

  always_comb begin
    refill_valid_next = early_valid;
    refill_queue_next = early_queue;
    if (take) begin
      refill_valid_next = 1'b1;
      refill_queue_next = first_parked;
    end else if (restart) begin
      refill_valid_next = 1'b1;
      refill_queue_next = drain_queue;
    end else if (yield) begin
      refill_valid_next = 1'b1;
      refill_queue_next = DRAIN_QUEUES'(1) << RSP_QUEUE;
    end else if (refill_advance) begin
      refill_valid_next = 1'b1;
    end
  end

  // An idle read takes a queue that was picked one cycle earlier, which keeps
  // the pick off the drain's paths. The pick is dropped when its queue
  // drains, because the successor then moves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |candidate && !(|(first_candidate & drain_hit));
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= first_candidate;
  end

  // next read row
  // A queue that restarts has no third entry in the next cycle, while its
  // head waits, and that cycle's read at its new successor brings it. The
  // read otherwise stays at the served queue's third entry, wherever that
  // comes from.
  always_comb begin
    logic [ENTRY_W-1:0] useful_row;
    logic [ENTRY_W-1:0] drained_row;
    logic [ENTRY_W-1:0] early_row;
    logic [ENTRY_W-1:0] parked_row;
    logic               drained;
    logic               drained_three;
    logic               waiting_two;

    useful_row = '0;
    drained_row = '0;
    early_row = '0;
    parked_row = '0;
    drained_three = 1'b0;
    waiting_two = 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (staged_accept[h] && staged_order[h] == 2'd0 && queue_bit(refill_queue, staged_queue[h])) begin
        useful_row = useful_row | link_data[h].entry;
      end
      if (|fresh) begin
        if (staged_accept[h] && staged_order[h] == 2'd2 && queue_bit(first_fresh, staged_queue[h])) begin
          early_row = early_row | link_data[h].entry;
        end
      end
    end
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      if (refill_queue[q]) begin
        drained_three = drained_three | (third_now[q].entry == tail[q]);
        waiting_two = waiting_two | (third_unknown[q] && succ[q].entry == tail[q]);
      end
      if (drain_queue[q]) begin
        drained_row = drained_row | third_now[q].entry;
      end
      if (first_parked[q]) begin
        parked_row = parked_row | succ[q].entry;
      end
      if (!(|fresh) && pick_queue[q]) begin
        early_row = early_row | third_now[q].entry;
      end
    end
    drained = |(refill_hit & drain_hit);

    from_ahead_next = 1'b0;
    other_row_next = read_row;
    if (take) begin
      other_row_next = parked_row;
    end else if (restart) begin
      other_row_next = drained_row;
    end else if (yield) begin
      other_row_next = third_now[RSP_QUEUE].entry;
    end else if (refill_useful) begin
      if (drained ? drained_three : waiting_two) begin
        other_row_next = useful_row;
      end else if (drained || restart_last) begin
        from_ahead_next = 1'b1;
      end
    end else if (early_valid) begin
      other_row_next = early_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_last <= 1'b0;
    end else begin
      restart_last <= restart || take;
    end
  end

  // third entries
  // Entries up to the tail come from the queue's registers or the table read,
  // and entries after it from the headers appended in this cycle. A queue
  // that drains without its third entry in ahead next is the one that
  // restarts.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic drain;
      logic two;
      logic three;

      drain = drain_valid && drain_queue[q];
      two = queue_valid_q[q] && !single[q] && succ[q].entry == tail[q];
      three = queue_valid_q[q] && !single[q] && !two && third_now[q].entry == tail[q];

      third_next[q] = third_now[q];
      third_ahead_next[q] = 1'b0;

      if (!queue_valid_q[q] || (single[q] && drain)) begin
        third_next[q] = append_third[q];
      end else if (single[q] || (two && drain)) begin
        third_next[q] = append_second[q];
      end else if (two || (three && drain)) begin
        third_next[q] = append_first[q];
      end else if (drain || third_unknown[q]) begin
        third_ahead_next[q] = refill_hit[q];
      end
      third_next[q].aux = third_next[q].aux & aux_used(q);
    end
  end

  // A staged header can be written in the cycle in which it is appended, but
  // not earlier, so its marks start from this cycle's events.
  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      logic  drain;
      logic  succ_written_now;
      logic  succ_complete_now;
      logic  snoop_from_succ;
      logic  snoop_from_first;
      logic  snoop_waiting;

      drain = drain_valid && drain_queue[q];
      succ_written_now = succ_written[q] || write_event(succ[q].entry) || (succ_pending[q] && pending_written);
      succ_complete_now = succ_complete[q] || complete_event(succ[q].entry) || (succ_pending[q] && pending_complete);

      queue_valid_next[q] = queue_valid_q[q];
      head_next[q] = head[q];
      head_written_next[q] = head_written_q[q] || write_event(head[q].entry);
      head_complete_next[q] = head_complete[q] || complete_event(head[q].entry);
      succ_valid_next[q] = succ_valid[q];
      succ_next[q] = succ[q];
      succ_written_next[q] = succ_written_now;
      succ_complete_next[q] = succ_complete_now;
      succ_pending_next[q] = 1'b0;
      head_wait_next[q] = 1'b0;

      if (drain && !single[q]) begin
        head_next[q] = succ[q];
        head_written_next[q] = succ_written_now;
        head_complete_next[q] = succ_complete_now;
        succ_written_next[q] = 1'b0;
        succ_complete_next[q] = 1'b0;
        if (pair[q]) begin
          succ_valid_next[q] = append_one[q];
          succ_next[q] = append_first[q];
          succ_written_next[q] = first_written[q];
          succ_complete_next[q] = first_complete[q];
        end else begin
          // A queue that drains is never waiting, so the read's successor
          // for it is its own third entry.
          succ_next[q] = third_now[q];
          if (refill_hit[q]) begin
            succ_pending_next[q] = 1'b1;
          end else begin
            succ_valid_next[q] = 1'b0;
            head_wait_next[q] = 1'b1;
          end
        end
      end else if (drain || !queue_valid_q[q]) begin
        queue_valid_next[q] = append_one[q];
        head_next[q] = append_first[q];
        head_written_next[q] = first_written[q];
        head_complete_next[q] = first_complete[q];
        succ_valid_next[q] = append_two[q];
        succ_next[q] = append_second[q];
        succ_written_next[q] = second_written[q];
        succ_complete_next[q] = second_complete[q];
      end else if (single[q]) begin
        succ_valid_next[q] = append_one[q];
        succ_next[q] = append_first[q];
        succ_written_next[q] = first_written[q];
        succ_complete_next[q] = first_complete[q];
      end else if (head_wait[q] && refill_hit[q]) begin
        // the successor was loaded when the queue drained
        succ_valid_next[q] = 1'b1;
        succ_written_next[q] = 1'b0;
        succ_complete_next[q] = 1'b0;
        succ_pending_next[q] = 1'b1;
      end else if (head_wait[q]) begin
        head_wait_next[q] = 1'b1;
      end

      head_next[q].aux = head_next[q].aux & aux_used(q);
      succ_next[q].aux = succ_next[q].aux & aux_used(q);
      tail_next[q] = tail_entry[q];

      // an H2D Req keeps its mark once every earlier H2D Rsp has drained
      // The H2D Rsp queue never drains in the cycle in which an H2D Req queue
      // does, so a head that moves on its own drain is compared with the
      // drained count as it stands. Only the other cases wait for the drain.
      snoop_from_succ = succ_snoop_ok[q];
      snoop_from_first = rsp_drain_now
        ? rsp_none_drained || reached(rsp_drained_next, append_first[q].aux)
        : rsp_none_kept || reached(rsp_drained, append_first[q].aux);
      snoop_waiting = rsp_drain_now
        ? rsp_none_drained || reached(rsp_drained_next, head[q].aux)
        : rsp_none_kept || reached(rsp_drained, head[q].aux);
      head_snoop_ok_next[q] = 1'b1;
      if (q < SRC_CTX) begin
        if (drain && !single[q]) begin
          head_snoop_ok_next[q] = snoop_from_succ;
        end else if (drain) begin
          head_snoop_ok_next[q] = rsp_none_kept || reached(rsp_drained, append_first[q].aux);
        end else if (!queue_valid_q[q]) begin
          head_snoop_ok_next[q] = snoop_from_first;
        end else begin
          head_snoop_ok_next[q] = head_snoop_ok[q] || snoop_waiting;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      head_written_q <= '0;
      head_complete <= '0;
      head_snoop_ok <= '1;
      head_wait <= '0;
      succ_valid <= '0;
      succ_written <= '0;
      succ_complete <= '0;
      succ_pending <= '0;
      head <= '0;
      succ <= '0;
      tail <= '0;
      refill_valid <= 1'b0;
      refill_queue <= '0;
      third_ahead <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
      head_written_q <= head_written_next;
      head_complete <= head_complete_next;
      head_snoop_ok <= head_snoop_ok_next;
      head_wait <= head_wait_next;
      succ_valid <= succ_valid_next;
      succ_written <= succ_written_next;
      succ_complete <= succ_complete_next;
      succ_pending <= succ_pending_next;
      head <= head_next;
      succ <= succ_next;
      tail <= tail_next;
      refill_valid <= refill_valid_next;
      refill_queue <= refill_queue_next;
      third_ahead <= third_ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    third <= third_next;
    pending_row <= refill.entry;
  end

  always_comb begin
    for (int q = 0; q < DRAIN_QUEUES; q++) begin
      head_entry[q] = head[q].entry;
      head_slice[q] = head[q].slice;
      head_aux[q] = head[q].aux;
    end
  end

endmodule
