module rcm_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rcm_pkg::*;
  import rcm_ref_pkg::*;
  import rcm_tb_pkg::*;

  real period_ns = 0.943;
  real ring_period_ns = 0.833;
  real reg_period_ns = 5.0;
  string test = "workload";
  int seed = 1;

  logic clk = 0;
  logic ring_clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  initial
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;

  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  logic flit_valid [NUM_PORTS];
  logic flit_sof [NUM_PORTS];
  logic [7:0] flit_slot_kind [NUM_PORTS];
  logic [BEAT_W-1:0] flit_data [NUM_PORTS];
  logic crd_valid [NUM_PORTS];
  logic [CRD_FIELD_W-1:0] crd_field [NUM_PORTS];
  logic crd_take [NUM_PORTS];
  logic data_valid [NUM_PORTS];
  logic [DATA_TAG_W-1:0] data_tag [NUM_PORTS];
  logic [BEAT_W-1:0] data_line [NUM_PORTS];
  logic data_ready [NUM_PORTS];
  logic [1:0] hdr_valid [NUM_SLICES];
  logic [2*LANE_W-1:0] hdr_msg [NUM_SLICES];
  logic [1:0] hdr_ready [NUM_SLICES];

  logic ring_in_valid = 0;
  logic [BEAT_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [BEAT_W-1:0] ring_out_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      flit_valid[p] = 0;
      flit_sof[p] = 0;
      flit_slot_kind[p] = '0;
      flit_data[p] = '0;
      crd_take[p] = 0;
      data_ready[p] = 1;
    end
    for (int s = 0; s < NUM_SLICES; s++)
      hdr_ready[s] = 2'b11;
  end

  rcm_top dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .flit0_valid      (flit_valid[0]),
    .flit0_sof        (flit_sof[0]),
    .flit0_slot_kind  (flit_slot_kind[0]),
    .flit0_data       (flit_data[0]),
    .crd0_valid       (crd_valid[0]),
    .crd0_field       (crd_field[0]),
    .crd0_take        (crd_take[0]),
    .data0_valid      (data_valid[0]),
    .data0_tag        (data_tag[0]),
    .data0_line       (data_line[0]),
    .data0_ready      (data_ready[0]),
    .flit1_valid      (flit_valid[1]),
    .flit1_sof        (flit_sof[1]),
    .flit1_slot_kind  (flit_slot_kind[1]),
    .flit1_data       (flit_data[1]),
    .crd1_valid       (crd_valid[1]),
    .crd1_field       (crd_field[1]),
    .crd1_take        (crd_take[1]),
    .data1_valid      (data_valid[1]),
    .data1_tag        (data_tag[1]),
    .data1_line       (data_line[1]),
    .data1_ready      (data_ready[1]),
    .flit2_valid      (flit_valid[2]),
    .flit2_sof        (flit_sof[2]),
    .flit2_slot_kind  (flit_slot_kind[2]),
    .flit2_data       (flit_data[2]),
    .crd2_valid       (crd_valid[2]),
    .crd2_field       (crd_field[2]),
    .crd2_take        (crd_take[2]),
    .data2_valid      (data_valid[2]),
    .data2_tag        (data_tag[2]),
    .data2_line       (data_line[2]),
    .data2_ready      (data_ready[2]),
    .flit3_valid      (flit_valid[3]),
    .flit3_sof        (flit_sof[3]),
    .flit3_slot_kind  (flit_slot_kind[3]),
    .flit3_data       (flit_data[3]),
    .crd3_valid       (crd_valid[3]),
    .crd3_field       (crd_field[3]),
    .crd3_take        (crd_take[3]),
    .data3_valid      (data_valid[3]),
    .data3_tag        (data_tag[3]),
    .data3_line       (data_line[3]),
    .data3_ready      (data_ready[3]),
    .flit4_valid      (flit_valid[4]),
    .flit4_sof        (flit_sof[4]),
    .flit4_slot_kind  (flit_slot_kind[4]),
    .flit4_data       (flit_data[4]),
    .crd4_valid       (crd_valid[4]),
    .crd4_field       (crd_field[4]),
    .crd4_take        (crd_take[4]),
    .data4_valid      (data_valid[4]),
    .data4_tag        (data_tag[4]),
    .data4_line       (data_line[4]),
    .data4_ready      (data_ready[4]),
    .flit5_valid      (flit_valid[5]),
    .flit5_sof        (flit_sof[5]),
    .flit5_slot_kind  (flit_slot_kind[5]),
    .flit5_data       (flit_data[5]),
    .crd5_valid       (crd_valid[5]),
    .crd5_field       (crd_field[5]),
    .crd5_take        (crd_take[5]),
    .data5_valid      (data_valid[5]),
    .data5_tag        (data_tag[5]),
    .data5_line       (data_line[5]),
    .data5_ready      (data_ready[5]),
    .flit6_valid      (flit_valid[6]),
    .flit6_sof        (flit_sof[6]),
    .flit6_slot_kind  (flit_slot_kind[6]),
    .flit6_data       (flit_data[6]),
    .crd6_valid       (crd_valid[6]),
    .crd6_field       (crd_field[6]),
    .crd6_take        (crd_take[6]),
    .data6_valid      (data_valid[6]),
    .data6_tag        (data_tag[6]),
    .data6_line       (data_line[6]),
    .data6_ready      (data_ready[6]),
    .flit7_valid      (flit_valid[7]),
    .flit7_sof        (flit_sof[7]),
    .flit7_slot_kind  (flit_slot_kind[7]),
    .flit7_data       (flit_data[7]),
    .crd7_valid       (crd_valid[7]),
    .crd7_field       (crd_field[7]),
    .crd7_take        (crd_take[7]),
    .data7_valid      (data_valid[7]),
    .data7_tag        (data_tag[7]),
    .data7_line       (data_line[7]),
    .data7_ready      (data_ready[7]),
    .hdr0_valid       (hdr_valid[0]),
    .hdr0_msg         (hdr_msg[0]),
    .hdr0_ready       (hdr_ready[0]),
    .hdr1_valid       (hdr_valid[1]),
    .hdr1_msg         (hdr_msg[1]),
    .hdr1_ready       (hdr_ready[1]),
    .hdr2_valid       (hdr_valid[2]),
    .hdr2_msg         (hdr_msg[2]),
    .hdr2_ready       (hdr_ready[2]),
    .hdr3_valid       (hdr_valid[3]),
    .hdr3_msg         (hdr_msg[3]),
    .hdr3_ready       (hdr_ready[3]),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  rcm_top_model model;
  rcm_slice_monitor monitor [NUM_SLICES];
  rcm_link_partner link [NUM_PORTS];
  rcm_random random;

  longint cycle = 0;
  longint watchdog_cycles = 40000;

  // controls, written on the falling edge and applied on the rising edge
  bit core_reset_request = 1;
  longint beats_from = 0;
  bit traffic_on = 0;
  bit monitor_on = 0;
  int hdr_ready_percent [NUM_SLICES][2];
  bit hdr_hold [NUM_SLICES][2];
  int data_ready_percent = 100;
  longint crd_quiet_from [NUM_PORTS];

  // throughput streams
  localparam int STREAM_OFF = 0;
  localparam int STREAM_MIX = 1;
  localparam int STREAM_RESPONSE = 2;
  localparam int STREAM_REQUEST = 3;
  localparam int STREAM_ONE_SLICE = 4;
  // GOs for slices 0 to 3 in turn, and one snoop when asked for
  localparam int STREAM_GO_TURNS = 5;
  localparam int STREAM_OWED_LIMIT = 16;

  int stream_mode [NUM_PORTS];
  int stream_context [NUM_PORTS];
  int stream_slice [NUM_PORTS];
  int stream_beat_index [NUM_PORTS];
  int stream_flit_headers [NUM_PORTS];
  int stream_owed [NUM_PORTS];
  bit stream_stopping [NUM_PORTS];
  longint stream_base [NUM_PORTS];
  longint stream_flits [NUM_PORTS];
  bit stream_snoop_wanted [NUM_PORTS];
  int stream_snoop_id [NUM_PORTS];
  int warmup_cycles = 2000;
  int workload_window = 12000;
  int random_window = 6000;

  // The slice follows from the random address or, for H2D Rsp and H2D Data,
  // from the random CQID[11:10]. Only the one-slice stream and the GOs of the
  // GO stream set CQID[11:10].
  function automatic logic [SLOT_W-1:0] stream_header(int p, int channel, int source);
    logic [SLOT_W-1:0] slot = link[p].random.slot_bits();
    int id = link[p].next_id();
    slot[2:0] = 3'(channel);
    slot[6:3] = 4'(source);
    if (stream_mode[p] == STREAM_ONE_SLICE)
      slot[19:18] = 2'(stream_slice[p]);
    if (stream_mode[p] == STREAM_GO_TURNS && channel == CH_H2D_RSP) begin
      slot[19:18] = 2'(stream_slice[p]);
      stream_slice[p] = (stream_slice[p] + 1) % NUM_SLICES;
    end
    if (stream_mode[p] == STREAM_GO_TURNS && channel == CH_H2D_REQ)
      stream_snoop_id[p] = id;
    slot[ID_LSB +: ID_W] = ID_W'(id) ^ {ID_W{slot[7]}};
    link[p].credits[channel][source]--;
    return slot;
  endfunction

  function automatic bit stream_pick(int p, output int channel, output int source);
    int sources[$];
    if (stream_mode[p] == STREAM_MIX)
      return link[p].pick_queue(stream_owed[p] + 4 <= STREAM_OWED_LIMIT, channel, source);
    if (stream_mode[p] == STREAM_REQUEST) begin
      channel = CH_M2S_REQ;
      source = stream_context[p];
      return link[p].credits[channel][source] > 0;
    end
    if (stream_mode[p] == STREAM_GO_TURNS && stream_snoop_wanted[p]) begin
      for (int ctx = 0; ctx < SRC_CTX; ctx++)
        if (link[p].credits[CH_H2D_REQ][ctx] > 0)
          sources.push_back(ctx);
      if (sources.size() > 0) begin
        channel = CH_H2D_REQ;
        source = sources[link[p].random.below(sources.size())];
        stream_snoop_wanted[p] = 0;
        return 1;
      end
    end
    channel = CH_H2D_RSP;
    for (int ctx = 0; ctx < SRC_CTX; ctx++)
      if (link[p].credits[channel][ctx] > 0)
        sources.push_back(ctx);
    if (sources.size() == 0)
      return 0;
    source = sources[link[p].random.below(sources.size())];
    return 1;
  endfunction

  // One beat in every cycle. A header goes into the first slot after its
  // credit is taken, up to four in a flit, and chunks fill the other slots.
  function automatic void stream_beat(int p);
    logic [7:0] kind = '0;
    logic [BEAT_W-1:0] data = '0;
    for (int k = 0; k < 4; k++) begin
      int channel;
      int source;
      if (!stream_stopping[p] && stream_flit_headers[p] < 4 && stream_pick(p, channel, source)) begin
        kind[2*k +: 2] = SLOT_HEADER;
        data[SLOT_W*k +: SLOT_W] = stream_header(p, channel, source);
        stream_flit_headers[p]++;
        if (has_line(channel))
          stream_owed[p] += 4;
      end else if (stream_owed[p] > 0) begin
        kind[2*k +: 2] = SLOT_CHUNK;
        data[SLOT_W*k +: SLOT_W] = link[p].chunk_slot();
        stream_owed[p]--;
      end
    end
    link[p].push_beat(stream_beat_index[p] == 0, kind, data);
    if (stream_beat_index[p] == 0)
      stream_flits[p]++;
    stream_beat_index[p] = (stream_beat_index[p] + 1) % 4;
    if (stream_beat_index[p] == 0)
      stream_flit_headers[p] = 0;
  endfunction

  // A stopping stream ends its flit and sends the chunks it owes. A flit
  // starts no earlier than the partner's flit period allows, which a period
  // of four cycles never delays.
  function automatic void stream_next(int p);
    longint due;
    if (stream_mode[p] == STREAM_OFF || link[p].beats.size() != 0)
      return;
    due = stream_base[p] + (stream_flits[p] * link[p].flit_period_cycles + link[p].flit_period_flits - 1)
          / link[p].flit_period_flits;
    if (stream_stopping[p] && stream_beat_index[p] == 0 && stream_owed[p] == 0)
      stream_mode[p] = STREAM_OFF;
    else if (stream_beat_index[p] != 0 || cycle >= due)
      stream_beat(p);
  endfunction

  // ready bits driven k + 1 rising edges ago
  logic [1:0] ready_driven [NUM_SLICES][4];

  // core reset input sampled k edges ago
  bit core_low [8];
  bit reset_cleared = 0;
  bit data_held [NUM_PORTS];
  logic [BEAT_W-1:0] data_line_before [NUM_PORTS];
  logic [DATA_TAG_W-1:0] data_tag_before [NUM_PORTS];

  function automatic bit core_quiet();
    return core_low[4] && core_low[5];
  endfunction

  function automatic void clear_after_reset();
    for (int p = 0; p < NUM_PORTS; p++) begin
      model.ports[p].core_reset();
      data_held[p] = 0;
    end
  endfunction

  always @(posedge clk) begin
    beat_t b;

    cycle++;
    for (int k = 7; k > 0; k--)
      core_low[k] = core_low[k-1];
    core_low[0] = !rst_n;

    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: run %s passed %0d cycles", test, watchdog_cycles));
      finish_run();
    end

    if (monitor_on) begin
      if (core_quiet()) begin
        if (!reset_cleared) begin
          clear_after_reset();
          reset_cleared = 1;
        end
        for (int p = 0; p < NUM_PORTS; p++)
          if (crd_valid[p] || data_valid[p])
            report($sformatf("port %0d: valid during core reset, crd %0b data %0b", p, crd_valid[p], data_valid[p]));
        for (int s = 0; s < NUM_SLICES; s++)
          if (hdr_valid[s] != 0)
            report($sformatf("slice %0d: lane valid during core reset", s));
      end else begin
        reset_cleared = 0;

        for (int s = 0; s < NUM_SLICES; s++)
          monitor[s].sample(hdr_valid[s], hdr_msg[s], ready_driven[s][2], cycle - 1);

        for (int p = 0; p < NUM_PORTS; p++) begin
          // a reset that is reaching the outputs may drop the line they hold
          if (data_held[p] && !core_low[3] && !core_low[4] && !(data_valid[p] && data_line[p] === data_line_before[p] && data_tag[p] === data_tag_before[p]))
            report($sformatf("port %0d: data_* changed or dropped before it transferred", p));
          if (data_valid[p] && data_ready[p])
            model.ports[p].line_in(data_tag[p], data_line[p]);
          data_held[p] = data_valid[p] && !data_ready[p];
          data_line_before[p] = data_line[p];
          data_tag_before[p] = data_tag[p];

          if (crd_valid[p] && !model.ports[p].enabled && cycle >= crd_quiet_from[p])
            report($sformatf("port %0d: crd_valid while the port is disabled", p));
          if (crd_valid[p] && crd_take[p]) begin
            link[p].take(crd_field[p]);
            model.ports[p].take(crd_field[p]);
          end
        end
      end
    end

    // inputs for the next edge
    rst_n <= core_reset_request;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!core_reset_request)
        link[p].restart();
      if (traffic_on && core_reset_request && cycle >= beats_from)
        stream_next(p);
      if (traffic_on && core_reset_request && cycle >= beats_from && link[p].next_beat(cycle, b)) begin
        flit_valid[p] <= 1;
        flit_sof[p] <= b.sof;
        flit_slot_kind[p] <= b.kind;
        flit_data[p] <= b.data;
        model.ports[p].beat(b.kind, b.data, cycle + 1);
      end else begin
        flit_valid[p] <= 0;
        flit_sof[p] <= random.below(2);
        flit_slot_kind[p] <= 8'(random.below(256));
        flit_data[p] <= {8{random.next()}};
      end
      crd_take[p] <= link[p].take_period <= 1 || ((cycle + p) % link[p].take_period) == 0;
      data_ready[p] <= data_ready_percent >= 100 || random.percent(data_ready_percent);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [1:0] ready;
      for (int c = 0; c < 2; c++)
        ready[c] = !hdr_hold[s][c] && (hdr_ready_percent[s][c] >= 100 || random.percent(hdr_ready_percent[s][c]));
      for (int k = 3; k > 0; k--)
        ready_driven[s][k] = ready_driven[s][k-1];
      ready_driven[s][0] = ready;
      hdr_ready[s] <= ready;
    end
  end

  // the func mode false paths to the scan inputs hold only while scan_en stays 0
  always @(posedge clk) begin : scan_en_held_off
    if (scan_en !== 1'b0)
      report($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // ring checker
  bit ring_traffic = 0;
  int ring_valid_percent = 60;
  bit ring_reset_request = 1;
  longint ring_cycle = 0;
  bit ring_low [8];
  bit ring_sent_valid [4];
  logic [BEAT_W-1:0] ring_sent_data [4];
  logic [BEAT_W-1:0] ring_data_before = '0;
  bit ring_checked = 0;
  longint ring_words = 0;
  rcm_random ring_random;

  always @(posedge ring_clk) begin
    bit early_valid;
    bit late_valid;
    bit reset_near;
    ring_cycle++;
    for (int k = 7; k > 0; k--)
      ring_low[k] = ring_low[k-1];
    ring_low[0] = !ring_rst_n;

    // The valid seen now entered at edge n - 2. A reset pipeline one cycle longer is also accepted.
    early_valid = ring_sent_valid[2] && !ring_low[4] && !ring_low[5];
    late_valid = early_valid && !ring_low[6];
    reset_near = 0;
    for (int k = 3; k < 8; k++)
      reset_near |= ring_low[k];
    if (monitor_on && ring_checked) begin
      if (ring_low[4] && ring_low[5] && ring_out_valid)
        report("ring_out_valid during ring reset");
      else if (early_valid == late_valid && ring_out_valid !== early_valid)
        report($sformatf("ring_out_valid %0b, expected %0b", ring_out_valid, early_valid));
      else if (ring_out_valid && ring_out_data !== ring_sent_data[2])
        report($sformatf("ring_out_data %h..., expected %h...", ring_out_data[63:0], ring_sent_data[2][63:0]));
      else if (!reset_near && !ring_out_valid && ring_out_data !== ring_data_before)
        report("ring_out_data changed while ring_out_valid is 0");
      if (ring_out_valid)
        ring_words++;
    end
    ring_data_before = ring_out_data;
    ring_checked = !ring_low[0] && !ring_low[1] && !ring_low[2] && !ring_low[3];

    for (int k = 3; k > 0; k--) begin
      ring_sent_valid[k] = ring_sent_valid[k-1];
      ring_sent_data[k] = ring_sent_data[k-1];
    end
    ring_sent_valid[0] = ring_traffic && ring_random.percent(ring_valid_percent);
    ring_sent_data[0] = {8{ring_random.next()}};
    ring_rst_n <= ring_reset_request;
    ring_in_valid <= ring_sent_valid[0];
    ring_in_data <= ring_sent_data[0];
  end

  // register port, four-phase in reg_clk
  int reg_longest = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [31:0] expected);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1;
    expected = model.access(write, address, wdata, !core_reset_request);
    @(posedge reg_clk);
    while (!reg_ack) begin
      @(posedge reg_clk);
      if (++waited > 64) begin
        report($sformatf("no reg_ack for address %04h", address));
        break;
      end
    end
    if (waited > reg_longest)
      reg_longest = waited;
    if (address[15:12] < NUM_PORTS && waited > 16)
      report($sformatf("access to %04h took %0d reg_clk cycles", address, waited));
    rdata = reg_rdata;
    reg_req <= 0;
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack) begin
      if (reg_rdata !== rdata)
        report($sformatf("reg_rdata changed while reg_ack was high after %04h", address));
      @(posedge reg_clk);
      if (++waited > 64) begin
        report($sformatf("reg_ack stuck high after %04h", address));
        break;
      end
    end
  endtask

  task automatic reg_check(input bit write, input logic [15:0] address, input logic [31:0] wdata = 0);
    logic [31:0] rdata;
    logic [31:0] expected;
    reg_access(write, address, wdata, rdata, expected);
    if (rdata !== expected)
      report($sformatf("%s %04h: expected %08h, seen %08h", write ? "write" : "read", address, expected, rdata));
  endtask

  function automatic logic [15:0] port_reg(int p, int offset);
    return 16'((p << 12) | offset);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    core_reset_request = 0;
    wait_cycles(length);
    core_reset_request = 1;
    beats_from = cycle + 5;
  endtask

  function automatic int credits_missing();
    int missing = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.ports[p].enabled)
        missing += model.ports[p].credit_sum(0) - link[p].credit_total();
    return missing;
  endfunction

  task automatic enable_ports(input int first = 0, input int last = NUM_PORTS - 1);
    int waited = 0;
    for (int p = first; p <= last; p++)
      reg_check(1, port_reg(p, REG_CTRL), 1);
    while (credits_missing() != 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 400)
      report($sformatf("first grant incomplete, %0d credits missing", credits_missing()));
  endtask

  task automatic disable_ports(input int first = 0, input int last = NUM_PORTS - 1);
    for (int p = first; p <= last; p++) begin
      crd_quiet_from[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      reg_check(1, port_reg(p, REG_CTRL), 0);
    end
    for (int p = first; p <= last; p++)
      crd_quiet_from[p] = cycle + 2;
  endtask

  function automatic bit busy();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!link[p].idle() || model.ports[p].held != 0)
        return 1;
    return credits_missing() != 0;
  endfunction

  task automatic wait_quiet(input int limit = 3000);
    int waited = 0;
    while (busy() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(12);
    if (waited >= limit)
      for (int p = 0; p < NUM_PORTS; p++)
        if (model.ports[p].held != 0 || !link[p].idle())
          report($sformatf("port %0d: no quiescence after %0d cycles, %0d messages held", p, limit, model.ports[p].held));
  endtask

  task automatic send_beats();
    traffic_on = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      while (!link[p].idle())
        wait_cycles(1);
    wait_cycles(4);
  endtask

  task automatic check_counters(input int p);
    for (int offset = REG_CTRL; offset <= REG_BEAT_DROP; offset++)
      reg_check(0, port_reg(p, offset));
  endtask

  task automatic check_quiescent(string where);
    for (int p = 0; p < NUM_PORTS; p++)
      model.ports[p].check_quiescent(where);
  endtask

  task automatic set_ready(input int percent);
    foreach (hdr_ready_percent[s, c]) begin
      hdr_ready_percent[s][c] = percent;
      hdr_hold[s][c] = 0;
    end
  endtask

  task automatic traffic_profile(input int slice_mode, input int period_cycles, input int period_flits, input int gap);
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].channel_weight = '{2, 2, 2, 1, 2};
      link[p].slice_mode = slice_mode;
      link[p].flit_period_cycles = period_cycles;
      link[p].flit_period_flits = period_flits;
      link[p].gap_percent = gap;
    end
  endtask

  task automatic start_all(input longint warm = 0, input longint window = 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].start(cycle + 1);
      link[p].set_window(cycle + 1 + warm, cycle + 1 + warm + window);
    end
    traffic_on = 1;
  endtask

  task automatic stop_all();
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].stop();
    send_beats();
  endtask

  task automatic stream_start(input int p, input int mode, input int context_or_slice = 0);
    stream_mode[p] = mode;
    stream_context[p] = context_or_slice;
    stream_slice[p] = context_or_slice;
    stream_beat_index[p] = 0;
    stream_flit_headers[p] = 0;
    stream_owed[p] = 0;
    stream_stopping[p] = 0;
    stream_base[p] = cycle;
    stream_flits[p] = 0;
    stream_snoop_wanted[p] = 0;
    stream_snoop_id[p] = -1;
    link[p].take_period = 1;
    traffic_on = 1;
  endtask

  task automatic streams_stop();
    int waited = 0;
    bit running = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      stream_stopping[p] = 1;
    while (running && waited < 100) begin
      wait_cycles(1);
      waited++;
      running = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        running |= stream_mode[p] != STREAM_OFF;
    end
    send_beats();
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].take_period = 4;
  endtask

  function automatic longint slice_headers(int p);
    longint total = 0;
    for (int s = 0; s < NUM_SLICES; s++)
      total += monitor[s].port_transfers[p];
    return total;
  endfunction

  // headers of each port that reached the slices in the window after the warm-up
  task automatic measure_window(input int warmup, input int window, output longint headers [NUM_PORTS]);
    longint at_start [NUM_PORTS];
    wait_cycles(warmup);
    for (int p = 0; p < NUM_PORTS; p++)
      at_start[p] = slice_headers(p);
    wait_cycles(window);
    for (int p = 0; p < NUM_PORTS; p++)
      headers[p] = slice_headers(p) - at_start[p];
  endtask

  // One class of a slice must keep moving while the other is held. A wait is
  // counted from the start of the hold, since before it the head may rightly
  // have waited behind an earlier message of its partition queue.
  function automatic void check_class_moves(int slice, int traffic_class, int age, longint held_from);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        // an H2D Req may rightly wait for an earlier GO that is held
        if (class_of(ch) == traffic_class && ch != CH_H2D_REQ)
          for (int ctx = 0; ctx < SRC_CTX; ctx++)
            if (model.ports[p].slice_queue[ch][ctx][slice].size() > 0) begin
              rcm_message head = model.ports[p].slice_queue[ch][ctx][slice].head();
              longint since = head.complete_edge > held_from ? head.complete_edge : held_from;
              if (head.complete_edge >= 0 && since < cycle - age)
                report($sformatf("slice %0d: port %0d class %0d id %0h waits %0d cycles while the other class is held",
                                 slice, p, traffic_class, head.id, cycle - since));
            end
  endfunction

  // runs

  // A window of 12,000 cycles ends with a few headers still in the crossbar,
  // so the limit leaves six headers of the window short.
  localparam int MIX_PORTS [2] = '{4, 5};
  localparam real MIX_RATE_LIMIT = 0.9995;

  task automatic run_workload();
    real worst = 0.0;
    longint headers [NUM_PORTS];
    int measured [5] = '{0, 7, 2, 5, 4};
    string stream_name [5] = '{"M2S Req of context 0", "H2D Rsp", "uniform mix", "H2D Req, H2D Rsp and M2S Req",
                               "H2D Req and H2D Rsp"};

    // The single M2S Req queue gets the eight spare header entries, because
    // ten credits do not cover the link credit loop at a header a cycle.
    reg_check(1, port_reg(0, REG_CREDIT + 16 * CH_M2S_REQ + 0), header_credit_reset() + 8);
    enable_ports();
    set_ready(100);

    // one port at a time, every header within the crossbar's latency
    for (int s = 0; s < NUM_SLICES; s++)
      monitor[s].drain_bound = DRAIN_LATENCY;
    traffic_on = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].put_header(CH_H2D_REQ, p % SRC_CTX, 0);
      link[p].put_header(CH_H2D_RSP, p % SRC_CTX, 1);
      link[p].put_header(CH_M2S_REQ, p % SRC_CTX, 2);
      link[p].put_header(CH_M2S_RWD, p % SRC_CTX, 3);
      link[p].put_chunks(4);
      link[p].end_flit();
      link[p].put_header(CH_H2D_DATA, p % SRC_CTX, p % 4);
      link[p].put_chunks(4);
      link[p].end_flit();
      send_beats();
      wait_cycles(14);
    end
    wait_quiet();

    // A GO and its snoop for one slice as the last two headers of a full
    // beat, after two snoops for other slices. The GO drains at edge 7 and
    // the snoop at edge 8, and the snoop enters its crossbar queue in the
    // cycle in which the GO leaves its own, so it reaches the slice at
    // exactly 9 cycles plus the crossbar latency of its pair. Every fourth
    // round leaves a (port, slice) request queue unwritten, so the snoops of
    // XBAR_REQ_DEPTH rounds for each (port, slice) land in every entry while
    // the depth is not a multiple of three. Four ports run at a time, each on
    // its own slice.
    for (int group = 0; group < NUM_PORTS / NUM_SLICES; group++)
      for (int round = 0; round < NUM_SLICES * XBAR_REQ_DEPTH; round++) begin
        int first [NUM_PORTS];
        for (int p = NUM_SLICES * group; p < NUM_SLICES * (group + 1); p++) begin
          int slice = (p + round) % NUM_SLICES;
          link[p].put_header(CH_H2D_REQ, 1, (slice + 1) % NUM_SLICES);
          link[p].put_header(CH_H2D_REQ, 2, (slice + 2) % NUM_SLICES);
          link[p].put_header(CH_H2D_RSP, 3, slice);
          first[p] = link[p].next_sequence;
          link[p].put_header(CH_H2D_REQ, 0, slice);
          link[p].end_flit();
        end
        send_beats();
        wait_cycles(16);
        for (int p = NUM_SLICES * group; p < NUM_SLICES * (group + 1); p++) begin
          int id = (p << 24) | (first[p] & 24'hFF_FFFF);
          int needed = DRAIN_LATENCY + XBAR_LATENCY[p][(p + round) % NUM_SLICES];
          if (!message_by_id.exists(id) || message_by_id[id].drain_edge < 0)
            report($sformatf("workload: snoop of port %0d round %0d never reached its slice", p, round));
          else if (message_by_id[id].drain_edge - message_by_id[id].complete_edge != needed)
            report($sformatf("workload: snoop of port %0d round %0d reached its slice after %0d cycles, the case needs exactly %0d",
                             p, round, message_by_id[id].drain_edge - message_by_id[id].complete_edge, needed));
        end
      end
    for (int s = 0; s < NUM_SLICES; s++)
      monitor[s].drain_bound = 0;

    // Sustained streams of a four-header flit every four cycles. Port 0 has
    // the most relay stages and sends one M2S Req queue, port 7 sends the
    // H2D Rsp queue, port 2 the uniform mix, port 4 snoops and GOs in equal
    // parts, and port 5 H2D Req, H2D Rsp and M2S Req in equal parts.
    traffic_profile(SLICE_RANDOM, 4, 1, 0);
    link[4].channel_weight = '{1, 1, 0, 0, 0};
    link[5].channel_weight = '{1, 1, 0, 1, 0};
    stream_start(0, STREAM_REQUEST, 0);
    stream_start(7, STREAM_RESPONSE);
    stream_start(2, STREAM_MIX);
    stream_start(5, STREAM_MIX);
    stream_start(4, STREAM_MIX);
    measure_window(warmup_cycles, workload_window, headers);
    streams_stop();
    wait_quiet();
    // Every stream enters the figure, whose goal of 4 cycles a flit sign-off
    // judges. A stream below the link's flit every 4.24 cycles fails the run.
    foreach (measured[i]) begin
      int p = measured[i];
      real flit_cycles = headers[p] > 0 ? 4.0 * real'(workload_window) / real'(headers[p]) : 1.0e9;
      $display("workload: port %0d %s, %0d headers in %0d cycles, %0.4f a cycle, %0.3f cycles a flit",
               p, stream_name[i], headers[p], workload_window, real'(headers[p]) / real'(workload_window), flit_cycles);
      if (flit_cycles > worst)
        worst = flit_cycles;
      if (flit_cycles > 4.24)
        report($sformatf("workload: port %0d %s at %0.3f cycles a flit, below the link rate of a flit every 4.24 cycles",
                         p, stream_name[i], flit_cycles));
    end

    // the snoop mixes must be carried at one header a cycle
    foreach (MIX_PORTS[i]) begin
      real rate = real'(headers[MIX_PORTS[i]]) / real'(workload_window);
      $display("FIGURE mix_rate_port%0d %0.4f", MIX_PORTS[i], rate);
      if (rate < MIX_RATE_LIMIT)
        report($sformatf("workload: port %0d at %0.4f headers a cycle, below %0.4f", MIX_PORTS[i], rate, MIX_RATE_LIMIT));
    end

    // one queue for one slice over two relay stages, measured and not judged
    stream_start(0, STREAM_ONE_SLICE, NUM_SLICES - 1);
    measure_window(500, 1000, headers);
    streams_stop();
    wait_quiet();
    check_quiescent("after workload");
    check_counters(0);
    $display("workload: port 0 H2D Rsp for slice %0d, %0d headers in 1000 cycles", NUM_SLICES - 1, headers[0]);
    $display("FIGURE one_slice_header_rate %0.3f", real'(headers[0]) / 1000.0);

    $display("FIGURE flit_cycles %0.3f", worst);
  endtask

  task automatic run_random();
    real worst = 1.0e9;
    longint headers [NUM_PORTS];
    enable_ports();
    set_ready(100);
    traffic_profile(SLICE_RANDOM, 4, 1, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      stream_start(p, STREAM_MIX);
    measure_window(warmup_cycles, random_window, headers);
    streams_stop();
    wait_quiet();
    check_quiescent("after random");
    for (int p = 0; p < NUM_PORTS; p++) begin
      real gbps = real'(headers[p]) * 512.0 / (real'(random_window) * period_ns);
      $display("random: port %0d, %0d headers in %0d cycles, %0.1f Gb/s", p, headers[p], random_window, gbps);
      if (gbps < worst)
        worst = gbps;
    end
    $display("FIGURE random_gbps %0.1f", worst);
    if (worst < 512.0)
      report($sformatf("random: %0.1f Gb/s on the worst port, goal 512", worst));
  endtask

  task automatic run_stalls();
    enable_ports();
    traffic_profile(SLICE_RANDOM, 106, 25, 10);
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].channel_weight = '{3, 3, 2, 1, 2};
    start_all();
    for (int phase = 0; phase < 12; phase++) begin
      foreach (hdr_ready_percent[s, c])
        hdr_ready_percent[s][c] = 20 + random.below(81);
      data_ready_percent = 30 + random.below(71);
      wait_cycles(180);
    end
    stop_all();

    set_ready(100);
    data_ready_percent = 100;
    wait_quiet();

    // An M2S Req queue holds the table read while slice 1 is held. An H2D
    // Req queue for slice 0 that has just taken three headers drains its
    // head with the last request credit of slice 0, so it restarts. For one
    // of the five offsets its fourth header joins it in its head_wait cycle.
    // Slice 0 is then let go alone, so that its next drain takes its third
    // entry from the read. The extra headers for slice 2 vary the entries.
    // The M2S Req queue of context ctx keeps four headers in the partition
    // at any crossbar depth, because another context fills the rest of the
    // slice 1 queue ahead of it.
    for (int round = 0; round < 5 * SRC_CTX; round++) begin
      int ctx = round / 5;
      int extra;
      hdr_hold[0][0] = 1;
      hdr_hold[1][0] = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < XBAR_REQ_DEPTH - 4; n++)
          link[p].put_header(CH_M2S_REQ, (ctx + 3) % SRC_CTX, 1);
        link[p].end_flit();
        for (int n = 0; n < 8; n++)
          link[p].put_header(CH_M2S_REQ, ctx, 1);
        link[p].end_flit();
      end
      send_beats();
      wait_cycles(20);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < XBAR_REQ_DEPTH - 1; n++)
          link[p].put_header(CH_M2S_REQ, (ctx + 2) % SRC_CTX, 0);
        link[p].end_flit();
        extra = 1 + random.below(6);
        for (int n = 0; n < extra; n++)
          link[p].put_header(CH_H2D_REQ, (ctx + 1) % SRC_CTX, 2);
        link[p].end_flit();
      end
      send_beats();
      wait_cycles(20);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < 3; n++)
          link[p].put_header(CH_H2D_REQ, ctx, 0);
        link[p].put_empty(4 + round % 5);
        for (int n = 0; n < 2; n++)
          link[p].put_header(CH_H2D_REQ, ctx, 0);
        link[p].end_flit();
      end
      send_beats();
      wait_cycles(20);
      hdr_hold[0][0] = 0;
      wait_cycles(20);
      hdr_hold[1][0] = 0;
      wait_quiet();
    end
    check_quiescent("after stalls");
    check_counters(3);
  endtask

  // burst phase: chunks owed by the data-carrying headers already placed
  int burst_owed [NUM_PORTS];

  function automatic int put_burst_headers(int p, int count);
    int placed = 0;
    int channel;
    int source;
    while (placed < count && link[p].pick_queue(burst_owed[p] + 4 <= 24, channel, source)) begin
      link[p].put_header(channel, source, link[p].pick_slice());
      if (has_line(channel))
        burst_owed[p] += 4;
      placed++;
    end
    return placed;
  endfunction

  function automatic void put_owed_chunks(int p, int slots);
    repeat (slots)
      if (burst_owed[p] > 0) begin
        link[p].put_chunks(1);
        burst_owed[p]--;
      end else begin
        link[p].put_empty(1);
      end
  endfunction

  // every credit of a port in pairs of full beats, the last beat of one flit
  // and the first of the next, so that eight headers arrive in two cycles
  function automatic void put_bursts(int p);
    int placed = 4;
    burst_owed[p] = 0;
    while (placed == 4 && link[p].credit_total() > 0) begin
      put_owed_chunks(p, 12);
      placed = put_burst_headers(p, 4);
      link[p].end_flit();
      if (placed == 4) begin
        placed = put_burst_headers(p, 4);
        put_owed_chunks(p, 12);
        link[p].end_flit();
      end
    end
    while (burst_owed[p] > 0) begin
      put_owed_chunks(p, 16);
      link[p].end_flit();
    end
  endfunction

  function automatic bit snoops_held();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++)
        if (model.ports[p].queue[CH_H2D_REQ][ctx].size() != 0)
          return 1;
    return 0;
  endfunction

  task automatic run_class_block();
    int ahead_peak = 0;

    // 256 header credits on every port, so that the banks can be filled
    for (int p = 0; p < NUM_PORTS; p++)
      reg_check(1, port_reg(p, REG_CREDIT + 16 * CH_M2S_REQ + p % SRC_CTX), header_credit_reset() + 8);
    enable_ports();
    set_ready(100);
    traffic_profile(SLICE_RANDOM, 8, 1, 0);

    // GOs outnumber the rest, so more than 256 pass a held snoop
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].channel_weight = '{1, 5, 1, 1, 1};
    start_all();
    wait_cycles(100);
    for (int round = 0; round < 2; round++) begin
      int slice = round ? 2 : 1;
      int held_class = round ? 1 : 0;
      int steps = round ? 6 : 11;
      int moved_before;
      longint held_from;

      // Requests that follow a snoop waiting for a held GO wait with it, so
      // every snoop has transferred before responses are held.
      if (held_class == 1) begin
        int waited = 0;
        for (int p = 0; p < NUM_PORTS; p++)
          link[p].channel_weight[CH_H2D_REQ] = 0;
        while (snoops_held() && waited < 2000) begin
          wait_cycles(1);
          waited++;
        end
        if (waited >= 2000)
          report("class_block: snoops still held after 2000 cycles");
      end

      hdr_hold[slice][held_class] = 1;
      held_from = cycle;
      wait_cycles(200);
      moved_before = monitor[slice].class_transfers[1 - held_class];
      for (int step = 0; step < steps; step++) begin
        wait_cycles(100);
        check_class_moves(slice, 1 - held_class, 300, held_from);
      end
      if (monitor[slice].class_transfers[1 - held_class] - moved_before < 100)
        report($sformatf("slice %0d: only %0d headers of class %0d in %0d cycles with class %0d held",
                         slice, monitor[slice].class_transfers[1 - held_class] - moved_before,
                         1 - held_class, 100 * steps, held_class));
      hdr_hold[slice][held_class] = 0;
      wait_cycles(200);
    end
    stop_all();
    wait_quiet();
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.ports[p].lines_ahead_peak > ahead_peak)
        ahead_peak = model.ports[p].lines_ahead_peak;
    if (ahead_peak < 4)
      report($sformatf("class_block: at most %0d lines ran ahead of their headers", ahead_peak));

    // four GOs of one context in the last beat of a flit on every port, then
    // the snoop for the fourth GO's slice and a request behind it, first with
    // that slice's responses held and then free
    for (int pass = 0; pass < 2; pass++) begin
      hdr_hold[2][1] = pass == 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        link[p].put_empty(12);
        for (int n = 0; n < 4; n++)
          link[p].put_header(CH_H2D_RSP, p % SRC_CTX, n == 3 ? 2 : (p + n) % 4);
        link[p].end_flit();
        link[p].put_header(CH_H2D_REQ, p % SRC_CTX, 2);
        link[p].put_header(CH_M2S_REQ, p % SRC_CTX, 2);
        link[p].end_flit();
      end
      send_beats();
      wait_cycles(40);
      if (pass == 0)
        for (int p = 0; p < NUM_PORTS; p++)
          if (model.ports[p].queue[CH_H2D_REQ][p % SRC_CTX].size() == 0)
            report($sformatf("class_block: port %0d snoop transferred while its GO was held", p));
      hdr_hold[2][1] = 0;
      wait_quiet();
    end
    // with both classes of every slice held, each port fills every response
    // queue with GOs and every request queue with snoops behind them, so a
    // snoop waits in each queue entry, then responses are released first
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++)
        for (int n = 0; n < XBAR_RSP_DEPTH; n++)
          link[p].put_header(CH_H2D_RSP, n % SRC_CTX, s);
      link[p].end_flit();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int n = 0; n < XBAR_REQ_DEPTH; n++)
          link[p].put_header(CH_H2D_REQ, (s + n) % SRC_CTX, s);
      link[p].end_flit();
    end
    send_beats();
    wait_cycles(60);
    for (int s = 0; s < NUM_SLICES; s++)
      hdr_hold[s][1] = 0;
    wait_cycles(40);

    // eight more GOs of each (port, slice) pass the held snoops, which turns a
    // 4-bit count difference back past them
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++)
        for (int n = 0; n < 8; n++)
          link[p].put_header(CH_H2D_RSP, n % SRC_CTX, s);
      link[p].end_flit();
    end
    send_beats();
    wait_cycles(60);
    for (int s = 0; s < NUM_SLICES; s++)
      hdr_hold[s][0] = 0;
    wait_quiet();
    check_quiescent("after class_block");

    // With every slice held, bursts fill the banks until beats no longer fit
    // in the first bank in order. Then one slice class at a time is released
    // for a few cycles and the freed credits are sent the same way, which
    // leaves a few free entries spread unevenly over the banks.
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].channel_weight = '{1, 1, 2, 2, 2};
    for (int round = 0; round < 32; round++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        put_bursts(p);
      send_beats();
      wait_cycles(24);
      if (round > 0) begin
        int slice = random.below(NUM_SLICES);
        int released_class = random.below(2);
        hdr_hold[slice][released_class] = 0;
        wait_cycles(1 + random.below(12));
        hdr_hold[slice][released_class] = 1;
        wait_cycles(24);
      end
    end

    // Then each flit carries one header while the slices take headers
    // slowly. The banks stay nearly full and none can take three headers,
    // which splits the ranks of every beat over the banks while each write
    // queue takes single headers in consecutive slots.
    set_ready(10);
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].headers_per_flit = 1;
      link[p].flit_period_cycles = 4;
    end
    start_all();
    wait_cycles(200);
    stop_all();
    set_ready(100);
    wait_quiet();
    check_quiescent("after bursts");
    $display("class_block: at most %0d lines ahead of their headers", ahead_peak);
  endtask

  task automatic run_overrun();
    enable_ports();
    set_ready(100);
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 1;

    // fill every (port, slice, class) path until nothing more can drain
    traffic_on = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < NUM_SLICES * (XBAR_REQ_DEPTH + 1); n++)
        link[p].put_header(CH_M2S_REQ, n % SRC_CTX, n % NUM_SLICES);
      for (int n = 0; n < NUM_SLICES * (XBAR_RSP_DEPTH + 1); n++)
        link[p].put_header(CH_H2D_RSP, n % SRC_CTX, n % NUM_SLICES);
      link[p].end_flit();
    end
    send_beats();
    wait_cycles(100);

    for (int p = 0; p < NUM_PORTS; p++) begin
      // credits and one more on two queues, starting in slot p % 4, an out-of-range context
      int count = link[p].credits[CH_M2S_REQ][SRC_CTX - 1] + 1;
      link[p].put_empty(p % 4);
      for (int n = 0; n < count; n++)
        link[p].put_header(CH_M2S_REQ, SRC_CTX - 1, n % 4, n < count - 1);
      count = link[p].credits[CH_M2S_RWD][SRC_CTX - 2] + 1;
      for (int n = 0; n < count; n++) begin
        link[p].put_header(CH_M2S_RWD, SRC_CTX - 2, (n + p) % 4, n < count - 1);
        link[p].put_chunks(4);
      end
      link[p].put_header(CH_H2D_REQ, SRC_CTX + p, 1, 0);

      // malformed slots and a stray chunk
      link[p].put(SLOT_RESERVED, link[p].chunk_slot());
      link[p].put_header(6, 0, 0, 0);
      link[p].put_chunks(1);
      link[p].end_flit();

      // sixteen data headers owe chunks, the seventeenth is malformed
      for (int n = 0; n < 16; n++)
        link[p].put_header(CH_H2D_DATA, n / 8, (n + p) % 4);
      link[p].put_header(CH_M2S_RWD, SRC_CTX - 1, 0, 0);
      link[p].put_chunks(16 * 4 + 2);
      link[p].end_flit();
    end
    send_beats();
    wait_cycles(20);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(0, port_reg(p, REG_OVERRUN));
      if (p % 3 == 0) begin
        reg_check(0, port_reg(p, REG_DISCARD));
        reg_check(0, port_reg(p, REG_MALFORMED));
      end
    end
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 0;
    wait_quiet();
    check_quiescent("after overrun");
    check_counters(7);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic [31:0] expected;
    enable_ports();
    set_ready(90);
    traffic_profile(SLICE_RANDOM, 106, 25, 5);
    ring_traffic = 1;
    start_all();
    wait_cycles(300);

    // core reset alone, in mid-traffic
    core_reset(20);
    traffic_on = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].stop();
    wait_cycles(3);
    for (int p = 0; p < NUM_PORTS; p += 7) begin
      link[p].restart();
      link[p].push_beat(1, 8'b01, {4{link[p].header_slot(CH_H2D_REQ, 0, 0, 0)}});
    end
    traffic_on = 1;
    reg_check(0, port_reg(7, REG_CTRL));
    check_counters(0);
    check_counters(7);
    enable_ports();
    start_all();
    wait_cycles(300);

    // ring reset alone
    @(posedge ring_clk);
    ring_reset_request = 0;
    repeat (6) @(posedge ring_clk);
    ring_reset_request = 1;
    wait_cycles(200);

    // register reset alone, during an access, then an access in its first cycle
    reg_check(1, 16'h8001, 32'hA5C3_0F96);
    fork
      begin
        @(posedge reg_clk);
        reg_write <= 0;
        reg_addr <= port_reg(4, REG_STATUS);
        reg_req <= 1;
      end
    join
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 0;
    reg_req <= 0;
    repeat (5) @(posedge reg_clk);
    reg_rst_n <= 1;
    model.scratch = 0;
    repeat (3) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      report("reg_ack high after a register reset ended an access");
    reg_check(0, 16'h8001);
    reg_check(0, port_reg(2, REG_CTRL));
    wait_cycles(200);

    stop_all();
    ring_traffic = 0;
    set_ready(100);
    wait_quiet();
    check_quiescent("after resets");
    check_counters(3);
  endtask

  task automatic run_reset_min();
    logic [31:0] rdata;
    logic [31:0] expected;
    int read_cycles;
    longint start;

    // random start state
    for (int n = 0; n < 6; n++) begin
      int p = random.below(NUM_PORTS);
      int ch = random.below(NUM_CHANNELS);
      reg_check(1, port_reg(p, REG_CREDIT + 16 * ch + random.below(SRC_CTX)), 1 + random.below(7));
    end
    reg_check(1, 16'h8001, 32'(random.next()));
    enable_ports();
    ring_traffic = 1;
    traffic_profile(SLICE_RANDOM, 106, 25, 10);
    set_ready(70);
    start_all();
    wait_cycles(200 + random.below(100));

    // each reset alone at its minimum length, then all three together
    for (int round = 0; round < 4; round++) begin
      if (round == 0 || round == 3) begin
        fork
          core_reset(16);
        join_none
      end
      if (round == 1 || round == 3) begin
        fork
          begin
            @(posedge ring_clk);
            ring_reset_request = 0;
            repeat (4) @(posedge ring_clk);
            ring_reset_request = 1;
          end
        join_none
      end
      if (round == 2 || round == 3) begin
        fork
          begin
            @(posedge reg_clk);
            reg_rst_n <= 0;
            repeat (4) @(posedge reg_clk);
            reg_rst_n <= 1;
            model.scratch = 0;
          end
        join_none
      end
      wait_cycles(60);
      if (round == 0 || round == 3) begin
        for (int p = 0; p < NUM_PORTS; p++)
          link[p].stop();
        for (int p = 0; p < NUM_PORTS; p++)
          for (int ch = 0; ch < NUM_CHANNELS; ch++)
            for (int ctx = 0; ctx < SRC_CTX; ctx++)
              if (model.ports[p].credit_before_reset[ch][ctx] != model.ports[p].reset_credit(ch) && !model.ports[p].credit_known) begin
                reg_access(0, port_reg(p, REG_CREDIT + 16 * ch + ctx), 0, rdata, expected);
                model.ports[p].learn_credit(ch, ctx, rdata);
              end
        for (int p = 0; p < NUM_PORTS; p++)
          model.ports[p].credit_known = 1;
        check_counters(random.below(NUM_PORTS));
        enable_ports();
        start_all();
      end
      reg_check(0, 16'h8001);
      wait_cycles(150);
    end
    stop_all();
    ring_traffic = 0;
    set_ready(100);
    wait_quiet();
    check_quiescent("after minimum resets");

    // core reset in each clk cycle of a read that crosses into a partition
    start = cycle;
    reg_access(0, port_reg(5, REG_CREDIT + 16 * CH_H2D_REQ + 2), 0, rdata, expected);
    read_cycles = int'(cycle - start) + 4;
    for (int offset = 0; offset < read_cycles; offset++) begin
      fork
        reg_access(0, port_reg(5, REG_CREDIT + 16 * CH_H2D_REQ + 2), 0, rdata, expected);
        begin
          @(posedge reg_req);
          @(negedge clk);
          wait_cycles(offset);
          core_reset(16);
        end
      join
      if (rdata !== expected && rdata !== ERROR_VALUE)
        report($sformatf("read with core reset %0d cycles into it: seen %08h, expected %08h or %08h",
                         offset, rdata, expected, ERROR_VALUE));
      wait_cycles(8);
    end
    $display("reset_min: %0d read positions, longest access %0d reg_clk cycles", read_cycles, reg_longest);
  endtask

  task automatic run_registers();
    int unmapped[8] = '{'h006, 'h00F, 'h0FF, 'h150, 'h108, 'h1FF, 'h800, 'hFFF};

    // top registers and empty selects
    reg_check(0, 16'h8000);
    reg_check(1, 16'h8000, 32'h1234_5678);
    reg_check(0, 16'h8001);
    reg_check(1, 16'h8001, 32'hDEAD_BEEF);
    reg_check(0, 16'h8001);
    reg_check(0, 16'h8002);
    reg_check(1, 16'h8FFF, 32'h1);
    for (int select = 9; select < 16; select++)
      reg_check(select % 2, 16'((select << 12) | (select * 37)), 32'h5);

    // every register of one partition, CTRL and STATUS of all
    check_counters(6);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < CTX_SLOTS; ctx++)
        reg_check(0, port_reg(6, REG_CREDIT + 16 * ch + ctx));
    foreach (unmapped[i])
      reg_check(i % 2, port_reg(i, unmapped[i]), 32'h3);
    for (int offset = REG_STATUS; offset <= REG_BEAT_DROP; offset++)
      reg_check(1, port_reg(offset, offset), 32'h0);

    // every data bit of a CREDIT register on every port, then its reset value
    for (int p = 0; p < NUM_PORTS; p++) begin
      int offset = REG_CREDIT + 16 * (p % NUM_CHANNELS) + p % SRC_CTX;
      reg_check(1, port_reg(p, offset), 32'h0000_01FF);
      reg_check(0, port_reg(p, offset));
      reg_check(1, port_reg(p, offset), 32'hFFFF_FE00);
      reg_check(0, port_reg(p, offset));
      reg_check(1, port_reg(p, offset), model.ports[p].reset_credit(p % NUM_CHANNELS));
    end

    // credit writes while disabled, enable refused and accepted
    reg_check(1, port_reg(1, REG_CREDIT + 16 * CH_H2D_DATA + 3), 32'hFFFF_FE11);
    reg_check(0, port_reg(1, REG_CREDIT + 16 * CH_H2D_DATA + 3));
    reg_check(1, port_reg(1, REG_CTRL), 1);
    reg_check(0, port_reg(1, REG_CTRL));
    reg_check(1, port_reg(1, REG_CREDIT + 16 * CH_H2D_DATA + 3), 32'd7);
    reg_check(1, port_reg(2, REG_CREDIT + 16 * CH_H2D_RSP + 0), header_credit_reset() + 9);
    reg_check(1, port_reg(2, REG_CTRL), 1);
    reg_check(1, port_reg(2, REG_CREDIT + 16 * CH_H2D_RSP + 0), header_credit_reset() + 8);
    enable_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(0, port_reg(p, REG_CTRL));
      reg_check(0, port_reg(p, REG_STATUS));
    end

    // credit writes while enabled, and while disabled with messages held
    reg_check(1, port_reg(4, REG_CREDIT + 16 * CH_M2S_REQ + 1), 32'd2);
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 1;
    traffic_profile(SLICE_RANDOM, 4, 1, 0);
    start_all();
    wait_cycles(150);
    stop_all();
    wait_cycles(20);
    reg_check(0, port_reg(4, REG_STATUS));
    disable_ports(4, 4);
    reg_check(0, port_reg(4, REG_STATUS));
    reg_check(1, port_reg(4, REG_CREDIT + 16 * CH_M2S_REQ + 1), 32'd2);
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 0;
    wait_quiet();
    reg_check(0, port_reg(4, REG_STATUS));
    reg_check(1, port_reg(4, REG_CREDIT + 16 * CH_M2S_REQ + 1), 32'd2);
    reg_check(0, port_reg(4, REG_CREDIT + 16 * CH_M2S_REQ + 1));
    link[4].restart();

    // partitions in core reset, top registers still answer
    @(negedge clk);
    core_reset_request = 0;
    wait_cycles(8);
    reg_check(0, port_reg(0, REG_CTRL));
    reg_check(1, port_reg(3, REG_CREDIT), 32'd1);
    reg_check(0, 16'h8000);
    reg_check(1, 16'h8001, 32'h0BAD_F00D);
    reg_check(0, 16'h8001);
    core_reset_request = 1;
    beats_from = cycle + 5;
    wait_cycles(8);
    for (int p = 0; p < NUM_PORTS; p++)
      model.ports[p].credit_known = 1;
    reg_check(0, port_reg(0, REG_CTRL));
    check_counters(5);
    check_quiescent("after registers");
    $display("registers: longest access %0d reg_clk cycles", reg_longest);
  endtask

  task automatic run_reenable();
    enable_ports();
    set_ready(100);
    traffic_profile(SLICE_RANDOM, 106, 25, 0);
    start_all();
    wait_cycles(250);

    // stop at a flit boundary with messages held, leave four data headers owed
    // chunks on every port, disable, let them drain without returns
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 1;
    stop_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].put_header(CH_H2D_DATA, p % SRC_CTX, p % 4);
      link[p].put_chunks(4);
      link[p].put_header(CH_M2S_RWD, p % SRC_CTX, 0);
      link[p].put_header(CH_H2D_DATA, (p + 1) % SRC_CTX, 1);
      link[p].put_chunks(3);
      link[p].put_header(CH_M2S_RWD, (p + 2) % SRC_CTX, 2);
      link[p].put_header(CH_H2D_DATA, (p + 3) % SRC_CTX, 3);
      link[p].end_flit();
    end
    send_beats();
    disable_ports();
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.ports[p].abandoned == 0)
        report($sformatf("reenable: port %0d had no accepted data header owed chunks at the disable", p));
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 0;
    wait_cycles(40);

    // beats while disabled are dropped and counted
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p].restart();
      link[p].put_header(CH_H2D_REQ, 0, 0, 0);
      link[p].put_chunks(2);
      link[p].end_flit();
    end
    send_beats();
    wait_quiet();
    check_counters(1);

    // link re-initialization, credit change, enable
    for (int p = 0; p < NUM_PORTS; p++)
      link[p].restart();
    reg_check(1, port_reg(1, REG_CREDIT + 16 * CH_H2D_REQ + 1), 32'd9);
    reg_check(1, port_reg(6, REG_CREDIT + 16 * CH_M2S_RWD + (6 % SRC_CTX)), 32'd2);
    enable_ports();
    start_all();
    wait_cycles(250);
    stop_all();
    wait_quiet();
    check_quiescent("after re-enable");

    // the wrong sequence on port 3: two old credits kept across the enable
    disable_ports(3, 3);
    link[3].restart();
    enable_ports(3, 3);
    hdr_hold[2][0] = 1;
    for (int n = 0; n < 8; n++)
      link[3].put_header(CH_H2D_REQ, n % SRC_CTX, 2);
    link[3].end_flit();
    send_beats();
    wait_cycles(60);
    link[3].credits[CH_M2S_REQ][SRC_CTX - 1] += 2;
    while (link[3].credits[CH_M2S_REQ][SRC_CTX - 1] > 0)
      link[3].put_header(CH_M2S_REQ, SRC_CTX - 1, 2);
    link[3].end_flit();
    send_beats();
    hdr_hold[2][0] = 0;
    wait_quiet();
    reg_check(0, port_reg(3, REG_OVERRUN));
    if (model.ports[3].overrun_count != 2)
      report($sformatf("reenable: model counted %0d overruns on port 3, the sequence makes 2", model.ports[3].overrun_count));
    check_quiescent("after the wrong sequence");

    // one message on each queue in turn, its credit back with nothing else pending
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++) begin
        int waited = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          link[p].put_header(ch, ctx, (p + ctx) % NUM_SLICES);
          if (has_line(ch))
            link[p].put_chunks(4);
          link[p].end_flit();
        end
        send_beats();
        while (credits_missing() != 0 && waited < 60) begin
          wait_cycles(1);
          waited++;
        end
        if (waited >= 60)
          report($sformatf("reenable: credit of (%0d,%0d) not returned alone, %0d missing", ch, ctx, credits_missing()));
      end
    check_quiescent("after single returns");
  endtask

  task automatic run_ring();
    ring_traffic = 1;
    for (int round = 0; round < 6; round++) begin
      ring_valid_percent = 20 + random.below(81);
      repeat (100 + random.below(100)) @(posedge ring_clk);
      @(posedge ring_clk);
      ring_reset_request = 0;
      repeat (4 + round) @(posedge ring_clk);
      ring_reset_request = 1;
    end
    repeat (100) @(posedge ring_clk);
    ring_traffic = 0;
    repeat (10) @(posedge ring_clk);
    if (ring_words < 300)
      report($sformatf("ring: only %0d words passed", ring_words));
  endtask

  // A snoop that arrives behind a backlog of GOs may leave only after the GOs
  // that arrived before it, and then within a turn of the round robin. The
  // gap is counted at the slices, from the last earlier GO of port 0 to reach
  // its slice to the snoop reaching its own. A snoop still held 4,000 cycles
  // after its beat counts with its gap at that cycle.
  localparam int SNOOP_GAP_LIMIT = 16;
  localparam int SNOOP_WAIT_LIMIT = 4000;

  task automatic snoop_trial(input string rate, input int trial, output int gap, output bit held);
    int first_sequence;
    int snoop_id;
    int snoop_sequence;
    int next_go;
    int go_count;
    longint arrival;
    longint last_go_edge = -1;
    longint held_from;
    rcm_message snoop;

    first_sequence = link[0].next_sequence;
    stream_start(0, STREAM_GO_TURNS, 0);
    wait_cycles(300);

    // response class held at every slice
    for (int s = 0; s < NUM_SLICES; s++)
      hdr_hold[s][1] = 1;
    wait_cycles(30 + random.below(31));
    for (int s = 0; s < NUM_SLICES; s++)
      hdr_hold[s][1] = 0;
    held_from = cycle;
    go_count = model.ports[0].held;
    wait_cycles(20 + random.below(181));

    stream_snoop_wanted[0] = 1;
    while (stream_snoop_id[0] < 0)
      wait_cycles(1);
    snoop_id = stream_snoop_id[0];
    wait_cycles(1);
    if (!message_by_id.exists(snoop_id)) begin
      report($sformatf("snoop_wait: %s trial %0d, snoop id %0h was not accepted", rate, trial, snoop_id));
      streams_stop();
      wait_quiet();
      gap = 0;
      held = 0;
      return;
    end
    snoop = message_by_id[snoop_id];
    snoop_sequence = snoop_id & 24'hFF_FFFF;
    arrival = snoop.arrival_edge;

    // every earlier GO at its slice, and the snoop at its own (on port 0 an
    // id is its sequence number)
    next_go = first_sequence;
    while (cycle - arrival < SNOOP_WAIT_LIMIT) begin
      while (next_go < snoop_sequence && message_by_id.exists(next_go) && message_by_id[next_go].drain_edge >= 0) begin
        if (message_by_id[next_go].drain_edge > last_go_edge)
          last_go_edge = message_by_id[next_go].drain_edge;
        next_go++;
      end
      if (next_go == snoop_sequence && snoop.drain_edge >= 0)
        break;
      wait_cycles(1);
    end
    held = snoop.drain_edge < 0;

    if (next_go != snoop_sequence) begin
      report($sformatf("snoop_wait: %s trial %0d, GO id %0h arrived before the snoop and is not at its slice %0d cycles after it",
                       rate, trial, next_go, SNOOP_WAIT_LIMIT));
      gap = 0;
    end else if (held) begin
      gap = int'(cycle - last_go_edge);
      report($sformatf("snoop_wait: %s trial %0d, snoop id %0h not at slice %0d %0d cycles after its beat at edge %0d, last earlier GO at its slice at edge %0d",
                       rate, trial, snoop_id, snoop.slice, SNOOP_WAIT_LIMIT, arrival, last_go_edge));
    end else begin
      gap = int'(snoop.drain_edge - last_go_edge);
      if (gap > SNOOP_GAP_LIMIT)
        report($sformatf("snoop_wait: %s trial %0d, snoop id %0h reached slice %0d %0d cycles after its last earlier GO, limit %0d",
                         rate, trial, snoop_id, snoop.slice, gap, SNOOP_GAP_LIMIT));
    end
    $display("snoop_wait: %s trial %0d, %0d messages of port 0 in the partition and crossbar at the release (edge %0d), snoop after %0d GOs at edge %0d for slice %0d, last earlier GO at edge %0d, snoop %s, gap %0d%s",
             rate, trial, go_count, held_from, snoop_sequence - first_sequence, arrival, snoop.slice, last_go_edge,
             held ? "held" : $sformatf("at edge %0d", snoop.drain_edge), gap, held ? " or more" : "");

    streams_stop();
    wait_quiet();
  endtask

  task automatic run_snoop_wait();
    string rate_name [2] = '{"flit_4", "link"};
    int period_cycles [2] = '{4, 106};
    int period_flits [2] = '{1, 25};

    enable_ports();
    set_ready(100);
    for (int rate = 0; rate < 2; rate++) begin
      int worst = 0;
      int held_count = 0;
      int trials = 0;
      traffic_profile(SLICE_RANDOM, period_cycles[rate], period_flits[rate], 0);

      // A held snoop takes the whole wait, so it ends the trials of its rate.
      while (trials < 3 && held_count == 0) begin
        int gap;
        bit held;
        snoop_trial(rate_name[rate], trials, gap, held);
        if (gap > worst)
          worst = gap;
        held_count += held;
        trials++;
      end
      $display("snoop_wait: %s, %0d trials, %0d snoops held", rate_name[rate], trials, held_count);
      $display("FIGURE snoop_gap_%s %0d", rate_name[rate], worst);
      $display("FIGURE snoop_held_%s %0d", rate_name[rate], held_count);
    end
    check_quiescent("after snoop_wait");
    check_counters(0);
  endtask

  // After a slice stop every queue of the port holds a backlog. A snoop whose
  // earlier GOs and whose predecessor in its own queue have reached their
  // slices must then wait only for its turn. The wait counts from the latest
  // of those edges, its own beat and the end of the last stop.
  localparam int SNOOP_TURN_PORT = 0;
  localparam int SNOOP_TURN_LIMIT = 64;
  localparam int SNOOP_TURN_STOPS = 4;

  longint slice_release_edges[$];

  function automatic longint last_release(longint edge_number);
    longint found = -1;
    foreach (slice_release_edges[i])
      if (slice_release_edges[i] <= edge_number && slice_release_edges[i] > found)
        found = slice_release_edges[i];
    return found;
  endfunction

  task automatic snoop_turn_phase(input string rate, input int period_cycles, input int period_flits, output int worst);
    int p = SNOOP_TURN_PORT;
    int first_sequence = link[p].next_sequence;
    longint go_edge = -1;
    longint ahead_edge = -1;
    int snoops = 0;
    int late = 0;
    int through_stop = 0;
    string worst_text = "none";

    // one header in eight a snoop, one in eight a GO, the rest M2S Req
    link[p].channel_weight = '{2, 2, 0, 3, 0};
    link[p].flit_period_cycles = period_cycles;
    link[p].flit_period_flits = period_flits;
    slice_release_edges.delete();
    stream_start(p, STREAM_MIX);

    for (int stop = 0; stop < SNOOP_TURN_STOPS; stop++) begin
      wait_cycles(1000 + random.below(2001));
      foreach (hdr_hold[s, c])
        hdr_hold[s][c] = 1;
      wait_cycles(40 + random.below(81));
      foreach (hdr_hold[s, c])
        hdr_hold[s][c] = 0;
      slice_release_edges.push_back(cycle);
    end
    wait_cycles(3000);
    streams_stop();
    wait_quiet(6000);

    // on this port an id is its sequence number, so ids run in arrival order
    worst = 0;
    for (int number = first_sequence; number < link[p].next_sequence; number++) begin
      int id = (p << 24) | (number & 24'hFF_FFFF);
      rcm_message m;
      longint from;
      longint release_edge;
      string cause;
      int waited;
      if (!message_by_id.exists(id))
        continue;
      m = message_by_id[id];
      if (m.channel == CH_H2D_RSP && m.drain_edge > go_edge)
        go_edge = m.drain_edge;
      if (m.channel != CH_H2D_REQ)
        continue;
      snoops++;
      if (m.drain_edge < 0) begin
        report($sformatf("snoop_turn: %s, snoop id %0h of edge %0d never reached slice %0d", rate, id, m.complete_edge, m.slice));
        continue;
      end

      from = m.complete_edge;
      cause = "its beat";
      if (go_edge > from) begin
        from = go_edge;
        cause = "its last earlier GO";
      end
      if (ahead_edge > from) begin
        from = ahead_edge;
        cause = "the snoop ahead of it";
      end
      release_edge = last_release(m.drain_edge);
      if (release_edge > from) begin
        from = release_edge;
        cause = "the end of a slice stop";
      end
      if (release_edge > m.complete_edge)
        through_stop++;
      ahead_edge = m.drain_edge;

      waited = int'(m.drain_edge - from);
      if (waited > SNOOP_TURN_LIMIT)
        late++;
      if (waited > worst) begin
        worst = waited;
        worst_text = $sformatf("id %0h of edge %0d for slice %0d, %0d cycles from %s at edge %0d to edge %0d",
                               id, m.complete_edge, m.slice, waited, cause, from, m.drain_edge);
      end
    end

    $display("snoop_turn: %s, %0d snoops, %0d held through a slice stop, %0d over %0d cycles, worst %s",
             rate, snoops, through_stop, late, SNOOP_TURN_LIMIT, worst_text);
    if (through_stop == 0)
      report($sformatf("snoop_turn: %s, no snoop was held through a slice stop", rate));
    if (late > 0)
      report($sformatf("snoop_turn: %s, %0d snoops waited more than %0d cycles for their turn, worst %s",
                       rate, late, SNOOP_TURN_LIMIT, worst_text));
  endtask

  // One M2S Req queue drains beside GOs held in the H2D Rsp queue, which it
  // can do at one header a cycle only while it keeps the table read.
  localparam int READ_KEEP_WINDOW = 2000;
  localparam real READ_KEEP_LIMIT = 0.8;

  task automatic read_keep(input int p);
    longint headers [NUM_PORTS];
    real rate;
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = c == 1;
    link[p].channel_weight = '{0, 1, 0, 0, 0};
    link[p].context_count = 1;
    link[p].flit_period_cycles = 4;
    link[p].flit_period_flits = 1;
    stream_start(p, STREAM_MIX);
    wait_cycles(200);

    link[p].channel_weight = '{0, 0, 0, 1, 0};
    measure_window(200, READ_KEEP_WINDOW, headers);
    streams_stop();
    foreach (hdr_hold[s, c])
      hdr_hold[s][c] = 0;
    wait_quiet(6000);
    link[p].context_count = SRC_CTX;

    rate = real'(headers[p]) / real'(READ_KEEP_WINDOW);
    $display("read_keep: port %0d, %0d M2S Req headers in %0d cycles beside held GOs", p, headers[p], READ_KEEP_WINDOW);
    $display("FIGURE read_keep_rate %0.3f", rate);
    if (rate < READ_KEEP_LIMIT)
      report($sformatf("read_keep: port %0d, one M2S Req queue at %0.3f headers a cycle beside held GOs, below %0.3f",
                       p, rate, READ_KEEP_LIMIT));
  endtask

  task automatic run_snoop_turn();
    int p = SNOOP_TURN_PORT;
    string rate = "flit_4";
    int worst;

    void'($value$plusargs("rate=%s", rate));
    watchdog_cycles = cycle + SNOOP_TURN_STOPS * 3120 + 12000;

    // 208 headers and 16 lines, on a snoop queue, a GO queue and four M2S Req queues
    reg_check(0, port_reg(p, REG_STATUS));
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int ctx = 0; ctx < SRC_CTX; ctx++) begin
        int credit = 0;
        if (ctx == 0 && (ch == CH_H2D_REQ || ch == CH_H2D_RSP))
          credit = 32;
        if (ctx < 4 && ch == CH_M2S_REQ)
          credit = 32;
        if (ctx == 0 && has_line(ch))
          credit = 8;
        reg_check(1, port_reg(p, REG_CREDIT + 16 * ch + ctx), credit);
      end
    enable_ports(p, p);
    set_ready(100);

    if (rate == "flit_4")
      snoop_turn_phase(rate, 4, 1, worst);
    else if (rate == "link")
      snoop_turn_phase(rate, 106, 25, worst);
    else
      report($sformatf("snoop_turn: unknown rate %s", rate));
    $display("FIGURE snoop_turn_%s %0d", rate, worst);
    check_quiescent("after snoop_turn");
    check_counters(p);

    read_keep(p);
    check_quiescent("after read_keep");
  endtask

  function automatic void finish_run();
    int messages = 0;
    int lines = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      messages += model.ports[p].messages_checked;
      lines += model.ports[p].lines_checked;
    end
    $display("run %s: %0d headers, %0d lines and %0d ring words checked, %0d cycles, %0d errors",
             test, messages, lines, ring_words, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup_cycles));
    if ($value$plusargs("window=%d", workload_window))
      random_window = workload_window;
    if (warmup_cycles + workload_window + 12000 > watchdog_cycles)
      watchdog_cycles = warmup_cycles + workload_window + 12000;
    model = new();
    random = new(seed + 17);
    ring_random = new(seed + 29);
    for (int p = 0; p < NUM_PORTS; p++) begin
      link[p] = new(p, seed);
      crd_quiet_from[p] = 0;
      data_held[p] = 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      monitor[s] = new(s, model);
      for (int k = 0; k < 4; k++)
        ready_driven[s][k] = 2'b11;
    end
    set_ready(100);
    foreach (core_low[k])
      core_low[k] = 1;
    foreach (ring_low[k])
      ring_low[k] = 1;

    // every reset from time zero
    core_reset_request = 0;
    ring_reset_request = 0;
    reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1;
    ring_reset_request = 1;
    wait_cycles(4);
    core_reset_request = 1;
    beats_from = cycle + 5;
    wait_cycles(8);
    monitor_on = 1;
    repeat (4) @(posedge reg_clk);

    case (test)
      "workload": run_workload();
      "random": run_random();
      "stalls": run_stalls();
      "class_block": run_class_block();
      "overrun": run_overrun();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "registers": run_registers();
      "reenable": run_reenable();
      "ring": run_ring();
      "snoop_wait": run_snoop_wait();
      "snoop_turn": run_snoop_turn();
      default: report($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
