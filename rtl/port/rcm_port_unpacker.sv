module rcm_port_unpacker
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,

  input  logic                                beat_valid,
  input  logic [7:0]                          beat_slot_kind,
  input  logic [BEAT_W-1:0]                   beat_data,

  output logic                                stage_busy,
  output logic [3:0]                          hdr_valid,
  output logic [3:0][MSG_W-1:0]               hdr_msg,
  output logic [3:0][2:0]                     hdr_channel,
  output logic [3:0]                          hdr_context_ok,
  output logic [3:0][NUM_QUEUES-1:0]          hdr_queue,
  output logic [3:0][1:0]                     hdr_slice,
  output logic [3:0]                          hdr_line,
  output logic [3:0][1:0]                     hdr_same_before,
  output logic [3:0][DRAIN_QUEUES-1:0]        hdr_drain_queue,
  output logic [3:0][3:0]                     hdr_same_drain,

  output logic [3:0]                          chunk_valid,
  output logic [3:0]                          chunk_next,
  output logic [3:0][SLOT_W-1:0]              chunk_data,

  output logic [2:0]                          malformed_inc,
  output logic [2:0]                          discard_inc
);

  logic [15:0]                owing;
  logic [15:0]                owing_next;
  logic [1:0]                 position;
  logic [1:0]                 position_next;

  logic [3:0][SLOT_W-1:0]     slot;
  logic [3:0][2:0]            slot_channel;
  logic [3:0][CTX_W-1:0]      slot_context;
  logic [3:0]                 slot_header;
  logic [3:0]                 slot_good;
  logic [3:0]                 slot_carries;
  logic [3:0]                 slot_chunk;
  logic [3:0]                 slot_reserved;
  logic [3:0]                 slot_full;
  logic [3:0]                 slot_kept;
  logic [3:0]                 slot_assigned;
  logic [3:0]                 slot_discard;
  logic [3:0][1:0]            slot_position;
  logic [3:0]                 slot_next;
  logic [3:0][1:0]            slot_rank;
  logic [3:0][1:0]            slot_same_before;
  logic [3:0][NUM_QUEUES-1:0] slot_queue;
  logic [3:0][DRAIN_QUEUES-1:0] slot_drain_queue;
  logic [3:0][5:0]            slot_drain_index;
  logic [3:0][3:0]            slot_same_drain;
  logic [3:0][1:0]            slot_slice;
  logic [3:0]                 slot_context_ok;

  logic [3:0]                 pack_valid;
  logic [3:0][MSG_W-1:0]      pack_msg;
  logic [3:0][2:0]            pack_channel;
  logic [3:0]                 pack_context_ok;
  logic [3:0][NUM_QUEUES-1:0] pack_queue;
  logic [3:0][1:0]            pack_slice;
  logic [3:0]                 pack_line;
  logic [3:0][1:0]            pack_same_before;
  logic [3:0][DRAIN_QUEUES-1:0] pack_drain_queue;
  logic [3:0][3:0]            pack_same_drain;

  logic [3:0]                 rotate_valid;
  logic [3:0]                 rotate_next;
  logic [3:0][SLOT_W-1:0]     rotate_data;

  logic [2:0]                 malformed_count;
  logic [2:0]                 discard_count;

  // slot decode
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot[k] = beat_data[SLOT_W*k +: SLOT_W];
      slot_channel[k] = slot[k][2:0];
      slot_context[k] = slot[k][6:3];
      slot_header[k] = beat_valid && beat_slot_kind[2*k +: 2] == SLOT_HEADER;
      slot_chunk[k] = beat_valid && beat_slot_kind[2*k +: 2] == SLOT_CHUNK;
      slot_reserved[k] = beat_valid && beat_slot_kind[2*k +: 2] == SLOT_RESERVED;
      slot_good[k] = slot_header[k] && slot_channel[k] <= CH_M2S_RWD;
      slot_carries[k] = carries_line(slot_channel[k]);
      slot_context_ok[k] = int'(slot_context[k]) < SRC_CTX;
      slot_slice[k] = slice_of(slot[k][MSG_W-1:0]);
      slot_queue[k] = '0;
      slot_drain_queue[k] = '0;
      slot_drain_index[k] = 6'(drain_queue_of(slot_channel[k], slot_context[k]));
      if (slot_context_ok[k] && slot_channel[k] <= CH_M2S_RWD) begin
        slot_queue[k][int'(slot_channel[k]) * SRC_CTX + int'(slot_context[k])] = 1'b1;
        slot_drain_queue[k][slot_drain_index[k]] = 1'b1;
      end
    end
  end

  // chunk accounting
  // The state is the number of headers still owed chunks, kept as a thermometer
  // (owing[i] is set with more than i of them), and the line position of the next
  // chunk. Dropping is only possible with 13 or more owing headers, where every
  // chunk is assigned, and discarding only with at most one, so each slot is decided
  // from counts of the slots before it rather than by a chain through the beat.
  always_comb begin
    logic [2:0] room;
    logic [1:0] chunks_before;
    logic [1:0] headers_before;
    logic [1:0] discards_before;
    logic [1:0] assigned_before;
    logic       header_since_completion;
    logic       completion_seen;
    logic [2:0] accepted;
    logic [2:0] assigned;

    room = 3'd4;
    if (owing[12]) begin
      room = 3'd3 - 3'(owing[13]) - 3'(owing[14]) - 3'(owing[15]);
    end

    chunks_before = '0;
    headers_before = '0;
    discards_before = '0;
    header_since_completion = 1'b0;
    completion_seen = 1'b0;
    accepted = '0;
    assigned = '0;
    slot_full = '0;
    slot_discard = '0;
    slot_assigned = '0;
    slot_position = '0;
    slot_next = '0;
    for (int k = 0; k < 4; k++) begin
      assigned_before = chunks_before - discards_before;

      if (slot_good[k] && slot_carries[k]) begin
        if (completion_seen) begin
          slot_full[k] = 3'(headers_before) >= room + 3'd1 && header_since_completion;
        end else begin
          slot_full[k] = 3'(headers_before) >= room;
        end
        if (!slot_full[k]) begin
          accepted = accepted + 3'd1;
        end
      end

      if (slot_chunk[k]) begin
        if (headers_before == 2'd0 && (!owing[0] || (!owing[1] && 3'(position) + 3'(chunks_before) >= 3'd4))) begin
          slot_discard[k] = 1'b1;
        end else begin
          slot_assigned[k] = 1'b1;
          slot_position[k] = position + assigned_before;
          slot_next[k] = completion_seen;
          assigned = assigned + 3'd1;
        end
      end

      if (slot_assigned[k] && slot_position[k] == 2'd3) begin
        completion_seen = 1'b1;
        header_since_completion = 1'b0;
      end
      if (slot_good[k] && slot_carries[k]) begin
        headers_before = headers_before + 2'd1;
        header_since_completion = 1'b1;
      end
      if (slot_chunk[k]) begin
        chunks_before = chunks_before + 2'd1;
      end
      if (slot_discard[k]) begin
        discards_before = discards_before + 2'd1;
      end
    end

    owing_next = owing;
    if (completion_seen) begin
      owing_next = owing >> 1;
    end
    for (int step = 1; step <= 4; step++) begin
      if (accepted == 3'(step)) begin
        owing_next = 16'(({owing, 4'b1111} << step) >> 4);
        if (completion_seen) begin
          owing_next = 16'(({owing, 4'b1111} << (step - 1)) >> 4);
        end
      end
    end
    position_next = position + assigned[1:0];
  end

  // header compaction
  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int k = 0; k < 4; k++) begin
      slot_kept[k] = slot_good[k] && !slot_full[k];
      slot_rank[k] = rank;
      if (slot_good[k]) begin
        rank = rank + 2'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_same_before[k] = '0;
      for (int i = 0; i < k; i++) begin
        if (slot_kept[i] && slot_channel[i] == slot_channel[k] && slot_context[i] == slot_context[k]) begin
          slot_same_before[k] = slot_same_before[k] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_same_drain[k] = '0;
      for (int i = 0; i < k; i++) begin
        slot_same_drain[k][i] = slot_context_ok[i] && slot_context_ok[k] && slot_drain_index[i] == slot_drain_index[k];
      end
    end
  end

  always_comb begin
    pack_valid = '0;
    pack_msg = '0;
    pack_channel = '0;
    pack_context_ok = '0;
    pack_queue = '0;
    pack_slice = '0;
    pack_line = '0;
    pack_same_before = '0;
    pack_drain_queue = '0;
    pack_same_drain = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j; k < 4; k++) begin
        if (slot_good[k] && slot_rank[k] == 2'(j)) begin
          pack_valid[j] = slot_kept[k];
          pack_msg[j] = slot[k][MSG_W-1:0];
          pack_channel[j] = slot_channel[k];
          pack_context_ok[j] = slot_context_ok[k];
          pack_queue[j] = slot_queue[k];
          pack_slice[j] = slot_slice[k];
          pack_line[j] = slot_carries[k];
          pack_same_before[j] = slot_same_before[k];
          pack_drain_queue[j] = slot_drain_queue[k];
          for (int i = 0; i < k; i++) begin
            if (slot_same_drain[k][i] && slot_kept[i]) begin
              pack_same_drain[j][slot_rank[i]] = 1'b1;
            end
          end
        end
      end
    end
  end

  // chunk rotation to line positions
  always_comb begin
    rotate_valid = '0;
    rotate_next = '0;
    rotate_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (slot_assigned[k] && slot_position[k] == 2'(p)) begin
          rotate_valid[p] = 1'b1;
          rotate_next[p] = slot_next[k];
          rotate_data[p] = slot[k];
        end
      end
    end
  end

  // status counts
  always_comb begin
    malformed_count = '0;
    discard_count = '0;
    for (int k = 0; k < 4; k++) begin
      if (slot_reserved[k] || (slot_header[k] && !slot_good[k]) || slot_full[k]) begin
        malformed_count = malformed_count + 3'd1;
      end
      if (slot_discard[k]) begin
        discard_count = discard_count + 3'd1;
      end
    end
  end

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owing <= '0;
      position <= '0;
      stage_busy <= 1'b0;
      hdr_valid <= '0;
      hdr_channel <= '0;
      hdr_context_ok <= '0;
      hdr_queue <= '0;
      hdr_slice <= '0;
      hdr_line <= '0;
      hdr_same_before <= '0;
      hdr_drain_queue <= '0;
      hdr_same_drain <= '0;
      chunk_valid <= '0;
      chunk_next <= '0;
      malformed_inc <= '0;
      discard_inc <= '0;
    end else begin
      if (flush) begin
        owing <= '0;
        position <= '0;
      end else begin
        owing <= owing_next;
        position <= position_next;
      end
      stage_busy <= beat_valid;
      hdr_valid <= pack_valid;
      hdr_channel <= pack_channel;
      hdr_context_ok <= pack_context_ok;
      hdr_queue <= pack_queue;
      hdr_slice <= pack_slice;
      hdr_line <= pack_line;
      hdr_same_before <= pack_same_before;
      hdr_drain_queue <= pack_drain_queue;
      hdr_same_drain <= pack_same_drain;
      chunk_valid <= rotate_valid;
      chunk_next <= rotate_next;
      malformed_inc <= malformed_count;
      discard_inc <= discard_count;
    end
  end

  always_ff @(posedge clk) begin
    hdr_msg <= pack_msg;
    chunk_data <= rotate_data;
  end

endmodule
