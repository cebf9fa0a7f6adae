module rcm_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rcm_pkg::*;
  import rcm_ref_pkg::*;
  import rcm_tb_pkg::*;

  real period_ns = 0.943;
  real reg_period_ns = 5.0;
  string test = "workload";
  int seed = 1;

  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;

  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic flit_valid = 0;
  logic flit_sof = 0;
  logic [7:0] flit_slot_kind = '0;
  logic [BEAT_W-1:0] flit_data = '0;
  logic crd_valid;
  logic [CRD_FIELD_W-1:0] crd_field;
  logic crd_take = 0;
  logic hdr_valid;
  logic [1:0] hdr_slice;
  logic [MSG_W-1:0] hdr_msg;
  logic [7:0] hdr_credit = '0;
  logic data_valid;
  logic [DATA_TAG_W-1:0] data_tag;
  logic [BEAT_W-1:0] data_line;
  logic data_ready = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rcm_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .flit_valid     (flit_valid),
    .flit_sof       (flit_sof),
    .flit_slot_kind (flit_slot_kind),
    .flit_data      (flit_data),
    .crd_valid      (crd_valid),
    .crd_field      (crd_field),
    .crd_take       (crd_take),
    .hdr_valid      (hdr_valid),
    .hdr_slice      (hdr_slice),
    .hdr_msg        (hdr_msg),
    .hdr_credit     (hdr_credit),
    .data_valid     (data_valid),
    .data_tag       (data_tag),
    .data_line      (data_line),
    .data_ready     (data_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  rcm_port_model model;
  rcm_link_partner link;
  rcm_random random;

  longint cycle = 0;
  longint watchdog_cycles = 30000;
  localparam int FIRST_DRAIN_EDGE = 5;

  // At the top, a pair without relay stages loads the credit return register
  // five edges after the partition's hdr_* register (transport register,
  // queue, then the slice's pop and credit registers and the return
  // register). The bench sees the header one edge after it is loaded.
  localparam int XBAR_LOOP_DELAY = 4;

  // throughput window, in cycles from the start of each workload stream
  localparam int WARM_UP_CYCLES = 2000;
  localparam int WINDOW_CYCLES = 24000;

  // controls, written on the falling edge and applied on the rising edge
  bit core_reset_request = 1;
  bit traffic_on = 0;
  bit monitor_on = 0;
  bit check_latency = 0;
  int data_ready_percent = 100;
  int xbar_delay_min = XBAR_LOOP_DELAY;
  int xbar_delay_max = XBAR_LOOP_DELAY;
  bit xbar_hold[NUM_SLICES][2];
  int xbar_release[NUM_SLICES][2];
  int xbar_hold_percent = 0;
  longint crd_quiet_from = 0;
  bit defer_beats = 0;
  beat_t deferred_beats[$];
  longint deferred_edges[$];

  // crossbar credits and their returns
  int xbar_credits[NUM_SLICES][2];
  rcm_time_fifo xbar_due[NUM_SLICES][2];

  // monitor state
  bit reset_at_edge = 0;
  bit reset_before = 0;
  bit reset_cleared = 0;
  bit data_valid_before = 0;
  bit data_ready_before = 0;
  logic [BEAT_W-1:0] data_line_before;
  logic [DATA_TAG_W-1:0] data_tag_before;
  rcm_time_fifo credit_due[NUM_CHANNELS][CTX_SLOTS];
  longint drains = 0;
  longint lines = 0;
  longint count_from = -1;
  longint count_until = -1;
  longint counted_headers = 0;
  int held_at_window_end = 0;
  int head_wait_worst = -1;
  string head_wait_rounds = "";

  function automatic void xbar_clear();
    foreach (xbar_credits[s, c]) begin
      xbar_credits[s][c] = (c == 0) ? XBAR_REQ_DEPTH : XBAR_RSP_DEPTH;
      xbar_due[s][c].clear();
    end
  endfunction

  function automatic void header_out();
    int c = class_of(int'(hdr_msg[2:0]));
    int s = int'(hdr_slice);
    bit line_now = has_line(int'(hdr_msg[2:0])) && model.lines_due.size() == 0;
    if (xbar_credits[s][c] == 0)
      report($sformatf("header id %0h sent to slice %0d class %0d without a crossbar credit",
                       message_id(hdr_msg), s, c));
    else
      xbar_credits[s][c]--;
    xbar_due[s][c].push(cycle + xbar_delay_min + random.below(xbar_delay_max - xbar_delay_min + 1));
    model.drain(s, hdr_msg, cycle - 1, check_latency);
    if (check_latency) begin
      int ch = int'(hdr_msg[2:0]);
      int ctx = int'(hdr_msg[6:3]);
      if (ch < NUM_CHANNELS)
        credit_due[ch][ctx].push(cycle - 1);
    end
    if (line_now && !data_valid)
      report($sformatf("line of id %0h not presented with its header", message_id(hdr_msg)));
    drains++;
    if (cycle - 1 >= count_from && cycle - 1 < count_until)
      counted_headers++;
  endfunction

  function automatic void credit_taken();
    link.take(crd_field);
    model.take(crd_field);
    if (check_latency)
      for (int j = 0; j < 4; j++) begin
        int count = int'(crd_field[11*j +: 4]);
        int ch = int'(crd_field[11*j+4 +: 3]);
        int ctx = int'(crd_field[11*j+7 +: 4]);
        if (ch < NUM_CHANNELS)
          repeat (count)
            if (credit_due[ch][ctx].size() > 0)
              void'(credit_due[ch][ctx].pop());
      end
  endfunction

  // outputs are sampled before the next inputs are driven
  always @(posedge clk) begin
    beat_t b;
    bit take_now;

    cycle++;
    reset_before = reset_at_edge;
    reset_at_edge = !rst_n;

    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: run %s passed %0d cycles", test, watchdog_cycles));
      finish_run();
    end

    if (monitor_on) begin
      if (reset_before) begin
        if (!reset_cleared) begin
          model.core_reset();
          foreach (credit_due[ch, ctx])
            credit_due[ch][ctx].clear();
          reset_cleared = 1;
        end
        if (hdr_valid || data_valid || crd_valid)
          report($sformatf("valid during core reset: hdr %0b data %0b crd %0b", hdr_valid, data_valid, crd_valid));
      end else begin
        reset_cleared = 0;
        if (hdr_valid)
          header_out();
        if (cycle - 1 == count_until)
          held_at_window_end = model.held;

        if (data_valid_before && !data_ready_before &&
            !(data_valid && data_line === data_line_before && data_tag === data_tag_before))
          report("data_* changed or dropped before it transferred");
        if (data_valid && data_ready) begin
          model.line_out(data_tag, data_line);
          lines++;
        end

        if (crd_valid && (!model.enabled && cycle >= crd_quiet_from))
          report("crd_valid while the port is disabled");
        if (crd_valid && crd_take)
          credit_taken();

        if (check_latency)
          foreach (credit_due[ch, ctx])
            if (credit_due[ch][ctx].size() > 0 && credit_due[ch][ctx].front() + CREDIT_LATENCY <= cycle - 1) begin
              report($sformatf("credit of (%0d,%0d) drained at edge %0d not returned by edge %0d",
                               ch, ctx, credit_due[ch][ctx].front(), credit_due[ch][ctx].front() + CREDIT_LATENCY));
              void'(credit_due[ch][ctx].pop());
            end
      end
    end
    data_valid_before = data_valid && !reset_before;
    data_ready_before = data_ready;
    data_line_before = data_line;
    data_tag_before = data_tag;

    // inputs for the next edge
    rst_n <= core_reset_request;
    if (!core_reset_request) begin
      xbar_clear();
      link.restart();
    end

    if (traffic_on && core_reset_request && link.next_beat(cycle, b)) begin
      flit_valid <= 1;
      flit_sof <= b.sof;
      flit_slot_kind <= b.kind;
      flit_data <= b.data;
      if (defer_beats) begin
        deferred_beats.push_back(b);
        deferred_edges.push_back(cycle + 1);
      end else begin
        model.beat(b.kind, b.data, cycle + 1);
      end
    end else begin
      flit_valid <= 0;
      flit_sof <= random.below(2);
      flit_slot_kind <= 8'(random.below(256));
      flit_data <= {8{random.next()}};
    end

    take_now = link.take_period <= 1 || (cycle % link.take_period) == 0;
    crd_take <= take_now;

    data_ready <= data_ready_percent >= 100 || random.percent(data_ready_percent);

    for (int s = 0; s < NUM_SLICES; s++)
      for (int c = 0; c < 2; c++) begin
        bit pulse;
        pulse = 0;
        if (core_reset_request && xbar_due[s][c].size() > 0 && xbar_due[s][c].front() <= cycle) begin
          if (!xbar_hold[s][c] && !(xbar_hold_percent > 0 && random.percent(xbar_hold_percent)))
            pulse = 1;
          else if (xbar_release[s][c] > 0) begin
            pulse = 1;
            xbar_release[s][c]--;
          end
        end
        if (pulse) begin
          void'(xbar_due[s][c].pop());
          xbar_credits[s][c]++;
        end
        hdr_credit[2*s + c] <= pulse;
      end
  end

  // the func mode false paths to the scan inputs hold only while scan_en stays 0
  always @(posedge clk) begin : scan_en_held_off
    if (scan_en !== 1'b0)
      report($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // register master in reg_clk, acknowledge through two stages
  logic ack_stage1 = 0;
  logic ack_stage2 = 0;
  always @(posedge reg_clk) begin
    ack_stage1 <= reg_ack;
    ack_stage2 <= ack_stage1;
  end

  task automatic reg_access(input bit write, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [31:0] expected);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= 12'(offset);
    reg_wdata <= wdata;
    reg_req <= 1;
    expected = model.access(write, offset, wdata, !core_reset_request);
    while (!ack_stage2) begin
      @(posedge reg_clk);
      if (++waited > 64) begin
        report($sformatf("no reg_ack for offset %03h", offset));
        break;
      end
    end
    rdata = reg_rdata;
    reg_req <= 0;
    waited = 0;
    while (ack_stage2) begin
      @(posedge reg_clk);
      if (++waited > 64) begin
        report($sformatf("reg_ack stuck high after offset %03h", offset));
        break;
      end
    end
  endtask

  task automatic reg_check(input bit write, input int offset, input logic [31:0] wdata = 0);
    logic [31:0] rdata;
    logic [31:0] expected;
    reg_access(write, offset, wdata, rdata, expected);
    if (rdata !== expected)
      report($sformatf("%s offset %03h: expected %08h, seen %08h", write ? "write" : "read", offset, expected, rdata));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    core_reset_request = 0;
    wait_cycles(length);
    core_reset_request = 1;
  endtask

  // enable and wait for the first grant to reach the partner
  task automatic enable_port();
    int waited = 0;
    reg_check(1, REG_CTRL, 1);
    while (link.credit_total() != model.credit_sum(0) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 400)
      report($sformatf("first grant incomplete: partner holds %0d of %0d credits", link.credit_total(), model.credit_sum(0)));
  endtask

  task automatic disable_port();
    crd_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_check(1, REG_CTRL, 0);
    crd_quiet_from = cycle + 2;
  endtask

  task automatic wait_quiet(input int limit = 3000);
    int waited = 0;
    while ((!link.idle() || model.held != 0 || model.lines_due.size() != 0 ||
            (model.enabled && link.credit_total() != model.credit_sum(0))) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(12);
    if (waited >= limit)
      report($sformatf("no quiescence after %0d cycles: %0d held, %0d lines due", limit, model.held, model.lines_due.size()));
  endtask

  task automatic check_counters();
    for (int offset = REG_CTRL; offset <= REG_BEAT_DROP; offset++)
      reg_check(0, offset);
  endtask

  // a CREDIT value other than the reset value, taken by a disabled and drained port
  task automatic write_credit(input int channel, input int source, input int step);
    logic [31:0] rdata;
    logic [31:0] expected;
    int value = model.reset_credit(channel) - 1 - step % 3;
    reg_access(1, REG_CREDIT + 16 * channel + source, value, rdata, expected);
    if (expected !== 32'h0)
      report($sformatf("CREDIT(%0d,%0d) written while the port refuses it", channel, source));
    if (rdata !== expected)
      report($sformatf("write of CREDIT(%0d,%0d): expected %08h, seen %08h", channel, source, expected, rdata));
  endtask

  task automatic write_credits(input int step);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++)
        write_credit(ch, ctx, step + ch + ctx);
  endtask

  task automatic check_credits();
    logic [31:0] rdata;
    logic [31:0] expected;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++) begin
        reg_access(0, REG_CREDIT + 16 * ch + ctx, 0, rdata, expected);
        model.learn_credit(ch, ctx, rdata);
      end
    model.credit_known = 1;
  endtask

  task automatic hold_all_xbar(input bit hold);
    foreach (xbar_hold[s, c])
      xbar_hold[s][c] = hold;
  endtask

  // send the crossbar credits of every (slice, class) and keep them
  task automatic exhaust_xbar();
    hold_all_xbar(1);
    for (int s = 0; s < NUM_SLICES; s++)
      for (int c = 0; c < 2; c++)
        for (int n = 0; n < ((c == 1) ? XBAR_RSP_DEPTH : XBAR_REQ_DEPTH); n++)
          link.put_header((c == 1) ? CH_H2D_RSP : (n % 2 ? CH_M2S_REQ : CH_H2D_REQ), n % SRC_CTX, s);
    link.end_flit();
    traffic_on = 1;
    wait_cycles(60);
  endtask

  // the request credits of every slice and the response credits of slice 0,
  // used up and kept
  task automatic exhaust_xbar_requests();
    hold_all_xbar(1);
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < XBAR_REQ_DEPTH; n++)
        link.put_header(CH_M2S_REQ, n % SRC_CTX, s);
    for (int n = 0; n < XBAR_RSP_DEPTH; n++)
      link.put_header(CH_H2D_RSP, n % SRC_CTX, 0);
    link.end_flit();
    traffic_on = 1;
    wait_cycles(60);
  endtask

  task automatic send_beats();
    traffic_on = 1;
    while (!link.idle())
      wait_cycles(1);
    wait_cycles(4);
  endtask

  // every credit the partner holds, as flits of headers and their chunks
  task automatic send_all_credits();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++)
        while (link.credits[ch][ctx] > 0) begin
          link.put_header(ch, ctx, random.below(NUM_SLICES));
          if (has_line(ch))
            link.put_chunks(4);
        end
    link.end_flit();
    send_beats();
  endtask

  function automatic logic [BEAT_W-1:0] pack(logic [SLOT_W-1:0] s0, logic [SLOT_W-1:0] s1,
                                             logic [SLOT_W-1:0] s2, logic [SLOT_W-1:0] s3);
    return {s3, s2, s1, s0};
  endfunction

  function automatic logic [7:0] kinds4(logic [1:0] k0, logic [1:0] k1, logic [1:0] k2, logic [1:0] k3);
    return {k3, k2, k1, k0};
  endfunction

  // runs

  task automatic run_workload();
    string stream_name[3] = '{"uniform mix", "H2D Rsp alone", "snoops and GOs"};
    int stream_weight[3][NUM_CHANNELS] = '{'{1, 1, 1, 1, 1}, '{0, 1, 0, 0, 0}, '{1, 1, 0, 0, 0}};
    real worst = 0.0;
    watchdog_cycles = 80000;
    link.slice_mode = SLICE_ADDRESS;
    link.take_period = 4;
    xbar_delay_min = XBAR_LOOP_DELAY;
    xbar_delay_max = XBAR_LOOP_DELAY;
    enable_port();
    traffic_on = 1;

    // The H2D Rsp of every context form one partition queue, and in the
    // third stream every snoop waits for the GOs accepted before it.
    for (int stream = 0; stream < 3; stream++) begin
      real flit_cycles;
      link.channel_weight = stream_weight[stream];
      link.start(cycle + 1);
      count_from = cycle + WARM_UP_CYCLES;
      count_until = count_from + WINDOW_CYCLES;
      counted_headers = 0;
      link.set_window(count_from, count_until);
      wait_cycles(WARM_UP_CYCLES + WINDOW_CYCLES);
      link.stop();
      wait_quiet();
      check_counters();
      model.check_quiescent($sformatf("after workload stream %s", stream_name[stream]));
      flit_cycles = counted_headers ? 4.0 * real'(WINDOW_CYCLES) / real'(counted_headers) : 1.0e9;
      $display("workload %s: %0d headers left hdr_* in %0d cycles, %0.3f cycles a four-header flit, %0d flits started, %0d messages held at the end of the window",
               stream_name[stream], counted_headers, WINDOW_CYCLES, flit_cycles, link.window_flits, held_at_window_end);
      if (flit_cycles > worst)
        worst = flit_cycles;
    end

    // The goal of 4 cycles a flit is judged by sign-off from the figure. The
    // run fails where a stream falls below the link's flit every 4.24 cycles.
    $display("FIGURE flit_cycles %0.3f", worst);
    if ($rtoi(worst * 1000.0 + 0.5) > 4240)
      report($sformatf("workload: %0.3f cycles a flit, below the link rate of a flit every 4.24 cycles", worst));
    $display("workload: %0d flits, worst drain latency %0d cycles", link.flits_sent, model.latency_worst);
  endtask

  task automatic run_latency();
    link.take_period = 1;
    xbar_delay_min = 1;
    xbar_delay_max = 1;
    enable_port();
    check_latency = 1;
    traffic_on = 1;
    for (int round = 0; round < 24; round++) begin
      int ctx = round % SRC_CTX;
      int next_ctx = (round + 1) % SRC_CTX;
      int slice = round % NUM_SLICES;
      case (round % 3)
        0: begin
          link.put_header(CH_H2D_RSP, ctx, slice);
          link.put_header(CH_H2D_REQ, ctx, (slice + 1) % 4);
          link.put_header(CH_M2S_REQ, ctx, (slice + 2) % 4);
          link.put_header(CH_H2D_REQ, next_ctx, (slice + 3) % 4);
          link.end_flit();
        end
        1: begin
          // two lines completed in later beats
          link.put_header(CH_H2D_DATA, ctx, slice);
          link.put_header(CH_M2S_RWD, ctx, (slice + 1) % 4);
          link.put_header(CH_H2D_REQ, ctx, (slice + 2) % 4);
          link.put_header(CH_H2D_RSP, ctx, (slice + 3) % 4);
          link.put_chunks(8);
          link.end_flit();
        end
        default: begin
          // four lines, each completed in a beat of its own
          link.put_header(CH_M2S_RWD, ctx, slice);
          link.put_header(CH_H2D_DATA, ctx, (slice + 1) % 4);
          link.put_header(CH_M2S_RWD, next_ctx, (slice + 2) % 4);
          link.put_header(CH_H2D_DATA, next_ctx, (slice + 3) % 4);
          link.put_chunks(12);
          link.end_flit();
          link.put_chunks(4);
          link.end_flit();
        end
      endcase
      while (!link.idle())
        wait_cycles(1);
      wait_cycles(14);
    end
    wait_quiet();

    // a full beat of one queue with nothing else held leaves at edges 5 to 8
    for (int queue = 0; queue < 2 * SRC_CTX + 1; queue++) begin
      int first = link.next_sequence;
      for (int n = 0; n < 4; n++)
        if (queue == 2 * SRC_CTX)
          link.put_header(CH_H2D_RSP, (queue + n) % SRC_CTX, n);
        else
          link.put_header(queue < SRC_CTX ? CH_H2D_REQ : CH_M2S_REQ, queue % SRC_CTX, (queue + n) % NUM_SLICES);
      link.end_flit();
      while (!link.idle())
        wait_cycles(1);
      wait_cycles(14);
      for (int n = 0; n < 4; n++) begin
        int id = (link.port << 24) | ((first + n) & 24'hFF_FFFF);
        rcm_message m;
        if (!message_by_id.exists(id) || message_by_id[id].drain_edge < 0) begin
          report($sformatf("latency: header %0d of the full beat of queue %0d never drained", n, queue));
          continue;
        end
        m = message_by_id[id];
        if (m.drain_edge - m.complete_edge > FIRST_DRAIN_EDGE + n)
          report($sformatf("latency: header %0d of the full beat of queue %0d left at edge %0d, expected by edge %0d",
                           n, queue, m.drain_edge - m.complete_edge, FIRST_DRAIN_EDGE + n));
      end
      wait_quiet();
    end

    // three or four messages of one queue wait for their lines while a beat
    // brings three or four headers of another queue, whose second header then
    // waits one cycle for the link table
    for (int round = 0; round < 18; round++) begin
      int held_channel = ((round + round / 6) % 2) ? CH_H2D_DATA : CH_M2S_RWD;
      int held_count = 3 + (round / 2) % 2;
      int ctx = round % SRC_CTX;
      int next_ctx = (round + 1) % SRC_CTX;
      int other_slot = round % 4;
      bit spread = round >= 12;
      int first;
      int count;
      int worst = -1;

      // From round 12 the waiting queue takes its third header a beat after
      // the first two, so only the idle read's pick of a queue that holds
      // more than two entries can put the read on it.
      for (int n = 0; n < held_count; n++) begin
        link.put_header(held_channel, ctx, n);
        if (spread && n == 1)
          link.put_empty(2);
      end
      link.end_flit();
      if (round % 3 == 0)
        link.put_empty(4);
      first = link.next_sequence;
      for (int n = 0; n < 4; n++)
        case (spread ? round % 3 : round % 6)
          0: link.put_header(CH_H2D_REQ, next_ctx, n);
          1: link.put_header(CH_M2S_REQ, next_ctx, n);
          2: link.put_header(CH_H2D_RSP, n % SRC_CTX, n);
          3: link.put_header(n == other_slot ? CH_H2D_REQ : CH_M2S_REQ, next_ctx, n);
          4: link.put_header(n == other_slot ? CH_M2S_REQ : CH_H2D_RSP, n % SRC_CTX, n);
          default: if (n < 3) link.put_header(CH_H2D_REQ, next_ctx, n);
        endcase
      count = link.next_sequence - first;
      link.end_flit();
      while (!link.idle())
        wait_cycles(1);
      wait_cycles(14);

      // lines of the waiting queue only after the beat has drained
      if (model.held != held_count)
        report($sformatf("latency: %0d messages held after the beat of round %0d, expected the %0d waiting for lines",
                         model.held, round, held_count));
      link.put_chunks(4 * held_count);
      link.end_flit();
      wait_quiet();

      for (int n = 0; n < count; n++) begin
        int id = (link.port << 24) | ((first + n) & 24'hFF_FFFF);
        rcm_message m;
        if (!message_by_id.exists(id)) begin
          report($sformatf("latency: header %0d of the beat of round %0d not accepted", n, round));
          continue;
        end
        m = message_by_id[id];
        if (m.drain_edge < 0)
          report($sformatf("latency: id %0h of round %0d never drained", id, round));
        else if (m.drain_edge - m.complete_edge > worst)
          worst = int'(m.drain_edge - m.complete_edge);
      end
      if (spread && worst != DRAIN_LATENCY)
        report($sformatf("latency: worst header of round %0d took %0d cycles, expected exactly %0d behind a queue that took its third header in a later beat",
                         round, worst, DRAIN_LATENCY));
      if (worst > head_wait_worst)
        head_wait_worst = worst;
      head_wait_rounds = {head_wait_rounds, $sformatf(" %0d", worst)};
    end

    // the case is only shown to be built when a header takes the whole bound
    if (head_wait_worst != DRAIN_LATENCY)
      report($sformatf("latency: worst header of the waiting-head beats took %0d cycles, expected exactly %0d",
                       head_wait_worst, DRAIN_LATENCY));
    check_latency = 0;
    model.check_quiescent("after latency");
    $display("latency: %0d messages, worst drain latency %0d cycles, waiting-head rounds%s",
             model.messages_checked, model.latency_worst, head_wait_rounds);
    $display("FIGURE head_wait_latency %0d", head_wait_worst);
  endtask

  task automatic run_bank_full();
    int extra = HDR_ENTRIES - LINE_ENTRIES - 3 * SRC_CTX * header_credit_reset();

    // credits for all 256 entries, 128 of them with lines
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++)
        if (!has_line(ch) && extra > 0) begin
          reg_check(1, REG_CREDIT + 16 * ch + ctx, header_credit_reset() + 1);
          extra--;
        end
    for (int round = 0; round < 2; round++) begin
      enable_port();
      exhaust_xbar();
      wait_quiet();

      // fill every entry while nothing drains
      send_all_credits();
      wait_cycles(20);
      if (model.held != HDR_ENTRIES)
        report($sformatf("bank_full: %0d messages held, expected %0d", model.held, HDR_ENTRIES));

      // free eight entries, then four headers in beat 3 and four in the next beat 0
      begin
        int turn = round;
        while (model.held > HDR_ENTRIES - 8) begin
          if (xbar_release[turn % NUM_SLICES][(turn / NUM_SLICES) % 2] == 0)
            xbar_release[turn % NUM_SLICES][(turn / NUM_SLICES) % 2] = 1;
          turn++;
          wait_cycles(2);
        end
        foreach (xbar_release[s, c])
          xbar_release[s][c] = 0;
      end
      while (link.credit_total() < 8)
        wait_cycles(1);
      begin
        int ch;
        int ctx;
        int lines_owed = 0;
        link.put_empty(12);
        for (int n = 0; n < 8; n++) begin
          void'(link.pick_queue(1, ch, ctx));
          link.put_header(ch, ctx, link.pick_slice());
          if (has_line(ch))
            lines_owed++;
          if (n == 3)
            link.end_flit();
        end
        link.put_chunks(4 * lines_owed);
        link.end_flit();
      end
      send_beats();
      wait_cycles(10);
      hold_all_xbar(0);
      wait_quiet();
      model.check_quiescent("after bank_full");
      check_counters();
      disable_port();
      wait_cycles(10);
      link.restart();
    end

    // Random flits with the store nearly full and the crossbar credits
    // returned slowly, so that every entry is taken many times, linked from
    // different header positions of a beat and read back from the link table.
    enable_port();
    link.slice_mode = SLICE_RANDOM;
    link.take_period = 2;
    xbar_delay_min = 2;
    xbar_delay_max = 6;
    xbar_hold_percent = 90;
    data_ready_percent = 80;
    traffic_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      link.headers_per_flit = 4 - phase % 2;
      link.start(cycle);
      wait_cycles(1500);
    end
    link.stop();
    xbar_hold_percent = 0;
    data_ready_percent = 100;
    wait_quiet();
    check_counters();
    model.check_quiescent("after the full store under random traffic");
  endtask

  task automatic run_snoop_order();
    enable_port();
    traffic_on = 1;

    // four GOs in one beat, the snoop in the next
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 4; n++)
        link.put_header(CH_H2D_RSP, (round + n) % SRC_CTX, (round + n) % 4);
      link.put_header(CH_H2D_REQ, round % SRC_CTX, round % 4);
      link.end_flit();
      send_beats();
    end

    // four GOs of one context in the last beat of a flit, the snoop for the
    // fourth GO's slice in the first slot of the next flit, the fourth GO held
    // by its slice's credits in odd rounds
    for (int round = 0; round < 8; round++) begin
      int ctx = round % SRC_CTX;
      int last_slice = (round + 3) % 4;
      xbar_hold[last_slice][1] = round % 2;
      if (round % 2) begin
        for (int n = 0; n < XBAR_RSP_DEPTH; n++)
          link.put_header(CH_H2D_RSP, (ctx + 1) % SRC_CTX, last_slice);
        link.end_flit();
        send_beats();
        wait_cycles(20);
      end
      link.put_empty(12);
      for (int n = 0; n < 4; n++)
        link.put_header(CH_H2D_RSP, ctx, (round + n) % 4);
      link.end_flit();
      link.put_header(CH_H2D_REQ, ctx, last_slice);
      link.end_flit();
      send_beats();
      wait_cycles(30);
      if (round % 2 && model.queue[CH_H2D_REQ][ctx].size() == 0)
        report($sformatf("snoop_order: snoop of round %0d left while its GO was held", round));
      xbar_hold[last_slice][1] = 0;
      wait_quiet();
    end

    // a snoop leaves once its own GOs have drained, while a later GO waits for
    // its slice's credit
    for (int round = 0; round < 4; round++) begin
      int held_slice = (round + 1) % 4;
      int ctx = round % SRC_CTX;
      xbar_hold[held_slice][1] = 1;
      for (int n = 0; n < XBAR_RSP_DEPTH; n++)
        link.put_header(CH_H2D_RSP, n % SRC_CTX, held_slice);
      link.put_header(CH_H2D_RSP, ctx, (held_slice + 1) % 4);
      link.put_header(CH_H2D_REQ, ctx, (held_slice + 2) % 4);
      link.put_header(CH_H2D_RSP, (ctx + 1) % SRC_CTX, held_slice);
      link.end_flit();
      send_beats();
      wait_cycles(30);
      if (model.queue[CH_H2D_REQ][ctx].size() != 0)
        report($sformatf("snoop_order: snoop of round %0d waits for a later GO", round));
      xbar_hold[held_slice][1] = 0;
      wait_quiet();
    end

    // a GO waits for its slice's credit while a later GO of another slice drains
    for (int round = 0; round < 4; round++) begin
      int go_slice = round % 4;
      xbar_hold[go_slice][1] = 1;
      for (int n = 0; n < XBAR_RSP_DEPTH; n++)
        link.put_header(CH_H2D_RSP, n % SRC_CTX, go_slice);
      link.end_flit();
      send_beats();
      wait_cycles(20);
      link.put_header(CH_H2D_RSP, 4 % SRC_CTX, go_slice);
      link.put_empty(3);
      link.put_header(CH_H2D_REQ, 5 % SRC_CTX, (go_slice + 1) % 4);
      link.put_header(CH_H2D_RSP, 6 % SRC_CTX, (go_slice + 2) % 4);
      link.end_flit();
      send_beats();
      wait_cycles(30);
      xbar_hold[go_slice][1] = 0;
      wait_quiet();
    end

    // GO in the last slot of a flit, snoop in the first slot of the next
    for (int round = 0; round < 8; round++) begin
      link.put_empty(15);
      link.put_header(CH_H2D_RSP, round % SRC_CTX, round % 4);
      link.end_flit();
      link.put_header(CH_H2D_REQ, round % SRC_CTX, round % 4);
      link.end_flit();
    end
    send_beats();
    wait_quiet();

    // random GOs and snoops with gaps and credit stalls
    link.channel_weight = '{3, 3, 0, 0, 0};
    link.slice_mode = SLICE_RANDOM;
    link.gap_percent = 20;
    xbar_hold_percent = 30;
    link.start(cycle);
    wait_cycles(1500);
    link.stop();
    xbar_hold_percent = 0;
    wait_quiet();
    model.check_quiescent("after snoop_order");
  endtask

  task automatic run_overrun();
    enable_port();
    exhaust_xbar();
    wait_quiet();
    traffic_on = 1;

    // every queue gets its credits and one more, the last beat partly accepted
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++) begin
        int count = link.credits[ch][ctx] + 1;
        link.put_empty(2);
        for (int n = 0; n < count; n++) begin
          link.put_header(ch, ctx, random.below(4), n < count - 1);
          if (has_line(ch))
            link.put_chunks(4);
        end
        link.end_flit();
        send_beats();
      end

    // contexts out of range, with a line each
    for (int ctx = SRC_CTX; ctx < CTX_SLOTS; ctx++) begin
      link.put_header(CH_H2D_REQ, ctx, 0, 0);
      link.put_header(CH_M2S_RWD, ctx, 1, 0);
      link.put_chunks(4);
      link.end_flit();
    end
    send_beats();
    check_counters();
    hold_all_xbar(0);
    wait_quiet();
    check_counters();
    model.check_quiescent("after overrun");
    if (model.overrun_count != NUM_CHANNELS * SRC_CTX + 2 * (CTX_SLOTS - SRC_CTX))
      report($sformatf("overrun: model counted %0d", model.overrun_count));
  endtask

  // Data headers owe chunks without any chunk sent, then a beat brings three
  // chunks and the next beat has the shape given (C chunk, H data header, the
  // rest empty). Its first chunk is the oldest header's fourth, so each new
  // header is accepted although the list held owing_count headers before it.
  task automatic pending_list_round(input int owing_count, input string shape);
    int first_id = link.next_sequence;
    int malformed_before = model.malformed_count;
    int headers = owing_count;
    int chunks_sent = 3;
    logic [31:0] rdata;
    logic [31:0] expected;

    for (int n = 0; n < owing_count; n++)
      link.put_header(n % 2 ? CH_M2S_RWD : CH_H2D_DATA, (n / 2) % SRC_CTX, n % NUM_SLICES);
    link.end_flit();

    link.put_chunks(3);
    link.put_empty(1);
    for (int k = 0; k < 4; k++)
      if (k < shape.len() && shape[k] == "C") begin
        link.put_chunks(1);
        chunks_sent++;
      end else if (k < shape.len() && shape[k] == "H") begin
        link.put_header(headers % 2 ? CH_M2S_RWD : CH_H2D_DATA, (headers / 2) % SRC_CTX, headers % NUM_SLICES);
        headers++;
      end else begin
        link.put_empty(1);
      end
    link.end_flit();
    link.put_chunks(4 * headers - chunks_sent);
    link.end_flit();
    send_beats();
    wait_quiet();

    if (model.malformed_count != malformed_before)
      report($sformatf("chunks: %0d owing and beat %s made the model drop a data header", owing_count, shape));
    for (int n = 0; n < headers; n++) begin
      int id = (link.port << 24) | ((first_id + n) & 24'hFF_FFFF);
      if (!message_by_id.exists(id))
        report($sformatf("chunks: %0d owing and beat %s, data header %0d of %0d not accepted",
                         owing_count, shape, n, headers));
      else if (message_by_id[id].drain_edge < 0)
        report($sformatf("chunks: %0d owing and beat %s, data header %0d of %0d never left",
                         owing_count, shape, n, headers));
    end
    reg_access(0, REG_STATUS, 0, rdata, expected);
    if (rdata !== 32'h3 || expected !== 32'h3)
      report($sformatf("chunks: %0d owing and beat %s, STATUS %08h at the end, expected enabled and drained",
                       owing_count, shape, rdata));
    check_counters();
  endtask

  task automatic run_chunks();
    enable_port();
    traffic_on = 1;

    // stray chunks, one ahead of a header in its own beat, sof clear throughout
    link.push_beat(0, kinds4(SLOT_CHUNK, SLOT_CHUNK, SLOT_EMPTY, SLOT_CHUNK),
                   pack(link.chunk_slot(), link.chunk_slot(), '0, link.chunk_slot()));
    link.push_beat(0, kinds4(SLOT_CHUNK, SLOT_HEADER, SLOT_CHUNK, SLOT_CHUNK),
                   pack(link.chunk_slot(), link.header_slot(CH_H2D_DATA, 0, 1), link.chunk_slot(), link.chunk_slot()));
    link.push_beat(0, kinds4(SLOT_CHUNK, SLOT_HEADER, SLOT_CHUNK, SLOT_RESERVED),
                   pack(link.chunk_slot(), link.header_slot(CH_M2S_RWD, 0, 2), link.chunk_slot(), link.chunk_slot()));
    link.push_beat(0, kinds4(SLOT_CHUNK, SLOT_CHUNK, SLOT_HEADER, SLOT_CHUNK),
                   pack(link.chunk_slot(), link.chunk_slot(), link.header_slot(CH_H2D_REQ, 0, 3), link.chunk_slot()));
    link.push_beat(0, kinds4(SLOT_CHUNK, SLOT_EMPTY, SLOT_HEADER, SLOT_CHUNK),
                   pack(link.chunk_slot(), '0, link.header_slot(CH_H2D_RSP, 0, 0), link.chunk_slot()));
    send_beats();
    wait_quiet();
    check_counters();

    // chunks split across beats and flits, with malformed headers between them
    for (int round = 0; round < 6; round++) begin
      link.put_header(CH_H2D_DATA, round % SRC_CTX, 0);
      link.put_chunks(1);
      link.put_header(CH_M2S_RWD, round % SRC_CTX, 1);
      link.put_chunks(1);
      link.put_header(5 + round % 3, round, 2, 0);
      link.put_chunks(1);
      link.put(SLOT_RESERVED, link.chunk_slot());
      link.put_chunks(3);
      link.put_header(CH_H2D_DATA, (round + 1) % SRC_CTX, 3);
      link.put_chunks(2);
      link.put_empty(1);
      link.put_chunks(3);
      link.end_flit();
      link.put_chunks(3);
      link.put_header(CH_H2D_RSP, round % SRC_CTX, round % 4);
      link.put_chunks(1);
      link.end_flit();
    end
    send_beats();
    wait_quiet();
    check_counters();

    // sixteen data headers owe chunks, the seventeenth is malformed
    for (int n = 0; n < 16; n++)
      link.put_header(CH_H2D_DATA, n / 8, n % 4);
    link.put_header(CH_M2S_RWD, 2, 0, 0);
    link.put_header(CH_H2D_RSP, 2, 1);
    link.put_header(CH_M2S_REQ, 2, 1);
    link.end_flit();
    link.put_chunks(16 * 4 + 6);
    link.end_flit();
    send_beats();
    wait_quiet();
    check_counters();

    // a full list, and new headers in the beat that completes its oldest entry
    pending_list_round(MAX_OWING, "CH");
    pending_list_round(MAX_OWING, "CCH");
    pending_list_round(MAX_OWING, "CHCC");
    pending_list_round(MAX_OWING - 1, "CHH");
    pending_list_round(MAX_OWING - 2, "HCHH");
    pending_list_round(MAX_OWING - 2, "CHHH");
    model.check_quiescent("after chunks");
  endtask

  task automatic run_core_reset();
    link.channel_weight = '{2, 2, 2, 1, 2};
    link.slice_mode = SLICE_RANDOM;
    link.gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      write_credits(round);
      enable_port();
      traffic_on = 1;
      link.start(cycle);
      wait_cycles(150 + random.below(100));
      @(negedge clk);
      core_reset_request = 0;
      wait_cycles(16 + round * 5);

      // a beat in the first cycle after reset, dropped and counted because the port is disabled
      link.stop();
      link.restart();
      link.push_beat(1, kinds4(SLOT_HEADER, SLOT_EMPTY, SLOT_EMPTY, SLOT_EMPTY),
                     pack(link.header_slot(CH_H2D_REQ, 0, 0, 0), '0, '0, '0));
      core_reset_request = 1;
      wait_cycles(4);
      if (model.beat_drop_count != 1)
        report("core_reset: the beat after reset was not placed");
      check_counters();
      check_credits();
    end

    // register reset alone leaves traffic running
    enable_port();
    link.start(cycle);
    wait_cycles(100);
    @(posedge reg_clk);
    reg_rst_n <= 0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1;
    reg_check(0, REG_CTRL);
    wait_cycles(60);

    // register reset during a read ends it without an acknowledge
    @(posedge reg_clk);
    reg_write <= 0;
    reg_addr <= 12'(REG_OVERRUN);
    reg_req <= 1;
    @(posedge reg_clk);
    reg_rst_n <= 0;
    reg_req <= 0;
    repeat (4) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      report("reg_ack high at the end of a register reset");
    reg_rst_n <= 1;
    repeat (8) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      report("reg_ack rose after a register reset ended an access");
    reg_check(0, REG_CTRL);
    wait_cycles(60);

    // a request raised during a register reset is not taken while it lasts
    @(posedge reg_clk);
    reg_rst_n <= 0;
    @(posedge reg_clk);
    reg_write <= 0;
    reg_addr <= 12'(REG_STATUS);
    reg_req <= 1;
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        report("reg_ack rose during a register reset");
    end
    reg_req <= 0;
    @(posedge reg_clk);
    reg_rst_n <= 1;
    repeat (8) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      report("reg_ack rose after a register reset with a request held in it");
    reg_check(0, REG_STATUS);
    wait_cycles(60);
    link.stop();
    wait_quiet();
    check_counters();
    model.check_quiescent("after core_reset");
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    logic [31:0] expected;
    int unmapped[9] = '{'h006, 'h007, 'h00F, 'h0FF, 'h150, 'h15F, 'h1FF, 'h800, 'hFFF};
    int read_cycles;
    int over;
    longint start;
    watchdog_cycles = 80000;

    // every register at reset
    check_counters();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < CTX_SLOTS; ctx++)
        reg_check(0, REG_CREDIT + 16 * ch + ctx);

    // unmapped and read-only
    foreach (unmapped[i])
      reg_check(i % 2, unmapped[i], 32'h1);
    for (int offset = REG_STATUS; offset <= REG_BEAT_DROP; offset++)
      reg_check(1, offset, 32'h0);

    // credit writes while disabled, unused bits
    reg_check(1, REG_CREDIT + 16 * CH_H2D_REQ + 0, 32'hFFFF_FE07);
    reg_check(0, REG_CREDIT + 16 * CH_H2D_REQ + 0);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_REQ + 0, 32'd4);
    reg_check(1, REG_CREDIT + 16 * CH_M2S_REQ + SRC_CTX, 32'd4);

    // enable refused when the sums are too large
    reg_check(1, REG_CREDIT + 16 * CH_M2S_REQ + 1, 32'd30);
    reg_check(1, REG_CTRL, 1);
    reg_check(0, REG_CTRL);
    reg_check(1, REG_CREDIT + 16 * CH_M2S_REQ + 1, header_credit_reset());
    reg_check(1, REG_CREDIT + 16 * CH_M2S_RWD + 3, line_credit_reset() + 1);
    reg_check(1, REG_CTRL, 1);
    reg_check(0, REG_STATUS);
    reg_check(1, REG_CREDIT + 16 * CH_M2S_RWD + 3, line_credit_reset() - 1);
    over = HDR_ENTRIES + 1 - (model.credit_sum(0) - model.adv[CH_H2D_REQ][0]);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_REQ + 0, over);
    reg_check(1, REG_CTRL, 1);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_REQ + 0, over - 1);
    reg_check(1, REG_CTRL, 32'hFFFF_FFFF);
    reg_check(0, REG_CTRL);
    reg_check(0, REG_STATUS);
    while (link.credit_total() != model.credit_sum(0))
      wait_cycles(1);

    // credit writes while enabled, and while disabled with messages held
    reg_check(1, REG_CREDIT + 16 * CH_H2D_RSP + 2, 32'd3);
    exhaust_xbar();
    link.channel_weight = '{1, 1, 1, 1, 1};
    link.start(cycle);
    wait_cycles(80);
    link.stop();
    send_beats();
    reg_check(0, REG_STATUS);
    disable_port();
    reg_check(0, REG_STATUS);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_RSP + 2, 32'd3);
    reg_check(0, REG_CREDIT + 16 * CH_H2D_RSP + 2);
    hold_all_xbar(0);
    wait_quiet();
    reg_check(0, REG_STATUS);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_RSP + 2, 32'd3);
    reg_check(0, REG_CREDIT + 16 * CH_H2D_RSP + 2);
    link.restart();
    write_credits(3);

    // every access while the core is in reset
    @(negedge clk);
    core_reset_request = 0;
    reg_check(0, REG_CTRL);
    reg_check(1, REG_CTRL, 1);
    reg_check(0, REG_CREDIT);
    reg_check(1, REG_CREDIT, 2);
    reg_check(0, 'h7FF);
    core_reset_request = 1;
    wait_cycles(2);
    check_credits();
    check_counters();

    // core reset in each clk cycle of a read of CTRL, each with one CREDIT
    // register changed before it
    write_credit(0, 0, 0);
    enable_port();
    start = cycle;
    reg_access(0, REG_CTRL, 0, rdata, expected);
    read_cycles = int'(cycle - start) + 4;
    for (int offset = 0; offset < read_cycles; offset++) begin
      fork
        reg_access(0, REG_CTRL, 0, rdata, expected);
        begin
          @(posedge reg_req);
          @(negedge clk);
          wait_cycles(offset);
          core_reset_request = 0;
          wait_cycles(16);
          core_reset_request = 1;
        end
      join
      if (rdata !== 32'h1 && rdata !== ERROR_VALUE)
        report($sformatf("read of CTRL with core reset %0d cycles into it: seen %08h, expected 1 or %08h",
                         offset, rdata, ERROR_VALUE));
      wait_cycles(4);
      reg_check(0, REG_CTRL);
      check_credits();
      write_credit(((offset + 1) / SRC_CTX) % NUM_CHANNELS, (offset + 1) % SRC_CTX, offset + 1);
      enable_port();
    end
    wait_quiet();
    model.check_quiescent("after registers");
  endtask

  task automatic run_reenable();
    link.channel_weight = '{2, 2, 2, 1, 2};
    link.slice_mode = SLICE_RANDOM;
    enable_port();
    traffic_on = 1;
    link.start(cycle);
    wait_cycles(300);

    // stop at a flit boundary with messages held, disable, let them drain
    hold_all_xbar(1);
    link.stop();
    send_beats();
    disable_port();
    wait_cycles(10);
    hold_all_xbar(0);

    // beats while disabled are dropped and counted
    link.restart();
    for (int n = 0; n < 5; n++)
      link.push_beat(n == 0, kinds4(SLOT_HEADER, SLOT_CHUNK, SLOT_HEADER, SLOT_RESERVED),
                     pack(link.header_slot(CH_H2D_REQ, n, 0, 0), link.chunk_slot(),
                          link.header_slot(CH_H2D_DATA, n, 1, 0), link.chunk_slot()));
    send_beats();
    wait_quiet();
    check_counters();

    // link re-initialization, credit change, enable
    link.restart();
    reg_check(1, REG_CREDIT + 16 * CH_H2D_REQ + 1, 32'd9);
    reg_check(1, REG_CREDIT + 16 * CH_M2S_RWD + (6 % SRC_CTX), 32'd3);
    reg_check(1, REG_CREDIT + 16 * CH_H2D_DATA + 0, 32'd12);
    enable_port();
    link.start(cycle);
    wait_cycles(300);
    link.stop();
    wait_quiet();
    model.check_quiescent("after re-enable");

    // the wrong sequence: the partner keeps two old credits across the enable
    disable_port();
    wait_cycles(10);
    link.restart();
    enable_port();
    exhaust_xbar();
    wait_quiet();
    link.credits[CH_M2S_REQ][SRC_CTX - 1] += 2;
    while (link.credits[CH_M2S_REQ][SRC_CTX - 1] > 0)
      link.put_header(CH_M2S_REQ, SRC_CTX - 1, 2);
    link.end_flit();
    send_beats();
    hold_all_xbar(0);
    wait_quiet();
    check_counters();
    if (model.overrun_count != 2)
      report($sformatf("reenable: model counted %0d overruns, the sequence makes 2", model.overrun_count));
    model.check_quiescent("after the wrong sequence");

    // Disable while the beats that complete held lines are still in the
    // pipeline. Each of eight queues holds one data header, and each beat
    // completes one of their lines. The beats are judged only once the drop
    // count shows where the disable fell, so the crossbar credits are held
    // until then.
    for (int round = 0; round < 3; round++) begin
      logic [31:0] rdata;
      logic [31:0] expected;
      int dropped;
      int taken;

      disable_port();
      wait_cycles(10);
      link.restart();
      enable_port();
      exhaust_xbar();
      wait_quiet();
      for (int n = 0; n < 2 * SRC_CTX; n++)
        link.put_header(n < SRC_CTX ? CH_H2D_DATA : CH_M2S_RWD, n % SRC_CTX, n % NUM_SLICES);
      link.end_flit();
      send_beats();
      wait_cycles(10);

      defer_beats = 1;
      repeat (round + 1)
        @(posedge reg_clk);
      reg_write <= 1;
      reg_addr <= 12'(REG_CTRL);
      reg_wdata <= '0;
      reg_req <= 1;
      link.put_chunks(8 * SRC_CTX);
      link.end_flit();
      while (!ack_stage2)
        @(posedge reg_clk);
      if (reg_rdata !== 32'h0)
        report($sformatf("reenable: disable during chunk beats answered %08h", reg_rdata));
      reg_req <= 0;
      while (ack_stage2)
        @(posedge reg_clk);
      wait_cycles(10);
      defer_beats = 0;

      reg_access(0, REG_BEAT_DROP, 0, rdata, expected);
      dropped = int'(rdata) - model.beat_drop_count;
      taken = deferred_beats.size() - dropped;
      if (dropped < 1 || taken < 1)
        report($sformatf("reenable: disable fell outside the chunk beats, %0d taken and %0d dropped", taken, dropped));
      $display("reenable: disable round %0d took %0d chunk beats and dropped %0d", round, taken, dropped);
      for (int i = 0; i <= deferred_beats.size(); i++) begin
        if (i == taken) begin
          void'(model.access(1, REG_CTRL, 0, 0));
          crd_quiet_from = cycle + 2;
        end
        if (i < deferred_beats.size())
          model.beat(deferred_beats[i].kind, deferred_beats[i].data, deferred_edges[i]);
      end
      deferred_beats.delete();
      deferred_edges.delete();
      hold_all_xbar(0);
      wait_quiet();
      check_counters();
      model.check_quiescent($sformatf("after disable round %0d with chunks in flight", round));
    end
  endtask

  // A queue of three waits for the last credit of slice 0 and its class
  // while an M2S Req queue of three, waiting for slice 1, holds the table
  // read. One credit comes back and the queue restarts. A beat of three more
  // headers for it arrives at an offset that moves their append across the
  // cycle in which the restarted head waits for its successor. Then slice 0
  // alone takes headers again, so that the queue drains through them with
  // the read still on it. Random flits before each round place the headers
  // in other entries, so that the rows that a wrong read would fetch hold
  // other links. H2D Rsp of every context form one queue.
  task automatic restart_append_round(input int channel, input int source, input int offset);
    int c = class_of(channel);
    int reader = (channel == CH_M2S_REQ && source == 1) ? 2 : 1;

    xbar_delay_min = 3;
    xbar_delay_max = 9;
    link.start(cycle);
    wait_cycles(20 + random.below(40));
    link.stop();
    send_beats();
    wait_quiet();

    xbar_delay_min = 1;
    xbar_delay_max = 1;
    xbar_hold[0][c] = 1;
    xbar_hold[1][0] = 1;
    for (int n = 0; n < (c == 1 ? XBAR_RSP_DEPTH : XBAR_REQ_DEPTH); n++)
      link.put_header(c == 1 ? CH_H2D_RSP : CH_H2D_REQ, n % SRC_CTX, 0);
    for (int n = 0; n < XBAR_REQ_DEPTH; n++)
      link.put_header(CH_M2S_REQ, n % SRC_CTX, 1);
    link.end_flit();
    send_beats();
    wait_cycles(10);
    for (int n = 0; n < 3; n++)
      link.put_header(CH_M2S_REQ, reader, 1);
    link.end_flit();
    send_beats();
    put_queue_headers(channel, source, 3);
    send_beats();
    wait_cycles(6);

    if (offset < 0) begin
      put_queue_headers(channel, source, 3);
      wait_cycles(-offset);
      xbar_release[0][c] = 1;
    end else begin
      xbar_release[0][c] = 1;
      wait_cycles(offset);
      put_queue_headers(channel, source, 3);
    end
    wait_cycles(20);
    xbar_hold[0][c] = 0;
    wait_cycles(30);
    hold_all_xbar(0);
    wait_quiet();
  endtask

  // headers of one queue for slice 0 in one beat, their chunks in the beats after
  function automatic void put_queue_headers(int channel, int source, int count);
    for (int n = 0; n < count; n++)
      link.put_header(channel, channel == CH_H2D_RSP ? n % SRC_CTX : source, 0);
    if (has_line(channel))
      link.put_chunks(4 * count);
    link.end_flit();
  endfunction

  task automatic run_backpressure();
    link.channel_weight = '{2, 2, 2, 1, 2};
    link.slice_mode = SLICE_RANDOM;
    link.take_period = 4;
    xbar_delay_min = 3;
    xbar_delay_max = 9;
    data_ready_percent = 60;
    enable_port();
    traffic_on = 1;
    link.start(cycle);
    for (int window = 0; window < 16; window++) begin
      int s = random.below(NUM_SLICES);
      int c = random.below(2);
      xbar_hold[s][c] = 1;
      wait_cycles(60 + random.below(80));
      if (window % 4 == 3)
        data_ready_percent = 0;
      wait_cycles(30);
      data_ready_percent = 40 + random.below(60);
      xbar_hold[s][c] = 0;
    end
    link.stop();
    data_ready_percent = 100;
    wait_quiet();
    check_counters();

    // bursts of one queue, four headers a beat, drained while more arrive
    xbar_delay_min = 3;
    xbar_delay_max = 3;
    for (int round = 0; round < 32; round++) begin
      int ch = (round % 2) ? CH_M2S_REQ : CH_H2D_REQ;
      int ctx = (round / 2) % SRC_CTX;
      int count = link.credits[ch][ctx] < 8 ? link.credits[ch][ctx] : 8;
      xbar_hold[round % NUM_SLICES][0] = round % 3 == 0;
      for (int n = 0; n < count; n++)
        link.put_header(ch, ctx, (round + n / 4) % NUM_SLICES);
      link.end_flit();
      send_beats();
      wait_cycles(round % 5);
      xbar_hold[round % NUM_SLICES][0] = 0;
      if (round % 4 == 3)
        wait_quiet();
    end
    wait_quiet();

    // a snoop waits for its credit while more than 256 later GOs drain
    xbar_delay_min = 3;
    xbar_delay_max = 3;
    xbar_hold[0][0] = 1;
    for (int n = 0; n < XBAR_REQ_DEPTH; n++)
      link.put_header(CH_M2S_REQ, n % SRC_CTX, 0);
    link.end_flit();
    send_beats();
    wait_cycles(20);
    link.put_header(CH_H2D_REQ, 0, 0);
    link.end_flit();
    send_beats();
    link.channel_weight = '{0, 1, 0, 0, 0};
    link.slice_mode = SLICE_FIXED;
    link.fixed_slice = 1;
    link.start(cycle);
    begin
      int first = model.rsp_low;
      while (model.rsp_low < first + 300)
        wait_cycles(10);
    end
    if (model.queue[CH_H2D_REQ][0].size() != 1)
      report("backpressure: the snoop did not wait for its crossbar credit while the GOs drained");
    link.stop();
    send_beats();
    xbar_hold[0][0] = 0;
    wait_quiet();

    // every drain queue restarts and takes headers in its head_wait cycle
    // Each round runs twice after other random flits. A stale row read by
    // mistake can hold the right link by chance in one pass.
    link.slice_mode = SLICE_RANDOM;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < (ch == CH_H2D_RSP ? 1 : SRC_CTX); ctx++)
        for (int pass = 0; pass < 2; pass++)
          for (int offset = -2; offset <= 0; offset++)
            restart_append_round(ch, ctx, offset);
    model.check_quiescent("after backpressure");
  endtask

  // Each beat's fourth header is the third of an empty queue, whose third
  // entry is then taken from that header. The snoop rounds come first, while
  // fewer than 32 GOs have been accepted, so a snoop whose stored count is
  // read wrong waits for the later GOs, which are held. The data rounds
  // cover every context and both data channels, and their lines pass through
  // the whole line store.
  // One M2S Req queue drains back to back beside an H2D Rsp queue of GOs
  // that cannot drain, which it can only while it keeps the table read.
  localparam int READ_KEEP_WINDOW = 2000;
  localparam real READ_KEEP_LIMIT = 0.7;

  task automatic read_keep();
    real rate;
    link.slice_mode = SLICE_RANDOM;
    link.take_period = 1;
    xbar_delay_min = XBAR_LOOP_DELAY;
    xbar_delay_max = XBAR_LOOP_DELAY;
    foreach (xbar_hold[s])
      xbar_hold[s][1] = 1;

    link.channel_weight = '{0, 1, 0, 0, 0};
    link.start(cycle + 1);
    wait_cycles(200);

    link.channel_weight = '{0, 0, 0, 1, 0};
    link.context_count = 1;
    count_from = cycle + 200;
    count_until = count_from + READ_KEEP_WINDOW;
    counted_headers = 0;
    link.set_window(count_from, count_until);
    wait_cycles(200 + READ_KEEP_WINDOW);
    link.stop();
    foreach (xbar_hold[s])
      xbar_hold[s][1] = 0;
    wait_quiet();
    check_counters();
    model.check_quiescent("after read_keep");

    rate = real'(counted_headers) / real'(READ_KEEP_WINDOW);
    $display("read_keep: %0d M2S Req headers in %0d cycles beside held GOs", counted_headers, READ_KEEP_WINDOW);
    $display("FIGURE read_keep_rate %0.3f", rate);
    if (rate < READ_KEEP_LIMIT)
      report($sformatf("read_keep: one M2S Req queue at %0.3f headers a cycle beside held GOs, below %0.3f",
                       rate, READ_KEEP_LIMIT));
  endtask

  task automatic run_third_entry();
    link.take_period = 1;
    xbar_delay_min = 1;
    xbar_delay_max = 1;
    enable_port();
    traffic_on = 1;

    // Every crossbar credit is used up first. For each context three snoops
    // follow an M2S Req in one beat, and two GOs come after all of them, for
    // slice 0, whose responses stay held while the requests are let go.
    exhaust_xbar_requests();
    for (int ctx = 0; ctx < SRC_CTX; ctx++) begin
      link.put_header(CH_M2S_REQ, ctx, 1);
      for (int n = 0; n < 3; n++)
        link.put_header(CH_H2D_REQ, ctx, (ctx + n) % NUM_SLICES);
      link.end_flit();
    end
    link.put_header(CH_H2D_RSP, 0, 0);
    link.put_header(CH_H2D_RSP, 1, 0);
    link.end_flit();
    send_beats();
    wait_cycles(10);
    for (int s = 0; s < NUM_SLICES; s++)
      xbar_hold[s][0] = 0;
    wait_cycles(60);
    for (int ctx = 0; ctx < SRC_CTX; ctx++)
      if (model.queue[CH_H2D_REQ][ctx].size() != 0)
        report($sformatf("third_entry: a snoop of context %0d waits for a later GO", ctx));
    hold_all_xbar(0);
    wait_quiet();

    for (int round = 0; round < 48; round++) begin
      int ctx = round % SRC_CTX;
      int channel = ((round / SRC_CTX) % 2) ? CH_M2S_RWD : CH_H2D_DATA;
      int other = (round / (2 * SRC_CTX)) % 3;
      for (int n = 0; n < 4; n++)
        link.put_header(n == other ? CH_H2D_REQ : channel, ctx, (round + n) % NUM_SLICES);
      link.put_chunks(12);
      link.end_flit();
      while (!link.idle())
        wait_cycles(1);
      wait_cycles(14);
    end
    wait_quiet();
    check_counters();
    model.check_quiescent("after third_entry");

    read_keep();
  endtask

  task automatic run_random();
    int ctx;
    foreach (link.channel_weight[ch])
      link.channel_weight[ch] = 1 + random.below(3);
    link.slice_mode = SLICE_RANDOM;
    link.gap_percent = 15;
    link.take_period = 1 + random.below(6);
    link.flit_period_cycles = 106;
    link.flit_period_flits = 25;
    xbar_delay_min = 2;
    xbar_delay_max = 12;
    xbar_hold_percent = 10;
    data_ready_percent = 70;
    enable_port();
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      link.start(cycle);
      wait_cycles(300 + random.below(200));
      link.stop();
      send_beats();

      // malformed and stray slots between flits
      link.put(SLOT_RESERVED, link.chunk_slot());
      link.put_chunks(1);
      link.put_header(5 + random.below(3), 0, 0, 0);
      link.put_header(CH_H2D_REQ, SRC_CTX + random.below(CTX_SLOTS - SRC_CTX), 0, 0);
      ctx = random.below(SRC_CTX);
      if (link.credits[CH_M2S_REQ][ctx] > 0)
        link.put_header(CH_M2S_REQ, ctx, 1);
      link.end_flit();
      send_beats();
      wait_quiet();
      check_counters();
      if (phase == 3)
        link.take_period = 1 + random.below(6);
    end
    model.check_quiescent("after random");
  endtask

  function automatic void finish_run();
    $display("run %s: %0d headers and %0d lines checked, %0d cycles, %0d errors",
             test, model.messages_checked, model.lines_checked, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    model = new(0);
    link = new(0, seed);
    random = new(seed + 17);
    foreach (xbar_due[s, c])
      xbar_due[s][c] = new();
    foreach (credit_due[ch, ctx])
      credit_due[ch][ctx] = new();
    xbar_clear();
    foreach (xbar_hold[s, c]) begin
      xbar_hold[s][c] = 0;
      xbar_release[s][c] = 0;
    end

    // both resets from time zero
    core_reset_request = 0;
    reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1;
    wait_cycles(4);
    core_reset_request = 1;
    wait_cycles(4);
    monitor_on = 1;
    wait_cycles(20);

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "bank_full": run_bank_full();
      "snoop_order": run_snoop_order();
      "overrun": run_overrun();
      "chunks": run_chunks();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "reenable": run_reenable();
      "backpressure": run_backpressure();
      "random": run_random();
      "third_entry": run_third_entry();
      default: report($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
