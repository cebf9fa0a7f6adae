module rcm_port_free_list #(
  parameter int ENTRIES = 64,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [2:0]              pop_count,
  input  logic                    release_valid,
  input  logic [INDEX_W-1:0]      release_index,

  output logic [3:0][INDEX_W-1:0] prefetch_entry,
  output logic [3:0]              prefetch_above,
  output logic [7:0]              prefetch_ahead,
  output logic [INDEX_W:0]        free_count
);

  // eight prefetched entries cover eight allocations in two cycles
  localparam int PREFETCH_DEPTH = 8;
  localparam int LEVELS = INDEX_W;

  logic [ENTRIES-1:0]                   free_vector;
  logic [ENTRIES-1:0]                   free_vector_next;
  logic                                 candidate_valid;
  logic [INDEX_W-1:0]                   candidate_index;
  logic [PREFETCH_DEPTH-1:0][INDEX_W-1:0] list;
  logic [PREFETCH_DEPTH-1:0][INDEX_W-1:0] list_next;
  logic                                 push;
  logic                                 search;
  logic                                 found_valid;
  logic [INDEX_W-1:0]                   found_index;
  logic [3:0]                           prefetch_count;
  logic [3:0]                           prefetch_above_next;

  // lowest free entry, found by a tree of pairwise choices
  always_comb begin
    logic [ENTRIES-1:0]              node_valid;
    logic [ENTRIES-1:0][INDEX_W-1:0] node_index;
    node_valid = free_vector;
    for (int i = 0; i < ENTRIES; i++) begin
      node_index[i] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < (ENTRIES >> (level + 1)); i++) begin
        if (node_valid[2*i]) begin
          node_index[i] = node_index[2*i];
        end else begin
          node_index[i] = node_index[2*i+1];
          node_index[i][level] = 1'b1;
        end
        node_valid[i] = node_valid[2*i] || node_valid[2*i+1];
      end
    end
    found_valid = node_valid[0];
    found_index = node_index[0];
  end

  // search and push
  assign push = candidate_valid && prefetch_count < 4'(PREFETCH_DEPTH);
  assign search = !candidate_valid || push;

  always_comb begin
    free_vector_next = free_vector;
    if (search && found_valid) begin
      free_vector_next[found_index] = 1'b0;
    end
    if (release_valid) begin
      free_vector_next[release_index] = 1'b1;
    end
  end

  // The count is read as flags (more than 0 to 3 entries). The comparisons
  // are made against the count and the push, and the late pop count only
  // selects among them. The bank choice takes the comparisons themselves.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      prefetch_ahead[j] = 5'(prefetch_count) + 5'(push) > 5'(j);
    end
    for (int i = 0; i < 4; i++) begin
      prefetch_above_next[i] = prefetch_ahead[i + int'(pop_count)];
    end
  end

  // prefetch list, oldest entry first
  always_comb begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      list_next[i] = '0;
      if (i + int'(pop_count) < PREFETCH_DEPTH) begin
        list_next[i] = list[i + int'(pop_count)];
      end
      if (push && i + int'(pop_count) == int'(prefetch_count)) begin
        list_next[i] = candidate_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vector <= {{(ENTRIES - PREFETCH_DEPTH){1'b1}}, {PREFETCH_DEPTH{1'b0}}};
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      prefetch_count <= 4'(PREFETCH_DEPTH);
      prefetch_above <= '1;
      free_count <= (INDEX_W + 1)'(ENTRIES);
      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
        list[i] <= INDEX_W'(i);
      end
    end else begin
      free_vector <= free_vector_next;
      if (search) begin
        candidate_valid <= found_valid;
        candidate_index <= found_index;
      end
      prefetch_count <= prefetch_count - 4'(pop_count) + 4'(push);
      prefetch_above <= prefetch_above_next;
      free_count <= free_count - (INDEX_W + 1)'(pop_count) + (INDEX_W + 1)'(release_valid);
      list <= list_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prefetch_entry[i] = list[i];
    end
  end

endmodule
