package rcm_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rcm_pkg::*;

  localparam int MAX_OWING = 16;
  localparam int DRAIN_LATENCY = 9;
  localparam int CREDIT_LATENCY = 4;
  // crossbar latency by port and slice, relay stages included
  localparam int XBAR_LATENCY [NUM_PORTS][NUM_SLICES] = '{
    '{3, 3, 5, 5},
    '{3, 3, 4, 5},
    '{3, 3, 4, 4},
    '{3, 3, 4, 4},
    '{3, 3, 3, 4},
    '{4, 4, 3, 3},
    '{4, 4, 3, 3},
    '{5, 4, 3, 3}
  };
  localparam int LINES_AHEAD = 4 * (XBAR_REQ_DEPTH + XBAR_RSP_DEPTH) + 8;
  localparam int COUNT_MAX = 16'hFFFF;
  localparam int CTX_SLOTS = 16;

  // Message identity in the forwarded bits, inverted when the reserved bit 7
  // is set so that every identity bit takes both values on every port.
  localparam int ID_LSB = 66;
  localparam int ID_W = 28;

  // register offsets
  localparam int REG_CTRL = 'h000;
  localparam int REG_STATUS = 'h001;
  localparam int REG_OVERRUN = 'h002;
  localparam int REG_DISCARD = 'h003;
  localparam int REG_MALFORMED = 'h004;
  localparam int REG_BEAT_DROP = 'h005;
  localparam int REG_CREDIT = 'h100;
  localparam int TOP_SELECT = 8;
  localparam int REG_TOP_ID = 'h000;
  localparam int REG_TOP_SCRATCH = 'h001;

  int error_count = 0;
  int error_limit = 24;

  function automatic void report(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int bump(int count, int amount = 1);
    return (count + amount > COUNT_MAX) ? COUNT_MAX : count + amount;
  endfunction

  function automatic int message_id(logic [MSG_W-1:0] msg);
    return int'(msg[ID_LSB +: ID_W] ^ {ID_W{msg[7]}});
  endfunction

  function automatic int hash_slice(logic [7:0] address);
    return int'(address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6]);
  endfunction

  function automatic int class_of(int channel);
    return (channel == CH_H2D_RSP || channel == CH_H2D_DATA) ? 1 : 0;
  endfunction

  function automatic int message_slice(logic [MSG_W-1:0] msg);
    if (class_of(int'(msg[2:0])) == 1)
      return int'(msg[19:18]);
    return hash_slice(msg[27:20]);
  endfunction

  function automatic bit has_line(int channel);
    return channel == CH_H2D_DATA || channel == CH_M2S_RWD;
  endfunction

  function automatic int line_credit_reset();
    return LINE_ENTRIES / (2 * SRC_CTX);
  endfunction

  function automatic int header_credit_reset();
    return (HDR_ENTRIES - LINE_ENTRIES) / (3 * SRC_CTX);
  endfunction

  class rcm_message;
    logic [MSG_W-1:0] msg;
    logic [BEAT_W-1:0] line;
    int port;
    int channel;
    int source;
    int slice;
    int id;
    bit accepted;
    bit lost;
    int chunks;
    longint arrival_edge;
    longint complete_edge;
    longint drain_edge;
    int rsp_index;
    int rsp_slice_index;
    int rsp_before;
    int rsp_before_slice;
  endclass

  rcm_message message_by_id[int];

  // Queues reached through a varying index are changed only inside these methods,
  // because Verilator 5.046 mis-compiles such a change written inline in a loop.
  class rcm_fifo;
    rcm_message items[$];

    function void push(rcm_message m);
      items.push_back(m);
    endfunction

    function rcm_message pop();
      return items.pop_front();
    endfunction

    function rcm_message head();
      return items.size() ? items[0] : null;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void remove(rcm_message m);
      foreach (items[i])
        if (items[i] == m) begin
          items.delete(i);
          return;
        end
    endfunction

    function void clear(bit mark_lost);
      if (mark_lost)
        foreach (items[i])
          items[i].lost = 1;
      items.delete();
    endfunction
  endclass

  class rcm_line_fifo;
    logic [BEAT_W-1:0] items[$];

    function void push(logic [BEAT_W-1:0] line);
      items.push_back(line);
    endfunction

    function logic [BEAT_W-1:0] pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class rcm_port_model;

    int port;
    bit top_level;

    int adv[NUM_CHANNELS][CTX_SLOTS];
    bit credit_known;
    int credit_before_reset[NUM_CHANNELS][CTX_SLOTS];
    bit enabled;
    int overrun_count;
    int discard_count;
    int malformed_count;
    int beat_drop_count;

    rcm_message owing[$];

    int grant[NUM_CHANNELS][CTX_SLOTS];
    int accepted[NUM_CHANNELS][CTX_SLOTS];
    int returned[NUM_CHANNELS][CTX_SLOTS];
    int drained[NUM_CHANNELS][CTX_SLOTS];

    rcm_fifo queue[NUM_CHANNELS][CTX_SLOTS];
    rcm_fifo slice_queue[NUM_CHANNELS][CTX_SLOTS][NUM_SLICES];
    int held;

    // snoop rule bookkeeping
    int rsp_next;
    int rsp_low;
    bit rsp_done[int];
    int rsp_slice_next[NUM_SLICES];
    int rsp_slice_low[NUM_SLICES];
    bit rsp_slice_done[int];

    // lines
    rcm_message lines_due[$];
    rcm_fifo headers_taken[2][NUM_SLICES];
    rcm_line_fifo lines_taken[2][NUM_SLICES];
    int lines_ahead;
    int lines_ahead_peak;

    int messages_checked;
    int lines_checked;
    int abandoned;
    longint latency_worst;

    function new(int port_number, bit top = 0);
      port = port_number;
      top_level = top;
      credit_known = 1;
      foreach (queue[ch, ctx]) begin
        queue[ch][ctx] = new();
        for (int s = 0; s < NUM_SLICES; s++)
          slice_queue[ch][ctx][s] = new();
      end
      for (int r = 0; r < 2; r++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          headers_taken[r][s] = new();
          lines_taken[r][s] = new();
        end
      foreach (adv[ch, ctx])
        adv[ch][ctx] = reset_credit(ch);
      clear_core();
    endfunction

    function int reset_credit(int channel);
      return has_line(channel) ? line_credit_reset() : header_credit_reset();
    endfunction

    function void clear_core();
      enabled = 0;
      overrun_count = 0;
      discard_count = 0;
      malformed_count = 0;
      beat_drop_count = 0;
      owing.delete();
      foreach (queue[ch, ctx]) begin
        queue[ch][ctx].clear(1);
        for (int s = 0; s < NUM_SLICES; s++)
          slice_queue[ch][ctx][s].clear(0);
        grant[ch][ctx] = 0;
        accepted[ch][ctx] = 0;
        returned[ch][ctx] = 0;
        drained[ch][ctx] = 0;
      end
      held = 0;
      rsp_low = rsp_next;
      for (int s = 0; s < NUM_SLICES; s++)
        rsp_slice_low[s] = rsp_slice_next[s];
      lines_due.delete();
      for (int r = 0; r < 2; r++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          headers_taken[r][s].clear(1);
          lines_taken[r][s].clear();
        end
      lines_ahead = 0;
    endfunction

    // credit_known stays 0 until CREDIT has been read back after the reset
    function void core_reset();
      foreach (adv[ch, ctx]) begin
        credit_before_reset[ch][ctx] = adv[ch][ctx];
        adv[ch][ctx] = reset_credit(ch);
      end
      credit_known = 0;
      clear_core();
    endfunction

    function void learn_credit(int channel, int source, logic [31:0] value);
      if (value !== 32'(adv[channel][source]))
        report($sformatf("port %0d CREDIT(%0d,%0d) after core reset: expected the reset value %0d, read %0d (%0d before the reset)",
                         port, channel, source, adv[channel][source], value, credit_before_reset[channel][source]));
    endfunction

    function void enable();
      enabled = 1;
      foreach (grant[ch, ctx]) begin
        grant[ch][ctx] = (ctx < SRC_CTX) ? adv[ch][ctx] : 0;
        accepted[ch][ctx] = 0;
        returned[ch][ctx] = 0;
        drained[ch][ctx] = 0;
      end
    endfunction

    // No chunk can reach a disabled port, so the accepted messages that still
    // owe chunks are dropped without output.
    function void abandon_owed();
      foreach (owing[i])
        if (owing[i].accepted) begin
          queue[owing[i].channel][owing[i].source].remove(owing[i]);
          slice_queue[owing[i].channel][owing[i].source][owing[i].slice].remove(owing[i]);
          owing[i].lost = 1;
          held--;
          abandoned++;
        end
      owing.delete();
    endfunction

    function bit drained_now();
      return held == 0 && owing.size() == 0;
    endfunction

    function void beat(logic [7:0] kind, logic [BEAT_W-1:0] data, longint edge_number);
      if (!enabled) begin
        beat_drop_count = bump(beat_drop_count);
        return;
      end
      for (int k = 0; k < 4; k++) begin
        logic [SLOT_W-1:0] slot;
        slot = data[SLOT_W*k +: SLOT_W];
        case (kind[2*k +: 2])
          SLOT_HEADER: header(slot[MSG_W-1:0], edge_number);
          SLOT_CHUNK: chunk(slot, edge_number);
          SLOT_RESERVED: malformed_count = bump(malformed_count);
          default: ;
        endcase
      end
    endfunction

    function void header(logic [MSG_W-1:0] msg, longint edge_number);
      rcm_message m;
      int channel = int'(msg[2:0]);
      int source = int'(msg[6:3]);

      if (channel >= NUM_CHANNELS) begin
        malformed_count = bump(malformed_count);
        return;
      end
      if (has_line(channel) && owing.size() == MAX_OWING) begin
        malformed_count = bump(malformed_count);
        return;
      end

      m = new();
      m.msg = msg;
      m.line = '0;
      m.port = port;
      m.channel = channel;
      m.source = source;
      m.slice = message_slice(msg);
      m.id = message_id(msg);
      m.arrival_edge = edge_number;
      m.complete_edge = -1;
      m.drain_edge = -1;

      // credits the link partner holds stand in for ADV - OUT
      if (source >= SRC_CTX || accepted[channel][source] >= returned[channel][source]) begin
        overrun_count = bump(overrun_count);
        m.accepted = 0;
        if (has_line(channel))
          owing.push_back(m);
        return;
      end

      m.accepted = 1;
      accepted[channel][source]++;
      held++;
      if (message_by_id.exists(m.id))
        report($sformatf("port %0d: bench reused message id %0h", port, m.id));
      message_by_id[m.id] = m;
      queue[channel][source].push(m);
      slice_queue[channel][source][m.slice].push(m);

      if (channel == CH_H2D_RSP) begin
        m.rsp_index = rsp_next++;
        m.rsp_slice_index = rsp_slice_next[m.slice]++;
      end
      if (channel == CH_H2D_REQ) begin
        m.rsp_before = rsp_next;
        m.rsp_before_slice = rsp_slice_next[m.slice];
      end

      if (has_line(channel))
        owing.push_back(m);
      else
        m.complete_edge = edge_number;
    endfunction

    function void chunk(logic [SLOT_W-1:0] slot, longint edge_number);
      rcm_message m;
      if (owing.size() == 0) begin
        discard_count = bump(discard_count);
        return;
      end
      m = owing[0];
      if (m.accepted)
        m.line[SLOT_W*m.chunks +: SLOT_W] = slot;
      m.chunks++;
      if (m.chunks == 4) begin
        void'(owing.pop_front());
        if (m.accepted)
          m.complete_edge = edge_number;
      end
    endfunction

    function rcm_message find(logic [MSG_W-1:0] msg, string where);
      int id = message_id(msg);
      rcm_message m;
      if (!message_by_id.exists(id)) begin
        report($sformatf("port %0d %s: message %h was never accepted", port, where, msg));
        return null;
      end
      m = message_by_id[id];
      if (m.port != port) begin
        report($sformatf("port %0d %s: message id %0h belongs to port %0d", port, where, id, m.port));
        return null;
      end
      if (m.msg !== msg) begin
        report($sformatf("port %0d %s: message id %0h corrupted, expected %h, seen %h",
                         port, where, id, m.msg, msg));
        return null;
      end
      if (m.lost) begin
        report($sformatf("port %0d %s: message id %0h was dropped by a core reset or a disable", port, where, id));
        return null;
      end
      return m;
    endfunction

    // partition drain
    function void drain(int slice, logic [MSG_W-1:0] msg, longint edge_number, bit check_latency);
      rcm_message m = find(msg, "hdr_*");
      rcm_message head;
      if (m == null)
        return;
      head = queue[m.channel][m.source].head();
      if (head != m) begin
        report($sformatf("port %0d: queue (%0d,%0d) out of order, expected id %0h, seen id %0h",
                         port, m.channel, m.source, head == null ? -1 : head.id, m.id));
        return;
      end
      if (slice != m.slice)
        report($sformatf("port %0d: id %0h channel %0d on slice %0d, expected slice %0d",
                         port, m.id, m.channel, slice, m.slice));
      if (m.complete_edge < 0)
        report($sformatf("port %0d: id %0h drained before its line was complete", port, m.id));
      if (m.channel == CH_H2D_REQ && rsp_low < m.rsp_before)
        report($sformatf("port %0d: H2D Req id %0h drained before H2D Rsp number %0d (needs all below %0d)",
                         port, m.id, rsp_low, m.rsp_before));
      if (check_latency) begin
        if (edge_number - m.complete_edge > DRAIN_LATENCY)
          report($sformatf("port %0d: id %0h drained at edge %0d, %0d cycles after its beat at edge %0d",
                           port, m.id, edge_number, edge_number - m.complete_edge, m.complete_edge));
      end
      if (edge_number - m.complete_edge > latency_worst)
        latency_worst = edge_number - m.complete_edge;

      void'(queue[m.channel][m.source].pop());
      drained[m.channel][m.source]++;
      held--;
      m.drain_edge = edge_number;
      messages_checked++;
      if (m.channel == CH_H2D_RSP) begin
        rsp_done[m.rsp_index] = 1;
        while (rsp_done.exists(rsp_low)) begin
          rsp_done.delete(rsp_low);
          rsp_low++;
        end
      end
      if (has_line(m.channel))
        lines_due.push_back(m);
    endfunction

    // partition line, in drain order
    function void line_out(logic [DATA_TAG_W-1:0] tag, logic [BEAT_W-1:0] line);
      rcm_message m;
      if (lines_due.size() == 0) begin
        report($sformatf("port %0d: line with tag %0d presented ahead of its header", port, tag));
        return;
      end
      m = lines_due.pop_front();
      if (tag !== {m.channel == CH_M2S_RWD, 2'(m.slice)})
        report($sformatf("port %0d: line of id %0h tagged %0d, expected %0d",
                         port, m.id, tag, {m.channel == CH_M2S_RWD, 2'(m.slice)}));
      if (line !== m.line)
        report($sformatf("port %0d: line of id %0h differs, expected %h..., seen %h...",
                         port, m.id, m.line[63:0], line[63:0]));
      lines_checked++;
    endfunction

    // lane presented at a slice
    function void present(int slice, logic [MSG_W-1:0] msg);
      int id = message_id(msg);
      rcm_message m;
      if (!message_by_id.exists(id))
        return;
      m = message_by_id[id];
      if (m.channel == CH_H2D_REQ && !m.lost && rsp_slice_low[slice] < m.rsp_before_slice)
        report($sformatf("slice %0d: H2D Req id %0h of port %0d presented before H2D Rsp number %0d of that slice transferred",
                         slice, id, port, rsp_slice_low[slice]));
    endfunction

    // lane transfer at a slice
    function void transfer(int slice, logic [MSG_W-1:0] msg, longint edge_number, int latency_bound);
      rcm_message m = find(msg, $sformatf("slice %0d", slice));
      rcm_message head;
      int r;
      if (m == null)
        return;
      if (m.slice != slice) begin
        report($sformatf("port %0d: id %0h channel %0d reached slice %0d, expected slice %0d",
                         port, m.id, m.channel, slice, m.slice));
        return;
      end
      head = slice_queue[m.channel][m.source][slice].head();
      if (head != m) begin
        report($sformatf("slice %0d: port %0d queue (%0d,%0d) out of order, expected id %0h, seen id %0h",
                         slice, port, m.channel, m.source, head == null ? -1 : head.id, m.id));
        return;
      end
      if (m.complete_edge < 0)
        report($sformatf("slice %0d: port %0d id %0h taken before its line was complete", slice, port, m.id));
      if (latency_bound > 0 && edge_number - m.complete_edge > latency_bound)
        report($sformatf("slice %0d: port %0d id %0h arrived %0d cycles after its beat at edge %0d, bound %0d",
                         slice, port, m.id, edge_number - m.complete_edge, m.complete_edge, latency_bound));
      if (edge_number - m.complete_edge > latency_worst)
        latency_worst = edge_number - m.complete_edge;

      void'(slice_queue[m.channel][m.source][slice].pop());
      queue[m.channel][m.source].remove(m);
      held--;
      m.drain_edge = edge_number;
      messages_checked++;
      if (m.channel == CH_H2D_RSP) begin
        rsp_slice_done[slice * (1 << 24) + m.rsp_slice_index] = 1;
        while (rsp_slice_done.exists(slice * (1 << 24) + rsp_slice_low[slice])) begin
          rsp_slice_done.delete(slice * (1 << 24) + rsp_slice_low[slice]);
          rsp_slice_low[slice]++;
        end
      end
      if (has_line(m.channel)) begin
        r = (m.channel == CH_M2S_RWD) ? 1 : 0;
        headers_taken[r][slice].push(m);
        match_lines(r, slice);
      end
    endfunction

    // line taken at data<p>_
    function void line_in(logic [DATA_TAG_W-1:0] tag, logic [BEAT_W-1:0] line);
      int r = int'(tag[2]);
      int slice = int'(tag[1:0]);
      lines_taken[r][slice].push(line);
      lines_ahead++;
      match_lines(r, slice);
      if (lines_ahead > lines_ahead_peak)
        lines_ahead_peak = lines_ahead;
      if (lines_ahead > LINES_AHEAD)
        report($sformatf("port %0d: %0d lines wait for their headers, more than %0d",
                         port, lines_ahead, LINES_AHEAD));
    endfunction

    function void match_lines(int r, int slice);
      rcm_message m;
      logic [BEAT_W-1:0] line;
      while (headers_taken[r][slice].size() > 0 && lines_taken[r][slice].size() > 0) begin
        m = headers_taken[r][slice].pop();
        line = lines_taken[r][slice].pop();
        lines_ahead--;
        if (line !== m.line)
          report($sformatf("port %0d slice %0d: line matched to id %0h differs, expected %h..., seen %h...",
                           port, slice, m.id, m.line[63:0], line[63:0]));
        lines_checked++;
      end
    endfunction

    // crd_field taken by the link partner
    function void take(logic [CRD_FIELD_W-1:0] field);
      bit seen[NUM_CHANNELS][CTX_SLOTS];
      int total = 0;
      foreach (seen[ch, ctx])
        seen[ch][ctx] = 0;
      for (int j = 0; j < 4; j++) begin
        int count = int'(field[11*j +: 4]);
        int channel = int'(field[11*j+4 +: 3]);
        int source = int'(field[11*j+7 +: 4]);
        int limit;
        if (count == 0)
          continue;
        total += count;
        if (channel >= NUM_CHANNELS || source >= SRC_CTX) begin
          report($sformatf("port %0d: credit return %0d for channel %0d context %0d", port, j, channel, source));
          continue;
        end
        if (seen[channel][source])
          report($sformatf("port %0d: two returns of (%0d,%0d) in one field", port, channel, source));
        seen[channel][source] = 1;
        returned[channel][source] += count;
        limit = grant[channel][source] + (top_level ? accepted[channel][source] : drained[channel][source]);
        if (returned[channel][source] > limit)
          report($sformatf("port %0d: %0d credits of (%0d,%0d) returned, only %0d granted or freed",
                           port, returned[channel][source], channel, source, limit));
      end
      if (total == 0)
        report($sformatf("port %0d: crd_valid with no return in the field", port));
    endfunction

    // end of traffic
    function void check_quiescent(string where);
      int stuck = 0;
      foreach (queue[ch, ctx])
        stuck += queue[ch][ctx].size();
      if (stuck != 0)
        report($sformatf("port %0d %s: %0d accepted messages never left", port, where, stuck));
      if (owing.size() != 0)
        report($sformatf("port %0d %s: %0d data headers still owe chunks", port, where, owing.size()));
      if (lines_due.size() != 0)
        report($sformatf("port %0d %s: %0d lines never presented", port, where, lines_due.size()));
      for (int r = 0; r < 2; r++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (headers_taken[r][s].size() != 0 || lines_taken[r][s].size() != 0)
            report($sformatf("port %0d %s: slice %0d channel %s has %0d headers and %0d lines unmatched",
                             port, where, s, r ? "M2S RwD" : "H2D Data",
                             headers_taken[r][s].size(), lines_taken[r][s].size()));
      if (enabled)
        foreach (grant[ch, ctx])
          if (ctx < SRC_CTX && returned[ch][ctx] - accepted[ch][ctx] != grant[ch][ctx])
            report($sformatf("port %0d %s: link partner holds %0d credits of (%0d,%0d), advertised %0d",
                             port, where, returned[ch][ctx] - accepted[ch][ctx], ch, ctx, grant[ch][ctx]));
    endfunction

    function int credit_sum(bit lines_only);
      int sum = 0;
      foreach (adv[ch, ctx])
        if (ctx < SRC_CTX && (!lines_only || has_line(ch)))
          sum += adv[ch][ctx];
      return sum;
    endfunction

    // register access
    function logic [31:0] access(bit write, int offset, logic [31:0] wdata, bit in_reset);
      int channel;
      int source;
      if (in_reset)
        return ERROR_VALUE;
      if (offset == REG_CTRL) begin
        if (!write)
          return {31'b0, enabled};
        if (wdata[0] && !enabled) begin
          if (credit_sum(0) > HDR_ENTRIES || credit_sum(1) > LINE_ENTRIES)
            return ERROR_VALUE;
          enable();
        end else if (!wdata[0]) begin
          enabled = 0;
          abandon_owed();
        end
        return 32'h0;
      end
      if (offset >= REG_STATUS && offset <= REG_BEAT_DROP) begin
        if (write)
          return ERROR_VALUE;
        case (offset)
          REG_STATUS: return {30'b0, drained_now(), enabled};
          REG_OVERRUN: return 32'(overrun_count);
          REG_DISCARD: return 32'(discard_count);
          REG_MALFORMED: return 32'(malformed_count);
          default: return 32'(beat_drop_count);
        endcase
      end
      if (offset >= REG_CREDIT && offset < REG_CREDIT + CTX_SLOTS * NUM_CHANNELS) begin
        channel = (offset - REG_CREDIT) / CTX_SLOTS;
        source = (offset - REG_CREDIT) % CTX_SLOTS;
        if (source >= SRC_CTX)
          return ERROR_VALUE;
        if (!write)
          return 32'(adv[channel][source]);
        if (enabled || !drained_now())
          return ERROR_VALUE;
        adv[channel][source] = int'(wdata[8:0]);
        return 32'h0;
      end
      return ERROR_VALUE;
    endfunction

  endclass

  class rcm_top_model;

    rcm_port_model ports[NUM_PORTS];
    logic [31:0] scratch;

    function new();
      for (int p = 0; p < NUM_PORTS; p++)
        ports[p] = new(p, 1);
      scratch = 0;
    endfunction

    function logic [31:0] access(bit write, logic [15:0] address, logic [31:0] wdata, bit core_in_reset);
      int select = int'(address[15:12]);
      int offset = int'(address[11:0]);
      if (select < NUM_PORTS)
        return ports[select].access(write, offset, wdata, core_in_reset);
      if (select != TOP_SELECT)
        return ERROR_VALUE;
      if (offset == REG_TOP_ID)
        return write ? ERROR_VALUE : TOP_ID;
      if (offset == REG_TOP_SCRATCH) begin
        if (!write)
          return scratch;
        scratch = wdata;
        return 32'h0;
      end
      return ERROR_VALUE;
    endfunction

  endclass

  // one slice's header outputs, ready latency of two
  class rcm_slice_monitor;

    int slice;
    rcm_top_model top;
    int drain_bound;
    int transfers;
    int class_transfers[2];
    int port_transfers[NUM_PORTS];

    function new(int slice_number, rcm_top_model model);
      slice = slice_number;
      top = model;
      drain_bound = 0;
      transfers = 0;
      class_transfers = '{0, 0};
      foreach (port_transfers[p])
        port_transfers[p] = 0;
    endfunction

    // allowed holds the ready bits of the cycle two before this one
    function void sample(logic [1:0] valid, logic [2*LANE_W-1:0] lanes, logic [1:0] allowed,
                         longint edge_number);
      logic [LANE_W-1:0] lane;
      int from_port[NUM_PORTS];

      foreach (from_port[p])
        from_port[p] = 0;
      for (int l = 0; l < 2; l++)
        if (valid[l]) begin
          int source_port;
          int lane_class;
          lane = lanes[LANE_W*l +: LANE_W];
          source_port = int'(lane[MSG_W +: 3]);
          lane_class = class_of(int'(lane[2:0]));
          if (!allowed[lane_class])
            report($sformatf("slice %0d: lane %0d presents class %0d id %0h two cycles after its ready was low",
                             slice, l, lane_class, message_id(lane[MSG_W-1:0])));
          from_port[source_port]++;
          if (from_port[source_port] > 1)
            report($sformatf("slice %0d: two headers of port %0d in one cycle", slice, source_port));
          top.ports[source_port].present(slice, lane[MSG_W-1:0]);
          top.ports[source_port].transfer(slice, lane[MSG_W-1:0], edge_number,
                                          drain_bound > 0 ? drain_bound + XBAR_LATENCY[source_port][slice] : 0);
          transfers++;
          class_transfers[lane_class]++;
          port_transfers[source_port]++;
        end
    endfunction

  endclass

endpackage
