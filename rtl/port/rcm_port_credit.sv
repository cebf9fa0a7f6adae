module rcm_port_credit
  import rcm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic                                          reload,
  input  logic [NUM_CHANNELS-1:0][SRC_CTX-1:0][CREDIT_W-1:0] advertised,

  input  logic [3:0]                                    hdr_valid,
  input  logic [3:0]                                    hdr_context_ok,
  input  logic [3:0][NUM_QUEUES-1:0]                    hdr_queue,
  input  logic [3:0][1:0]                               hdr_same_before,
  input  logic [3:0]                                    accept,

  input  logic [NUM_QUEUES-1:0]                         free_queue,

  output logic [3:0]                                    credit_ok
);

  logic [NUM_QUEUES-1:0][CREDIT_W-1:0] remaining;
  logic [NUM_QUEUES-1:0][4:1]          at_least;

  // check, from the flags alone
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      credit_ok[h] = 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (hdr_queue[h][q] && at_least[q][int'(hdr_same_before[h]) + 1]) begin
          credit_ok[h] = 1'b1;
        end
      end
      credit_ok[h] = credit_ok[h] && hdr_valid[h] && hdr_context_ok[h];
    end
  end

  // count and decode the next flags
  // The comparisons against the current count are made while the beat is checked,
  // and the number taken only selects among them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        remaining[q] <= carries_line(3'(q / SRC_CTX)) ? LINE_CREDIT_RESET : HDR_CREDIT_RESET;
        for (int k = 1; k <= 4; k++) begin
          at_least[q][k] <= (carries_line(3'(q / SRC_CTX)) ? LINE_CREDIT_RESET : HDR_CREDIT_RESET) >= CREDIT_W'(k);
        end
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic [2:0] taken;
        logic [8:0] compare;
        taken = '0;
        for (int h = 0; h < 4; h++) begin
          taken = taken + 3'(hdr_queue[h][q] && accept[h]);
        end
        for (int j = 0; j <= 8; j++) begin
          compare[j] = remaining[q] >= CREDIT_W'(j);
        end
        if (reload) begin
          remaining[q] <= advertised[q / SRC_CTX][q % SRC_CTX];
          for (int k = 1; k <= 4; k++) begin
            at_least[q][k] <= advertised[q / SRC_CTX][q % SRC_CTX] >= CREDIT_W'(k);
          end
        end else begin
          remaining[q] <= remaining[q] - CREDIT_W'(taken) + CREDIT_W'(free_queue[q]);
          for (int k = 1; k <= 4; k++) begin
            at_least[q][k] <= compare[k + int'(taken) - int'(free_queue[q])];
          end
        end
      end
    end
  end

endmodule
