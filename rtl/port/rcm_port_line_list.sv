module rcm_port_line_list
  import rcm_pkg::*;
  import rcm_port_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,

  input  logic [3:0]                 hdr_valid,
  input  logic [3:0]                 hdr_line,
  input  logic [3:0]                 accept,
  input  logic [3:0][ENTRY_W-1:0]    hdr_entry,
  input  logic [3:0][LINE_W-1:0]     hdr_line_id,

  input  logic [3:0]                 chunk_valid,
  input  logic [3:0]                 chunk_next,
  input  logic [3:0][SLOT_W-1:0]     chunk_data,

  output logic [3:0]                 line_wr_en,
  output logic [3:0][LINE_W-1:0]     line_wr_addr,
  output logic [3:0][SLOT_W-1:0]     line_wr_data,

  output logic                       complete_valid,
  output logic [ENTRY_W-1:0]         complete_entry,
  output logic                       busy
);

  // A beat's headers join at edge 2, while the chunk that completes the
  // oldest entry pops it at edge 3, so for one edge the list holds the
  // entries at the start of the beat plus the beat's headers: up to 17.
  localparam int LIST_DEPTH = 32;
  localparam int LIST_W = $clog2(LIST_DEPTH);

  logic [3:0]                          stage_valid;
  logic [3:0]                          stage_next;
  logic                                stage_clk;
  logic [3:0][SLOT_W-1:0]              stage_data;

  logic [LIST_DEPTH-1:0]               list_has_line;
  logic [LIST_DEPTH-1:0][LINE_W-1:0]   list_line;
  logic [LIST_DEPTH-1:0][ENTRY_W-1:0]  list_entry;
  logic [LIST_W-1:0]                   head;
  logic [LIST_W:0]                     count;
  logic [LIST_W-1:0]                   second;
  logic [2:0]                          pushes;
  logic                                pop;

  // chunks one stage on, to meet this beat's headers in the list
  rcm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|chunk_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= chunk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_next <= '0;
    end else begin
      stage_valid <= chunk_valid;
      stage_next <= chunk_next;
    end
  end

  assign busy = |stage_valid;

  // chunk writes to the oldest owing header or the one after it
  assign second = head + 1'b1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (stage_next[p]) begin
        line_wr_en[p] = stage_valid[p] && list_has_line[second];
        line_wr_addr[p] = list_line[second];
      end else begin
        line_wr_en[p] = stage_valid[p] && list_has_line[head];
        line_wr_addr[p] = list_line[head];
      end
      line_wr_data[p] = stage_data[p];
    end
  end

  // the chunk at position 3 is always the oldest header's last
  assign pop = stage_valid[3];
  assign complete_valid = pop && list_has_line[head];
  assign complete_entry = list_entry[head];

  // data-carrying headers join the list in slot order, overruns without a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + LIST_W'(pop);
      count <= count + (LIST_W+1)'(pushes) - (LIST_W+1)'(pop);
    end
  end

  always_comb begin
    pushes = '0;
    for (int h = 0; h < 4; h++) begin
      pushes = pushes + 3'(hdr_valid[h] && hdr_line[h]);
    end
  end

  always_ff @(posedge clk) begin
    logic [LIST_W-1:0] place;
    place = head + count[LIST_W-1:0];
    for (int h = 0; h < 4; h++) begin
      if (hdr_valid[h] && hdr_line[h]) begin
        list_has_line[place] <= accept[h];
        list_line[place] <= hdr_line_id[h];
        list_entry[place] <= hdr_entry[h];
        place = place + 1'b1;
      end
    end
  end

endmodule
