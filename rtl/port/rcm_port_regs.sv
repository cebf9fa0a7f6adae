module rcm_port_regs
  import rcm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // no register holds more than CREDIT_W bits, so the upper write data bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        port_enabled,
  output logic        enable_load,
  output logic [NUM_CHANNELS-1:0][SRC_CTX-1:0][CREDIT_W-1:0] advertised,
  input  logic        drained,
  input  logic [2:0]  overrun_count_inc,
  input  logic [2:0]  discard_count_inc,
  input  logic [2:0]  malformed_count_inc,
  input  logic        beat_drop_inc
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h002;
  localparam logic [11:0] ADDR_CHUNK_DISCARD_COUNT = 12'h003;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h004;
  localparam logic [11:0] ADDR_BEAT_DROP_COUNT = 12'h005;
  localparam logic [3:0] CREDIT_PAGE = 4'h1;

  localparam int SUM_W = $clog2(NUM_QUEUES * (2 ** CREDIT_W));
  localparam int LINE_SUM_RESET = 2 * SRC_CTX * int'(LINE_CREDIT_RESET);
  localparam int TOTAL_SUM_RESET = LINE_SUM_RESET + (NUM_CHANNELS - 2) * SRC_CTX * int'(HDR_CREDIT_RESET);
  localparam logic [SUM_W-1:0] TOTAL_SUM_LIMIT = SUM_W'(HDR_ENTRIES);
  localparam logic [SUM_W-1:0] LINE_SUM_LIMIT = SUM_W'(LINE_ENTRIES);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // handshake side synchronizers
  logic reg_rst_n_sync;
  logic req_sync;

  rcm_sync u_reg_rst_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  rcm_sync u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  // access capture
  logic                access_start;
  logic                access_pending;
  logic                access_write;
  logic [11:0]         access_addr;
  logic [CREDIT_W-1:0] access_wdata;
  logic                access_decoded;
  logic                access_fetched;

  assign access_start = req_sync && !reg_ack && !access_pending && !access_decoded && !access_fetched;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[CREDIT_W-1:0];
    end
  end

  // register contents
  logic             ctrl_enable;
  logic [15:0]      overrun_count;
  logic [15:0]      chunk_discard_count;
  logic [15:0]      malformed_count;
  logic [15:0]      beat_drop_count;
  logic [SUM_W-1:0] total_sum;
  logic [SUM_W-1:0] line_sum;
  logic             sums_within_limits;

  // address decode
  logic [3:0] credit_channel;
  logic [3:0] credit_context;
  logic       credit_hit;
  logic       ctrl_hit;
  logic       status_hit;
  logic       counter_hit;
  logic       mapped;
  logic [NUM_QUEUES-1:0] credit_match;

  assign credit_channel = access_addr[7:4];
  assign credit_context = access_addr[3:0];
  assign credit_hit = access_addr[11:8] == CREDIT_PAGE && credit_channel < 4'(NUM_CHANNELS) && credit_context < 4'(SRC_CTX);
  assign ctrl_hit = access_addr == ADDR_CTRL;
  assign status_hit = access_addr == ADDR_STATUS;
  assign counter_hit = access_addr >= ADDR_OVERRUN_COUNT && access_addr <= ADDR_BEAT_DROP_COUNT;
  assign mapped = ctrl_hit || status_hit || counter_hit || credit_hit;

  // queue index is channel * SRC_CTX + context, the order of advertised
  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      credit_match[queue] = credit_channel == 4'(queue / SRC_CTX) && credit_context == 4'(queue % SRC_CTX);
    end
  end

  logic decoded_ctrl;
  logic decoded_credit;
  logic decoded_line_channel;
  logic decoded_refused;
  logic [NUM_QUEUES-1:0] decoded_match;

  always_ff @(posedge clk) begin
    if (access_pending) begin
      decoded_ctrl <= ctrl_hit;
      decoded_credit <= credit_hit;
      decoded_line_channel <= carries_line(credit_channel[2:0]);
      decoded_refused <= !mapped || (access_write && (status_hit || counter_hit));
      decoded_match <= credit_match;
    end
  end

  // register read
  logic [NUM_QUEUES*CREDIT_W-1:0] advertised_flat;
  logic [CREDIT_W-1:0]            credit_old;
  logic [15:0]                    read_value;

  assign advertised_flat = advertised;

  always_comb begin
    credit_old = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (decoded_match[queue]) begin
        credit_old = credit_old | advertised_flat[queue*CREDIT_W +: CREDIT_W];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: read_value[0] = ctrl_enable;
      ADDR_STATUS: read_value[1:0] = {drained, ctrl_enable};
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      ADDR_CHUNK_DISCARD_COUNT: read_value = chunk_discard_count;
      ADDR_MALFORMED_COUNT: read_value = malformed_count;
      ADDR_BEAT_DROP_COUNT: read_value = beat_drop_count;
      default: read_value[CREDIT_W-1:0] = credit_old;
    endcase
  end

  logic [SUM_W-1:0] fetched_credit_change;
  logic [15:0]      fetched_value;

  always_ff @(posedge clk) begin
    if (access_decoded) begin
      fetched_credit_change <= SUM_W'(access_wdata) - SUM_W'(credit_old);
      fetched_value <= read_value;
    end
  end

  // refusal rules
  logic        credit_write_allowed;
  logic        access_refused;
  logic        access_execute;
  logic        ctrl_write;
  logic        credit_write;
  logic [31:0] access_result;

  assign credit_write_allowed = !ctrl_enable && drained;

  always_comb begin
    access_refused = decoded_refused;
    if (access_write && decoded_credit && !credit_write_allowed) begin
      access_refused = 1'b1;
    end
    if (access_write && decoded_ctrl && access_wdata[0] && !sums_within_limits) begin
      access_refused = 1'b1;
    end
  end

  assign access_execute = access_fetched && rst_n && !access_refused;
  assign ctrl_write = access_execute && access_write && decoded_ctrl;
  assign credit_write = access_execute && access_write && decoded_credit;
  assign access_result = access_refused ? ERROR_VALUE : access_write ? 32'd0 : {16'd0, fetched_value};

  // handshake
  always_ff @(posedge clk) begin
    if (!reg_rst_n_sync) begin
      access_pending <= 1'b0;
      access_decoded <= 1'b0;
      access_fetched <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if ((access_start || access_pending || access_decoded || access_fetched) && !rst_n) begin
      access_pending <= 1'b0;
      access_decoded <= 1'b0;
      access_fetched <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= ERROR_VALUE;
    end else if (access_start) begin
      access_pending <= 1'b1;
    end else if (access_pending) begin
      access_pending <= 1'b0;
      access_decoded <= 1'b1;
    end else if (access_decoded) begin
      access_decoded <= 1'b0;
      access_fetched <= 1'b1;
    end else if (access_fetched) begin
      access_fetched <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= access_result;
    end else if (reg_ack && !req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // ctrl
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      enable_load <= 1'b0;
    end else begin
      enable_load <= ctrl_write && access_wdata[0] && !ctrl_enable;
      if (ctrl_write) begin
        ctrl_enable <= access_wdata[0];
      end
    end
  end

  assign port_enabled = ctrl_enable;

  // advertised credits and their sums
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    for (genvar context_index = 0; context_index < SRC_CTX; context_index++) begin : g_context
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          advertised[channel][context_index] <= carries_line(3'(channel)) ? LINE_CREDIT_RESET : HDR_CREDIT_RESET;
        end else if (credit_write && decoded_match[channel*SRC_CTX+context_index]) begin
          advertised[channel][context_index] <= access_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_sum <= SUM_W'(TOTAL_SUM_RESET);
      line_sum <= SUM_W'(LINE_SUM_RESET);
    end else if (credit_write) begin
      total_sum <= total_sum + fetched_credit_change;
      if (decoded_line_channel) begin
        line_sum <= line_sum + fetched_credit_change;
      end
    end
  end

  // the limit check is registered to keep the sums out of the write enable path. a CREDIT write
  // and the next access that can read the check are at least five cycles apart.
  always_ff @(posedge clk) begin
    sums_within_limits <= total_sum <= TOTAL_SUM_LIMIT && line_sum <= LINE_SUM_LIMIT;
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
      chunk_discard_count <= '0;
      malformed_count <= '0;
      beat_drop_count <= '0;
    end else begin
      overrun_count <= saturating_add(overrun_count, overrun_count_inc);
      chunk_discard_count <= saturating_add(chunk_discard_count, discard_count_inc);
      malformed_count <= saturating_add(malformed_count, malformed_count_inc);
      beat_drop_count <= saturating_add(beat_drop_count, {2'd0, beat_drop_inc});
    end
  end

endmodule
