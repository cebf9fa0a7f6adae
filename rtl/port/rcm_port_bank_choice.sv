module rcm_port_bank_choice
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [HDR_BANKS-1:0][6:0]  free_count,
  input  logic [HDR_BANKS-1:0][3:0]  prefetch_above,
  input  logic [HDR_BANKS-1:0][3:0]  room_above,

  output logic [3:0]                 rank_ok,
  output logic [3:0][1:0]            rank_bank,
  output logic [3:0][1:0]            rank_slot
);

  logic [HDR_BANKS-1:0][1:0] order;
  logic [HDR_BANKS-1:0][1:0] order_next;
  logic [HDR_BANKS-1:0][2:0] capacity;

  // order of banks by free entries, most first, ties to the lower bank
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      order_next[b] = '0;
    end
    for (int b = 0; b < HDR_BANKS; b++) begin
      logic [1:0] place;
      place = '0;
      for (int a = 0; a < HDR_BANKS; a++) begin
        if (free_count[a] > free_count[b] || (free_count[a] == free_count[b] && a < b)) begin
          place = place + 2'd1;
        end
      end
      order_next[place] = 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < HDR_BANKS; j++) begin
        order[j] <= 2'(j);
      end
    end else begin
      order <= order_next;
    end
  end

  // headers a bank can take this cycle, the smallest of four, its prefetched
  // entries and its write queue room, from their flags
  always_comb begin
    for (int b = 0; b < HDR_BANKS; b++) begin
      logic [3:0] above;
      above = prefetch_above[b] & room_above[b];
      capacity[b] = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
    end
  end

  // the first bank in order is filled up to its capacity before the next is used
  always_comb begin
    logic [HDR_BANKS-1:0][4:0] start;
    logic [HDR_BANKS-1:0][4:0] stop;
    logic [4:0]                total;
    total = '0;
    for (int j = 0; j < HDR_BANKS; j++) begin
      start[j] = total;
      total = total + 5'(capacity[order[j]]);
      stop[j] = total;
    end
    for (int r = 0; r < 4; r++) begin
      rank_ok[r] = total > 5'(r);
      rank_bank[r] = '0;
      rank_slot[r] = '0;
      for (int j = 0; j < HDR_BANKS; j++) begin
        if (5'(r) >= start[j] && 5'(r) < stop[j]) begin
          rank_bank[r] = order[j];
          rank_slot[r] = 2'(5'(r) - start[j]);
        end
      end
    end
  end

endmodule
