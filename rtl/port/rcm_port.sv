module rcm_port
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  // chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    flit_valid,
  // the start of a flit carries no function in the partition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    flit_sof,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]              flit_slot_kind,
  input  logic [BEAT_W-1:0]       flit_data,

  output logic                    crd_valid,
  output logic [CRD_FIELD_W-1:0]  crd_field,
  input  logic                    crd_take,

  output logic                    hdr_valid,
  output logic [1:0]              hdr_slice,
  output logic [MSG_W-1:0]        hdr_msg,
  input  logic [2*NUM_SLICES-1:0] hdr_credit,

  output logic                    data_valid,
  output logic [DATA_TAG_W-1:0]   data_tag,
  output logic [BEAT_W-1:0]       data_line,
  input  logic                    data_ready,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // registers and credit return
  logic                                              port_enabled;
  logic                                              enable_load;
  logic [NUM_CHANNELS-1:0][SRC_CTX-1:0][CREDIT_W-1:0] advertised;
  logic                                              drained;
  logic [2:0]                                        overrun_inc;
  logic [2:0]                                        discard_inc;
  logic [2:0]                                        malformed_inc;
  logic                                              beat_drop;
  logic                                              flush;
  logic                                              flush_q;
  logic                                              abandon;

  // input register, edge 0
  logic                          beat_valid;
  logic [7:0]                    beat_slot_kind;
  logic [BEAT_W-1:0]             beat_data;

  // unpacker, edge 1
  logic                          unpack_busy;
  logic [3:0]                    hdr_kept;
  logic [3:0][MSG_W-1:0]         unpack_msg;
  logic [3:0][2:0]               unpack_channel;
  logic [3:0]                    unpack_context_ok;
  logic [3:0][NUM_QUEUES-1:0]    unpack_queue;
  logic [3:0][1:0]               unpack_slice;
  logic [3:0]                    unpack_line;
  logic [3:0][1:0]               unpack_same_before;
  logic [3:0][DRAIN_QUEUES-1:0]  unpack_drain_queue;
  logic [3:0][3:0]               unpack_same_drain;
  logic [3:0]                    chunk_valid;
  logic [3:0]                    chunk_next;
  logic [3:0][SLOT_W-1:0]        chunk_data;

  // credit check and allocation, edge 2
  logic [3:0]                    credit_ok;
  logic [3:0]                    accept;
  logic [3:0]                    rank_ok;
  logic [3:0][1:0]               rank_bank;
  logic [3:0][1:0]               rank_slot;
  logic [HDR_BANKS-1:0][3:0][5:0] bank_entry;
  logic [HDR_BANKS-1:0][7:0]     bank_ahead;
  logic [HDR_BANKS-1:0][6:0]     bank_free_count;
  logic [HDR_BANKS-1:0][2:0]     bank_pop;
  logic [HDR_BANKS-1:0][7:0]     queue_room_ahead;
  logic [3:0][LINE_W-1:0]        line_entry;
  logic [3:0]                    line_prefetch_above;
  logic [2:0]                    line_pop;
  logic [3:0]                    ranked_valid;
  logic [3:0][1:0]               accepted_rank;
  logic [3:0][5:0]               ranked_index;
  logic [3:0][ENTRY_W-1:0]       alloc_entry;
  logic [3:0][LINE_W-1:0]        alloc_line;
  logic [3:0][AUX_W-1:0]         alloc_aux;
  logic [2:0]                    rsp_accepted;
  logic [AUX_W-1:0]              rsp_allocated;

  // buffer manager, edge 3
  logic [HDR_BANKS-1:0]              bank_busy;
  logic [HDR_BANKS-1:0]              bank_wr_en;
  logic [HDR_BANKS-1:0][5:0]         bank_wr_addr;
  logic [HDR_BANKS-1:0][SLOT_W-1:0]  bank_wr_data;
  logic [3:0]                        line_wr_en;
  logic [3:0][LINE_W-1:0]            line_wr_addr;
  logic [3:0][SLOT_W-1:0]            line_wr_data;
  logic                              complete_valid;
  logic [ENTRY_W-1:0]                complete_entry;
  logic                              line_list_busy;

  // queues and drain, edge 4
  logic [DRAIN_QUEUES-1:0]              queue_valid;
  logic [DRAIN_QUEUES-1:0]              head_written;
  logic [DRAIN_QUEUES-1:0]              head_complete;
  logic [DRAIN_QUEUES-1:0]              head_snoop_ok;
  logic [DRAIN_QUEUES-1:0][ENTRY_W-1:0] head_entry;
  logic [DRAIN_QUEUES-1:0][1:0]         head_slice;
  logic [DRAIN_QUEUES-1:0][AUX_W-1:0]   head_aux;
  logic                                 drain_valid;
  logic [DRAIN_QUEUES-1:0]              drain_queue;
  logic [HDR_BANKS-1:0]                 bank_rd_en;
  logic [5:0]                           bank_rd_addr;
  logic                                 line_rd_en;
  logic [LINE_W-1:0]                    line_rd_addr;
  logic                                 read_valid;
  logic [1:0]                           read_bank;
  logic [1:0]                           read_slice;
  logic                                 read_line;
  logic                                 read_rwd;
  logic                                 free_valid;
  logic [2:0]                           free_channel;
  logic [CTX_W-1:0]                     free_context;
  logic [ENTRY_W-1:0]                   free_entry;
  logic                                 free_line_valid;
  logic [LINE_W-1:0]                    free_line;
  logic [NUM_QUEUES-1:0]                free_queue;
  logic                                 drain_busy;

  // output, edge 5
  logic [HDR_BANKS-1:0][SLOT_W-1:0]     bank_rd_data;
  logic [BEAT_W-1:0]                    line_rd_data;
  logic                                 line_taken;
  logic                                 line_waiting;
  logic                                 core_rst_n;

  assign scan_out = '0;

  // core reset
  // The units behind the input register take rst_n one edge later from a
  // register of their own, so its tree has a whole cycle. The input register,
  // the outputs and the register block keep rst_n, so the ports leave and
  // enter reset on the same edges as before.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // port state
  // With the port disabled and no beat left in the pipeline, no chunk can come for
  // the headers still owed chunks, so the chunk accounting and the pending list are
  // cleared and the drain drops those headers.
  assign flush = !port_enabled && !beat_valid && !unpack_busy && !line_list_busy;

  // The drain takes the flush one cycle late, gated by the current enable.
  // While the port stays disabled no beat can enter, so a flush lasts until
  // the port is enabled and only its first cycle is lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  assign abandon = flush_q && !port_enabled;
  // drained: no message held and no beat in the pipeline, whether the port is enabled or not
  assign drained = !beat_valid && !unpack_busy && !line_list_busy && !(|queue_valid) && !(|bank_busy) && !drain_busy && !line_waiting;

  rcm_port_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .port_enabled        (port_enabled),
    .enable_load         (enable_load),
    .advertised          (advertised),
    .drained             (drained),
    .overrun_count_inc   (overrun_inc),
    .discard_count_inc   (discard_inc),
    .malformed_count_inc (malformed_inc),
    .beat_drop_inc       (beat_drop)
  );

  rcm_bundler u_bundler (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enabled (port_enabled),
    .enable_load  (enable_load),
    .advertised   (advertised),
    .free_valid   (free_valid),
    .free_channel (free_channel),
    .free_context (free_context),
    .crd_take     (crd_take),
    .crd_valid    (crd_valid),
    .crd_field    (crd_field)
  );

  // edge 0
  rcm_port_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enabled   (port_enabled),
    .flit_valid     (flit_valid),
    .flit_slot_kind (flit_slot_kind),
    .flit_data      (flit_data),
    .beat_valid     (beat_valid),
    .beat_slot_kind (beat_slot_kind),
    .beat_data      (beat_data),
    .beat_drop      (beat_drop)
  );

  // edge 1
  rcm_port_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .beat_valid      (beat_valid),
    .beat_slot_kind  (beat_slot_kind),
    .beat_data       (beat_data),
    .stage_busy      (unpack_busy),
    .hdr_valid       (hdr_kept),
    .hdr_msg         (unpack_msg),
    .hdr_channel     (unpack_channel),
    .hdr_context_ok  (unpack_context_ok),
    .hdr_queue       (unpack_queue),
    .hdr_slice       (unpack_slice),
    .hdr_line        (unpack_line),
    .hdr_same_before (unpack_same_before),
    .hdr_drain_queue (unpack_drain_queue),
    .hdr_same_drain  (unpack_same_drain),
    .chunk_valid     (chunk_valid),
    .chunk_next      (chunk_next),
    .chunk_data      (chunk_data),
    .malformed_inc   (malformed_inc),
    .discard_inc     (discard_inc)
  );

  // edge 2
  always_comb begin
    free_queue = '0;
    if (free_valid) begin
      free_queue[int'(free_channel) * SRC_CTX + int'(free_context)] = 1'b1;
    end
  end

  rcm_port_credit u_credit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reload          (!port_enabled && drained),
    .advertised      (advertised),
    .hdr_valid       (hdr_kept),
    .hdr_context_ok  (unpack_context_ok),
    .hdr_queue       (unpack_queue),
    .hdr_same_before (unpack_same_before),
    .accept          (accept),
    .free_queue      (free_queue),
    .credit_ok       (credit_ok)
  );

  // the bank choice reads the comparisons, so the banks' registered flags are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HDR_BANKS-1:0][3:0] bank_above;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < HDR_BANKS; b++) begin : g_bank
    rcm_port_free_list #(
      .ENTRIES (BANK_ENTRIES)
    ) u_free_list (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .pop_count      (bank_pop[b]),
      .release_valid  (free_valid && free_entry[7:6] == 2'(b)),
      .release_index  (free_entry[5:0]),
      .prefetch_entry (bank_entry[b]),
      .prefetch_above (bank_above[b]),
      .prefetch_ahead (bank_ahead[b]),
      .free_count     (bank_free_count[b])
    );

    rcm_port_write_queue #(
      .BANK (2'(b))
    ) u_write_queue (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .offered       (hdr_kept),
      .hdr_msg       (unpack_msg),
      .accept        (accept),
      .accepted_rank (accepted_rank),
      .rank_ok       (rank_ok),
      .ranked_valid  (ranked_valid),
      .rank_bank     (rank_bank),
      .rank_slot     (rank_slot),
      .ranked_index  (ranked_index),
      .room_ahead    (queue_room_ahead[b]),
      .busy          (bank_busy[b]),
      .wr_en         (bank_wr_en[b]),
      .wr_addr       (bank_wr_addr[b]),
      .wr_data       (bank_wr_data[b])
    );
  end

  // the line store has no bank choice, so its free count and comparisons are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_W:0] line_free_count;
  logic [7:0]      line_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  rcm_port_free_list #(
    .ENTRIES (LINE_ENTRIES)
  ) u_line_free_list (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pop_count      (line_pop),
    .release_valid  (free_line_valid),
    .release_index  (free_line),
    .prefetch_entry (line_entry),
    .prefetch_above (line_prefetch_above),
    .prefetch_ahead (line_ahead),
    .free_count     (line_free_count)
  );

  rcm_port_bank_choice u_bank_choice (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .free_count     (bank_free_count),
    .prefetch_ahead (bank_ahead),
    .room_ahead     (queue_room_ahead),
    .ranked_valid   (ranked_valid),
    .rank_ok        (rank_ok),
    .rank_bank      (rank_bank),
    .rank_slot      (rank_slot)
  );

  rcm_port_allocator u_allocator (
    .hdr_valid     (hdr_kept),
    .hdr_msg       (unpack_msg),
    .hdr_channel   (unpack_channel),
    .hdr_line      (unpack_line),
    .credit_ok     (credit_ok),
    .rank_ok       (rank_ok),
    .rank_bank     (rank_bank),
    .rank_slot     (rank_slot),
    .bank_entry    (bank_entry),
    .line_entry    (line_entry),
    .line_above    (line_prefetch_above),
    .rsp_allocated (rsp_allocated),
    .accept        (accept),
    .bank_pop      (bank_pop),
    .line_pop      (line_pop),
    .ranked_valid  (ranked_valid),
    .accepted_rank (accepted_rank),
    .ranked_index  (ranked_index),
    .hdr_entry     (alloc_entry),
    .hdr_line_id   (alloc_line),
    .hdr_aux       (alloc_aux),
    .rsp_accepted  (rsp_accepted),
    .overrun_inc   (overrun_inc)
  );

  // edge 3
  rcm_port_line_list u_line_list (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .hdr_valid      (hdr_kept),
    .hdr_line       (unpack_line),
    .accept         (accept),
    .hdr_entry      (alloc_entry),
    .hdr_line_id    (alloc_line),
    .chunk_valid    (chunk_valid),
    .chunk_next     (chunk_next),
    .chunk_data     (chunk_data),
    .line_wr_en     (line_wr_en),
    .line_wr_addr   (line_wr_addr),
    .line_wr_data   (line_wr_data),
    .complete_valid (complete_valid),
    .complete_entry (complete_entry),
    .busy           (line_list_busy)
  );

  rcm_port_queues u_queues (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .hdr_drain_queue (unpack_drain_queue),
    .hdr_same_drain  (unpack_same_drain),
    .hdr_entry       (alloc_entry),
    .hdr_slice       (unpack_slice),
    .hdr_aux         (alloc_aux),
    .rsp_accepted    (rsp_accepted),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .complete_valid  (complete_valid),
    .complete_entry  (complete_entry),
    .drain_valid     (drain_valid),
    .drain_queue     (drain_queue),
    .release_valid   (free_valid),
    .release_entry   (free_entry),
    .queue_valid     (queue_valid),
    .head_written    (head_written),
    .head_complete   (head_complete),
    .head_snoop_ok   (head_snoop_ok),
    .head_entry      (head_entry),
    .head_slice      (head_slice),
    .head_aux        (head_aux),
    .rsp_allocated   (rsp_allocated)
  );

  // header and line stores
  rcm_hdr_ram u_hdr_bank0 (
    .clk     (clk),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0])
  );

  rcm_hdr_ram u_hdr_bank1 (
    .clk     (clk),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1])
  );

  rcm_hdr_ram u_hdr_bank2 (
    .clk     (clk),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[2])
  );

  rcm_hdr_ram u_hdr_bank3 (
    .clk     (clk),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[3])
  );

  rcm_line_ram u_line_ram (
    .clk     (clk),
    .wr_en   (line_wr_en),
    .wr_addr (line_wr_addr),
    .wr_data (line_wr_data),
    .rd_en   (line_rd_en),
    .rd_addr (line_rd_addr),
    .rd_data (line_rd_data)
  );

  // edge 4
  rcm_port_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .abandon         (abandon),
    .queue_valid     (queue_valid),
    .head_written    (head_written),
    .head_complete   (head_complete),
    .head_snoop_ok   (head_snoop_ok),
    .head_entry      (head_entry),
    .head_slice      (head_slice),
    .head_aux        (head_aux),
    .hdr_credit      (hdr_credit),
    .line_taken      (line_taken),
    .drain_valid     (drain_valid),
    .drain_queue     (drain_queue),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .line_rd_en      (line_rd_en),
    .line_rd_addr    (line_rd_addr),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_slice      (read_slice),
    .read_line       (read_line),
    .read_rwd        (read_rwd),
    .free_valid      (free_valid),
    .free_channel    (free_channel),
    .free_context    (free_context),
    .free_entry      (free_entry),
    .free_line_valid (free_line_valid),
    .free_line       (free_line),
    .busy            (drain_busy)
  );

  // edge 5
  rcm_port_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_slice   (read_slice),
    .read_line    (read_line),
    .read_rwd     (read_rwd),
    .bank_data    (bank_rd_data),
    .line_data    (line_rd_data),
    .hdr_valid    (hdr_valid),
    .hdr_slice    (hdr_slice),
    .hdr_msg      (hdr_msg),
    .data_valid   (data_valid),
    .data_tag     (data_tag),
    .data_line    (data_line),
    .data_ready   (data_ready),
    .line_taken   (line_taken),
    .line_waiting (line_waiting)
  );

endmodule
