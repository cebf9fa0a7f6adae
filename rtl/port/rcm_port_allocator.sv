module rcm_port_allocator
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic [3:0]                         hdr_valid,
  input  logic [3:0][MSG_W-1:0]              hdr_msg,
  input  logic [3:0][2:0]                    hdr_channel,
  input  logic [3:0]                         hdr_line,
  input  logic [3:0]                         credit_ok,

  input  logic [3:0]                         rank_ok,
  input  logic [3:0][1:0]                    rank_bank,
  input  logic [3:0][1:0]                    rank_slot,
  input  logic [HDR_BANKS-1:0][3:0][5:0]     bank_entry,
  input  logic [3:0][LINE_W-1:0]             line_entry,
  input  logic [3:0]                         line_above,
  input  logic [AUX_W-1:0]                   rsp_allocated,

  output logic [3:0]                         accept,
  output logic [HDR_BANKS-1:0][2:0]          bank_pop,
  output logic [2:0]                         line_pop,
  output logic [3:0]                         ranked_valid,
  output logic [3:0][1:0]                    accepted_rank,
  output logic [3:0][5:0]                    ranked_index,
  output logic [3:0][ENTRY_W-1:0]            hdr_entry,
  output logic [3:0][LINE_W-1:0]             hdr_line_id,
  output logic [3:0][AUX_W-1:0]              hdr_aux,
  output logic [2:0]                         rsp_accepted,
  output logic [2:0]                         overrun_inc
);

  logic [3:0][2:0]          hdr_rank;
  logic [3:0][1:0]          hdr_line_rank;
  logic [3:0][1:0]          hdr_rsp_before;
  logic [3:0][ENTRY_W-1:0]  rank_entry;
  logic [2:0]               accepted;

  // the entry that each rank would take
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rank_entry[r] = {rank_bank[r], bank_entry[rank_bank[r]][rank_slot[r]]};
    end
  end

  // acceptance in slot order
  // A header without a rank or a line is an overrun. Neither can happen while every
  // flit carries at most four headers.
  always_comb begin
    logic [2:0] rank;
    logic [2:0] lines;
    logic [2:0] responses;
    rank = '0;
    lines = '0;
    responses = '0;
    accept = '0;
    for (int h = 0; h < 4; h++) begin
      hdr_rank[h] = rank;
      hdr_line_rank[h] = lines[1:0];
      hdr_rsp_before[h] = responses[1:0];
      accept[h] = credit_ok[h] && rank < 3'd4 && rank_ok[rank[1:0]] && (!hdr_line[h] || line_above[lines[1:0]]);
      if (accept[h]) begin
        rank = rank + 3'd1;
      end
      if (accept[h] && hdr_line[h]) begin
        lines = lines + 3'd1;
      end
      if (accept[h] && hdr_channel[h] == CH_H2D_RSP) begin
        responses = responses + 3'd1;
      end
    end
    accepted = rank;
    line_pop = lines;
    rsp_accepted = responses;
  end

  always_comb begin
    overrun_inc = '0;
    for (int h = 0; h < 4; h++) begin
      overrun_inc = overrun_inc + 3'(hdr_valid[h] && !accept[h]);
    end
  end

  // pops from the prefetch lists
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      bank_pop[b] = '0;
      for (int r = 0; r < 4; r++) begin
        if (3'(r) < accepted && rank_bank[r] == 2'(b)) begin
          bank_pop[b] = bank_pop[b] + 3'd1;
        end
      end
    end
  end

  // ranks for the write queues, which select the messages themselves
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ranked_valid[r] = 3'(r) < accepted;
      ranked_index[r] = rank_entry[r][5:0];
    end
    for (int h = 0; h < 4; h++) begin
      accepted_rank[h] = hdr_rank[h][1:0];
    end
  end

  // entry, line and stored count of each header
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      hdr_entry[h] = rank_entry[hdr_rank[h][1:0]];
      hdr_line_id[h] = line_entry[hdr_line_rank[h]];
      case (hdr_channel[h])
        CH_H2D_REQ: hdr_aux[h] = rsp_allocated + AUX_W'(hdr_rsp_before[h]);
        CH_H2D_RSP: hdr_aux[h] = AUX_W'(hdr_msg[h][6:3]);
        CH_H2D_DATA, CH_M2S_RWD: hdr_aux[h] = AUX_W'(hdr_line_id[h]);
        default: hdr_aux[h] = '0;
      endcase
    end
  end

endmodule
