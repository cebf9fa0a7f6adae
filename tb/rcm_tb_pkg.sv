package rcm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rcm_pkg::*;
  import rcm_ref_pkg::*;

  class rcm_random;

    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    // xorshift64*
    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value = next();
      if (limit <= 1)
        return 0;
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] slot_bits();
      return {next(), next()};
    endfunction

  endclass

  class rcm_time_fifo;
    longint items[$];

    function void push(longint value);
      items.push_back(value);
    endfunction

    function longint pop();
      return items.pop_front();
    endfunction

    function longint front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef struct {
    logic sof;
    logic [7:0] kind;
    logic [BEAT_W-1:0] data;
  } beat_t;

  localparam int SLICE_RANDOM = 0;
  localparam int SLICE_EVEN = 1;
  localparam int SLICE_FIXED = 2;
  // slice from the random address or CQID, as it falls
  localparam int SLICE_ADDRESS = 3;

  class rcm_link_partner;

    int port;
    rcm_random random;
    int credits[NUM_CHANNELS][CTX_SLOTS];
    int next_sequence;

    // traffic settings
    bit offer;
    int channel_weight[NUM_CHANNELS];
    int slice_mode;
    int fixed_slice;
    int context_count;
    int flit_period_cycles;
    int flit_period_flits;
    int gap_percent;
    int take_period;
    int spill_chunks;
    int headers_per_flit;

    // flit schedule
    longint schedule_base;
    longint flits_due;
    longint flits_sent;
    longint even_counter;

    // beats on the wire
    beat_t beats[$];
    logic [SLOT_W-1:0] backlog[$];

    // figures
    longint window_start;
    longint window_end;
    longint window_flits;

    function new(int port_number, longint seed);
      port = port_number;
      random = new(seed * 131 + port_number * 7919 + 1);
      next_sequence = 0;
      offer = 0;
      foreach (channel_weight[ch])
        channel_weight[ch] = 1;
      slice_mode = SLICE_RANDOM;
      fixed_slice = 0;
      context_count = SRC_CTX;
      flit_period_cycles = 4;
      flit_period_flits = 1;
      gap_percent = 0;
      take_period = 4;
      spill_chunks = 4;
      headers_per_flit = 4;
      schedule_base = 0;
      flits_due = 0;
      flits_sent = 0;
      even_counter = port_number;
      window_start = -1;
      window_end = -1;
      window_flits = 0;
      restart();
    endfunction

    // link re-initialization
    function void restart();
      foreach (credits[ch, ctx])
        credits[ch][ctx] = 0;
      beats.delete();
      backlog.delete();
      stream_kinds.delete();
      stream_slots.delete();
    endfunction

    function void take(logic [CRD_FIELD_W-1:0] field);
      for (int j = 0; j < 4; j++) begin
        int count = int'(field[11*j +: 4]);
        int channel = int'(field[11*j+4 +: 3]);
        int source = int'(field[11*j+7 +: 4]);
        if (count != 0 && channel < NUM_CHANNELS)
          credits[channel][source] += count;
      end
    endfunction

    function int credit_total();
      int total = 0;
      foreach (credits[ch, ctx])
        total += credits[ch][ctx];
      return total;
    endfunction

    function int next_id();
      return (port << 24) | (next_sequence++ & 24'hFF_FFFF);
    endfunction

    function int pick_slice();
      if (slice_mode == SLICE_ADDRESS)
        return -1;
      if (slice_mode == SLICE_FIXED)
        return fixed_slice;
      if (slice_mode == SLICE_EVEN)
        return int'(even_counter++ % NUM_SLICES);
      return random.below(NUM_SLICES);
    endfunction

    function logic [SLOT_W-1:0] header_slot(int channel, int source, int slice, bit use_credit = 1);
      logic [SLOT_W-1:0] slot = random.slot_bits();
      logic [7:0] address;
      slot[2:0] = 3'(channel);
      slot[6:3] = 4'(source);
      if (slice >= 0 && (channel == CH_H2D_RSP || channel == CH_H2D_DATA)) begin
        slot[19:18] = 2'(slice);
      end else if (slice >= 0) begin
        address = slot[27:20];
        address[1:0] ^= 2'(hash_slice(address)) ^ 2'(slice);
        slot[27:20] = address;
      end
      slot[ID_LSB +: ID_W] = ID_W'(next_id()) ^ {ID_W{slot[7]}};
      if (use_credit && channel < NUM_CHANNELS && source < CTX_SLOTS)
        credits[channel][source]--;
      return slot;
    endfunction

    function logic [SLOT_W-1:0] chunk_slot();
      return random.slot_bits();
    endfunction

    // slots in wire order for hand-made flits
    logic [1:0] stream_kinds[$];
    logic [SLOT_W-1:0] stream_slots[$];

    function void put(logic [1:0] kind, logic [SLOT_W-1:0] slot);
      stream_kinds.push_back(kind);
      stream_slots.push_back(slot);
    endfunction

    function void put_header(int channel, int source, int slice, bit use_credit = 1);
      put(SLOT_HEADER, header_slot(channel, source, slice, use_credit));
    endfunction

    function void put_chunks(int count);
      repeat (count)
        put(SLOT_CHUNK, chunk_slot());
    endfunction

    function void put_empty(int count);
      repeat (count)
        put(SLOT_EMPTY, '0);
    endfunction

    function void end_flit();
      push_flit(stream_kinds, stream_slots);
      stream_kinds.delete();
      stream_slots.delete();
    endfunction

    function void push_beat(logic sof, logic [7:0] kind, logic [BEAT_W-1:0] data);
      beat_t b;
      b.sof = sof;
      b.kind = kind;
      b.data = data;
      beats.push_back(b);
    endfunction

    // slots in wire order, four beats a flit and at most four headers a flit
    function void push_flit(logic [1:0] kinds[$], logic [SLOT_W-1:0] slots[$]);
      logic [1:0] flit_kinds[$];
      logic [SLOT_W-1:0] flit_slots[$];
      int headers = 0;
      foreach (kinds[i]) begin
        if (kinds[i] == SLOT_HEADER && headers == 4)
          while (flit_kinds.size() % 16 != 0) begin
            flit_kinds.push_back(SLOT_EMPTY);
            flit_slots.push_back('0);
          end
        if (flit_kinds.size() % 16 == 0)
          headers = 0;
        flit_kinds.push_back(kinds[i]);
        flit_slots.push_back(slots[i]);
        if (kinds[i] == SLOT_HEADER)
          headers++;
      end
      while (flit_kinds.size() % 16 != 0 || flit_kinds.size() == 0) begin
        flit_kinds.push_back(SLOT_EMPTY);
        flit_slots.push_back('0);
      end
      for (int b = 0; b < flit_kinds.size() / 4; b++) begin
        logic [7:0] kind;
        logic [BEAT_W-1:0] data;
        kind = '0;
        data = '0;
        for (int k = 0; k < 4; k++) begin
          kind[2*k +: 2] = flit_kinds[4*b + k];
          data[SLOT_W*k +: SLOT_W] = flit_slots[4*b + k];
        end
        push_beat(b % 4 == 0, kind, data);
      end
    endfunction

    function bit pick_queue(bit allow_line, output int channel, output int source);
      int weight_sum = 0;
      int choice;
      int candidates[$];
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        if ((allow_line || !has_line(ch)) && channel_weight[ch] > 0)
          for (int ctx = 0; ctx < context_count; ctx++)
            if (credits[ch][ctx] > 0) begin
              candidates.push_back(ch * CTX_SLOTS + ctx);
              weight_sum += channel_weight[ch];
            end
      if (candidates.size() == 0)
        return 0;
      choice = random.below(weight_sum);
      foreach (candidates[i]) begin
        choice -= channel_weight[candidates[i] / CTX_SLOTS];
        if (choice < 0) begin
          channel = candidates[i] / CTX_SLOTS;
          source = candidates[i] % CTX_SLOTS;
          return 1;
        end
      end
      return 0;
    endfunction

    // one flit of headers_per_flit headers, or nothing when credits are short
    function bit build_flit();
      logic [1:0] kinds[$];
      logic [SLOT_W-1:0] slots[$];
      int chunk_room = 16 - headers_per_flit;
      int new_lines = 0;
      int channel;
      int source;
      int picked[$];
      int saved[NUM_CHANNELS][CTX_SLOTS];

      saved = credits;
      for (int h = 0; h < headers_per_flit; h++) begin
        bit allow_line = backlog.size() + 4 * (new_lines + 1) <= chunk_room + spill_chunks;
        if (!pick_queue(allow_line, channel, source)) begin
          credits = saved;
          return 0;
        end
        credits[channel][source]--;
        picked.push_back(channel * CTX_SLOTS + source);
        if (has_line(channel))
          new_lines++;
      end
      credits = saved;

      foreach (picked[i]) begin
        kinds.push_back(SLOT_HEADER);
        slots.push_back(header_slot(picked[i] / CTX_SLOTS, picked[i] % CTX_SLOTS, pick_slice()));
        if (has_line(picked[i] / CTX_SLOTS))
          for (int c = 0; c < 4; c++)
            backlog.push_back(chunk_slot());
      end
      while (kinds.size() < 16 && backlog.size() > 0) begin
        kinds.push_back(SLOT_CHUNK);
        slots.push_back(backlog.pop_front());
      end
      push_flit(kinds, slots);
      return 1;
    endfunction

    // a flit that only carries chunks still owed
    function void flush_backlog();
      logic [1:0] kinds[$];
      logic [SLOT_W-1:0] slots[$];
      while (backlog.size() > 0) begin
        kinds.delete();
        slots.delete();
        while (kinds.size() < 16 && backlog.size() > 0) begin
          kinds.push_back(SLOT_CHUNK);
          slots.push_back(backlog.pop_front());
        end
        push_flit(kinds, slots);
      end
    endfunction

    function void start(longint cycle);
      offer = 1;
      schedule_base = cycle;
      flits_due = 0;
    endfunction

    function void stop();
      offer = 0;
      flush_backlog();
    endfunction

    function bit idle();
      return beats.size() == 0 && backlog.size() == 0;
    endfunction

    // flits started in cycles start to end - 1
    function void set_window(longint start, longint finish);
      window_start = start;
      window_end = finish;
      window_flits = 0;
    endfunction

    // the beat to drive in this cycle
    function bit next_beat(longint cycle, output beat_t b);
      longint due;
      if (beats.size() == 0 && offer) begin
        due = schedule_base + (flits_due * flit_period_cycles + flit_period_flits - 1) / flit_period_flits;
        if (cycle >= due && build_flit()) begin
          flits_due++;
          flits_sent++;
          if (cycle >= window_start && cycle < window_end)
            window_flits++;
        end
      end
      if (beats.size() == 0)
        return 0;
      if (gap_percent > 0 && !beats[0].sof && random.percent(gap_percent))
        return 0;
      b = beats.pop_front();
      return 1;
    endfunction

  endclass

endpackage
