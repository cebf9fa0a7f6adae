module rcm_port_write_queue
  import rcm_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [3:0]              offered,
  input  logic [3:0][MSG_W-1:0]   hdr_msg,
  input  logic [3:0]              accept,
  input  logic [3:0][1:0]         accepted_rank,
  input  logic [3:0]              rank_ok,
  input  logic [3:0]              ranked_valid,
  input  logic [3:0][1:0]         rank_bank,
  input  logic [3:0][1:0]         rank_slot,
  input  logic [3:0][5:0]         ranked_index,

  output logic [7:0]              room_ahead,
  output logic                    busy,

  output logic                    wr_en,
  output logic [5:0]              wr_addr,
  output logic [SLOT_W-1:0]       wr_data
);

  // eight headers can reach one bank in two cycles while it writes one a cycle
  localparam int WRITE_QUEUE_DEPTH = 7;

  logic [2:0]                                  count;
  logic [2:0]                                  read_pointer;
  logic [2:0]                                  write_pointer;
  logic [2:0]                                  read_pointer_next;
  logic [5:0]                                  write_index;
  logic [2:0]                                  arrivals;
  logic [2:0]                                  room;
  logic [WRITE_QUEUE_DEPTH-1:0]                slot_open;
  logic [2:0]                                  offered_count;
  logic [WRITE_QUEUE_DEPTH-1:0][1:0]           slot_rank;
  logic [WRITE_QUEUE_DEPTH-1:0][MSG_W-1:0]     slot_data;
  logic [WRITE_QUEUE_DEPTH-1:0]                slot_clk;
  logic [WRITE_QUEUE_DEPTH-1:0][MSG_W-1:0]     slot_msg;
  logic [WRITE_QUEUE_DEPTH-1:0][5:0]           slot_index;

  function automatic logic [2:0] wrap(input logic [3:0] value);
    return value >= 4'(WRITE_QUEUE_DEPTH) ? 3'(value - 4'(WRITE_QUEUE_DEPTH)) : value[2:0];
  endfunction

  // slots taken by this cycle's headers
  always_comb begin
    arrivals = '0;
    for (int r = 0; r < 4; r++) begin
      if (ranked_valid[r] && rank_bank[r] == BANK) begin
        arrivals = arrivals + 3'd1;
      end
    end
  end

  // The rank of each slot comes from the bank choice alone, and only the
  // message select waits for acceptance, so the late accept drives one level
  // of multiplexing.
  always_comb begin
    slot_rank = '0;
    slot_data = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        if (rank_ok[r] && rank_bank[r] == BANK && wrap(4'(write_pointer) + 4'(rank_slot[r])) == 3'(i)) begin
          slot_rank[i] = 2'(r);
        end
      end
    end
    for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
      for (int h = 0; h < 4; h++) begin
        if (accept[h] && accepted_rank[h] == slot_rank[i]) begin
          slot_data[i] = slot_data[i] | hdr_msg[h];
        end
      end
    end
  end

  // The slot clocks open for every slot that this cycle's headers could take,
  // decoded from the pointer, the room and the unpacked headers, because the
  // ranks arrive too late for a gate enable. A slot that opens without a
  // header is free and takes a value that is never read.
  assign offered_count = 3'(offered[0]) + 3'(offered[1]) + 3'(offered[2]) + 3'(offered[3]);

  always_comb begin
    for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
      logic [2:0] offset;
      offset = wrap(4'(i) + 4'(WRITE_QUEUE_DEPTH) - 4'(write_pointer));
      slot_open[i] = offset < room && offset < offered_count;
    end
  end

  for (genvar i = 0; i < WRITE_QUEUE_DEPTH; i++) begin : g_slot
    rcm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_open[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [MSG_W-1:0] held_msg;
    logic [5:0]       held_index;

    always_ff @(posedge slot_clk[i]) begin
      held_msg <= slot_data[i];
      held_index <= ranked_index[slot_rank[i]];
    end

    assign slot_msg[i] = held_msg;
    assign slot_index[i] = held_index;
  end

  // one write a cycle from the head
  // The write address is registered from the slot that the read pointer
  // will reach, taking the value that the slot loads in this cycle, so the
  // queue marks compare against a register.
  assign busy = count != 3'd0;
  assign wr_en = busy;
  assign wr_addr = write_index;
  assign read_pointer_next = busy ? wrap(4'(read_pointer) + 4'd1) : read_pointer;

  always_ff @(posedge clk) begin
    if (slot_open[read_pointer_next]) begin
      write_index <= ranked_index[slot_rank[read_pointer_next]];
    end else begin
      write_index <= slot_index[read_pointer_next];
    end
  end
  assign wr_data = {{(SLOT_W - MSG_W){1'b0}}, slot_msg[read_pointer]};
  assign room = 3'(WRITE_QUEUE_DEPTH) - count + 3'(busy);

  // The bank choice reads the next room as flags (more than i slots after a
  // arrivals), which are room_ahead[i + a], compared ahead of the arrivals.
  always_comb begin
    logic [2:0] base;
    base = count - 3'(busy);
    for (int j = 0; j < 8; j++) begin
      room_ahead[j] = 4'(base) + 4'(j) <= 4'(7);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count - 3'(busy) + arrivals;
      read_pointer <= read_pointer_next;
      write_pointer <= wrap(4'(write_pointer) + 4'(arrivals));
    end
  end

endmodule
