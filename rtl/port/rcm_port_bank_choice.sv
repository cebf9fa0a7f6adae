module rcm_port_bank_choice
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [HDR_BANKS-1:0][6:0]  free_count,
  input  logic [HDR_BANKS-1:0][3:0]  prefetch_above_next,
  input  logic [HDR_BANKS-1:0][3:0]  room_above_next,

  output logic [3:0]                 rank_ok,
  output logic [3:0][1:0]            rank_bank,
  output logic [3:0][1:0]            rank_slot
);

  logic [HDR_BANKS-1:0][HDR_BANKS-1:0] ahead;
  logic [HDR_BANKS-1:0][2:0]           capacity;
  logic [3:0]                          rank_ok_next;
  logic [3:0][1:0]                     rank_bank_next;
  logic [3:0][1:0]                     rank_slot_next;

  // banks ahead in the order by free entries, most first, ties to the lower bank
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      for (int a = 0; a < HDR_BANKS; a++) begin
        ahead[b][a] = free_count[a] > free_count[b] || (free_count[a] == free_count[b] && a < b);
      end
    end
  end

  // headers a bank can take in the next cycle, the smallest of four, its
  // prefetched entries and its write queue room, from their next flags
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      logic [3:0] above;
      above = prefetch_above_next[b] & room_above_next[b];
      capacity[b] = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
    end
  end

  // the first bank in order is filled up to its capacity before the next is used
  always_comb begin
    logic [4:0] total;
    total = '0;
    for (int b = 0; b < HDR_BANKS; b++) begin
      total = total + 5'(capacity[b]);
    end
    for (int r = 0; r < 4; r++) begin
      rank_ok_next[r] = total > 5'(r);
      rank_bank_next[r] = '0;
      rank_slot_next[r] = '0;
    end
    for (int b = 0; b < HDR_BANKS; b++) begin
      logic [4:0] start;
      start = '0;
      for (int a = 0; a < HDR_BANKS; a++) begin
        if (ahead[b][a]) begin
          start = start + 5'(capacity[a]);
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (5'(r) >= start && 5'(r) < start + 5'(capacity[b])) begin
          rank_bank_next[r] = 2'(b);
          rank_slot_next[r] = 2'(5'(r) - start);
        end
      end
    end
  end

  // The choice is made from the next counts and flags and registered, so the
  // write queues and the allocator start from registers. The order is the
  // one that the registered counts give, as before, one cycle old.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_ok <= '1;
      for (int r = 0; r < 4; r++) begin
        rank_bank[r] <= '0;
        rank_slot[r] <= 2'(r);
      end
    end else begin
      rank_ok <= rank_ok_next;
      rank_bank <= rank_bank_next;
      rank_slot <= rank_slot_next;
    end
  end

endmodule
