module rcm_xbar_queue
  import rcm_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter bit ORDERED = 1'b0,
  parameter int COUNT_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write,
  input  logic [MSG_W-1:0]   write_msg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT_W-1:0] write_go_count,
  input  logic [COUNT_W-1:0] go_transferred,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               head_ready,
  output logic [MSG_W-1:0]   head_msg,
  input  logic               pop
);

  localparam int PTR_W  = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [FILL_W-1:0]           fill;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            read_after_pop;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            head;
  logic [DEPTH-1:0][MSG_W-1:0] entry_msg;
  logic                        cleared_stay;
  logic                        cleared_pop;
  logic                        ready_stay;
  logic                        ready_pop;

  // pointers and fill
  assign read_after_pop = read_ptr == PTR_W'(DEPTH - 1) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill      <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      fill <= pop ? fill + FILL_W'(write) - 1'b1 : fill + FILL_W'(write);
      if (pop) begin
        read_ptr <= read_after_pop;
      end
      if (write) begin
        write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
    end
  end

  // The head is judged a cycle ahead for both outcomes of pop, which comes
  // late, so that the fill and the go comparison stay out of the arbiter path.
  assign ready_stay = (fill != '0 || write) && cleared_stay;
  assign ready_pop  = (fill > FILL_W'(1) || write) && cleared_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= pop ? ready_pop : ready_stay;
    end
  end

  // storage, one clock gate an entry
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [MSG_W-1:0] msg_q;

    assign entry_load[e] = write && write_ptr == PTR_W'(e);
    assign head[e]       = read_ptr == PTR_W'(e);

    rcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      msg_q <= write_msg;
    end

    assign entry_msg[e] = msg_q;
  end

  always_comb begin
    head_msg = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_msg = head_msg | (entry_msg[e] & {MSG_W{head[e]}});
    end
  end

  // snoop after go
  if (ORDERED) begin : gen_order
    logic [DEPTH-1:0]              go_waiting;
    logic [DEPTH-1:0]              go_reached;
    logic [DEPTH-1:0]              entry_cleared;
    logic [DEPTH-1:0]              head_after_pop;
    logic [COUNT_W-1:0]            write_distance;
    logic                          write_cleared;

    for (genvar e = 0; e < DEPTH; e++) begin : gen_count
      logic [COUNT_W-1:0] go_count_q;
      logic [COUNT_W-1:0] go_distance;

      always_ff @(posedge entry_clk[e]) begin
        go_count_q <= write_go_count;
      end

      assign go_distance       = go_transferred - go_count_q;
      assign go_reached[e]     = !go_distance[COUNT_W-1];
      assign entry_cleared[e]  = !go_waiting[e] || go_reached[e];
      assign head_after_pop[e] = head[e == 0 ? DEPTH - 1 : e - 1];
    end

    // The wait is cleared as soon as the count is reached, because a request
    // held by a stopped request class can see any number of later go
    // responses pass, and the modulo comparison would then turn back.
    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_load[e]) begin
          go_waiting[e] <= write_msg[2:0] == CH_H2D_REQ;
        end else if (go_reached[e]) begin
          go_waiting[e] <= 1'b0;
        end
      end
    end

    assign write_distance = go_transferred - write_go_count;
    assign write_cleared  = write_msg[2:0] != CH_H2D_REQ || !write_distance[COUNT_W-1];
    assign cleared_stay   = fill == '0 ? write_cleared : |(head & entry_cleared);
    assign cleared_pop    = fill == FILL_W'(1) ? write_cleared : |(head_after_pop & entry_cleared);
  end else begin : gen_unordered
    assign cleared_stay = 1'b1;
    assign cleared_pop  = 1'b1;
  end

endmodule
