module rcm_port_bank_choice
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [HDR_BANKS-1:0][6:0]  free_count,
  input  logic [HDR_BANKS-1:0][7:0]  prefetch_ahead,
  input  logic [HDR_BANKS-1:0][7:0]  room_ahead,
  input  logic [3:0]                 ranked_valid,

  output logic [3:0]                 rank_ok,
  output logic [3:0][1:0]            rank_bank,
  output logic [3:0][1:0]            rank_slot
);

  typedef struct packed {
    logic [3:0]      ok;
    logic [3:0][1:0] bank;
    logic [3:0][1:0] slot;
  } choice_t;

  logic [HDR_BANKS-1:0][HDR_BANKS-1:0] ahead;
  logic [HDR_BANKS-1:0][4:0][2:0]      capacity_after;
  choice_t [4:0]                       choice;
  choice_t                             choice_next;

  // The first bank in order is filled up to its capacity before the next is
  // used. A bank's start is the capacity of the banks ahead of it.
  function automatic choice_t choose(
    input logic [HDR_BANKS-1:0][2:0]           capacity,
    input logic [HDR_BANKS-1:0][HDR_BANKS-1:0] order_ahead
  );
    choice_t    result;
    logic [4:0] total;
    logic [4:0] start;
    total = '0;
    for (int b = 0; b < HDR_BANKS; b++) begin
      total = total + 5'(capacity[b]);
    end
    for (int r = 0; r < 4; r++) begin
      result.ok[r] = total > 5'(r);
      result.bank[r] = '0;
      result.slot[r] = '0;
    end
    for (int b = 0; b < HDR_BANKS; b++) begin
      start = '0;
      for (int a = 0; a < HDR_BANKS; a++) begin
        if (order_ahead[b][a]) begin
          start = start + 5'(capacity[a]);
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (5'(r) >= start && 5'(r) < start + 5'(capacity[b])) begin
          result.bank[r] = 2'(b);
          result.slot[r] = 2'(5'(r) - start);
        end
      end
    end
    return result;
  endfunction

  // order by free entries, most first, ties to the lower bank
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      for (int a = 0; a < HDR_BANKS; a++) begin
        ahead[b][a] = free_count[a] > free_count[b] || (free_count[a] == free_count[b] && a < b);
      end
    end
  end

  // Headers a bank can take in the next cycle, after it takes n now: the
  // smallest of four, its prefetched entries and its write queue room.
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      for (int n = 0; n <= 4; n++) begin
        logic [3:0] above;
        for (int i = 0; i < 4; i++) begin
          above[i] = prefetch_ahead[b][i + n] && room_ahead[b][i + n];
        end
        capacity_after[b][n] = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
      end
    end
  end

  // a choice for every number of headers accepted now, from the current ranks
  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      logic [HDR_BANKS-1:0][2:0] capacity;
      for (int b = 0; b < HDR_BANKS; b++) begin
        logic [2:0] taken;
        taken = '0;
        for (int r = 0; r < k; r++) begin
          if (rank_bank[r] == 2'(b)) begin
            taken = taken + 3'd1;
          end
        end
        capacity[b] = capacity_after[b][taken];
      end
      choice[k] = choose(capacity, ahead);
    end
  end

  // The accepted count comes late in the cycle, so it only selects among the
  // five choices. The registered ranks serve the next cycle.
  always_comb begin
    choice_next = choice[0];
    for (int k = 1; k <= 4; k++) begin
      if (ranked_valid[k - 1]) begin
        choice_next = choice[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_ok <= '1;
      for (int r = 0; r < 4; r++) begin
        rank_bank[r] <= '0;
        rank_slot[r] <= 2'(r);
      end
    end else begin
      rank_ok <= choice_next.ok;
      rank_bank <= choice_next.bank;
      rank_slot <= choice_next.slot;
    end
  end

endmodule
