// ----------------------------------------------------------------------------
// ce_id_alloc.sv  Connection ID bitmap, path counts and free-ID queue
// ----------------------------------------------------------------------------

module ce_id_alloc (
  input  logic       clk,
  input  logic       rst,
  output logic       take_available,
  output logic [8:0] take_id,
  input  logic       take,
  input  logic       open_commit,
  input  logic [8:0] open_commit_id,
  input  logic [2:0] open_commit_count,
  input  logic       open_return,
  input  logic [8:0] open_return_id,
  input  logic [8:0] close_lookup_id,
  output logic       close_committed_q,
  output logic [2:0] close_count_q,
  input  logic       close_commit,
  input  logic [8:0] close_commit_id,
  output logic [9:0] committed_count
);

  localparam int GROUPS     = 16;
  localparam int GROUP_BITS = 32;
  localparam int QUEUE_SIZE = 4;

  // --------------------------------------------------------------------------
  // Used bitmap, in-flight IDs and path counts
  // --------------------------------------------------------------------------

  // An ID is used from the edge that puts it in the queue until a close
  // clears it or its open returns it. An ID is committed when it is used and
  // neither in the queue nor taken by an open that has not reached S7, so one
  // bitmap serves both the search and the close check.
  logic [511:0]      used_q;
  logic [511:0][1:0] path_count_q;

  logic       pick;
  logic [8:0] pick_id;
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
    end else begin
      if (pick) begin
        used_q[pick_id] <= 1'b1;
      end
      if (close_commit) begin
        used_q[close_commit_id] <= 1'b0;
      end
      if (open_return) begin
        used_q[open_return_id] <= 1'b0;
      end
    end
  end

  // Taken IDs in S6 and S7
  logic       taken_s6_valid_q;
  logic [8:0] taken_s6_id_q;
  logic       taken_s7_valid_q;
  logic [8:0] taken_s7_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_s6_valid_q <= 1'b0;
      taken_s7_valid_q <= 1'b0;
    end else begin
      taken_s6_valid_q <= pop;
      taken_s7_valid_q <= taken_s6_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    taken_s6_id_q <= take_id;
    taken_s7_id_q <= taken_s6_id_q;
  end

  // Stored as count - 1, read only while the ID is committed
  always_ff @(posedge clk) begin
    if (open_commit) begin
      path_count_q[open_commit_id] <= 2'(open_commit_count - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      committed_count <= '0;
    end else if (open_commit && !close_commit) begin
      committed_count <= committed_count + 10'd1;
    end else if (close_commit && !open_commit) begin
      committed_count <= committed_count - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Close lookup in S6
  // --------------------------------------------------------------------------

  // The result is the committed state after this edge. The open in S7 is
  // resolved at this edge, a popped queue head moves to S6 and a new pick is
  // used and in flight at once, so none of them needs a term here.
  logic [QUEUE_SIZE-1:0][8:0] queue_id_q;
  logic [1:0]                 queue_head_q;
  logic [1:0]                 queue_tail_q;
  logic [2:0]                 queue_count_q;
  logic                       lookup_in_queue;
  logic                       lookup_in_flight;
  logic                       lookup_cleared;

  always_comb begin
    lookup_in_queue = 1'b0;
    for (int entry = 0; entry < QUEUE_SIZE; entry++) begin
      logic [1:0] age;
      age = 2'(entry) - queue_head_q;
      if (3'(age) < queue_count_q && queue_id_q[entry] == close_lookup_id) begin
        lookup_in_queue = 1'b1;
      end
    end
  end

  assign lookup_in_flight = lookup_in_queue || (taken_s6_valid_q && taken_s6_id_q == close_lookup_id);
  assign lookup_cleared   = (close_commit && close_commit_id == close_lookup_id)
                         || (open_return && open_return_id == close_lookup_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_committed_q <= 1'b0;
    end else begin
      close_committed_q <= used_q[close_lookup_id] && !lookup_in_flight && !lookup_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (open_commit && open_commit_id == close_lookup_id) begin
      close_count_q <= open_commit_count;
    end else begin
      close_count_q <= 3'(path_count_q[close_lookup_id]) + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Search stage 1: lowest and second-lowest free ID of each group
  // --------------------------------------------------------------------------

  // Pairs of neighbouring ranges are merged five times. Each range carries
  // whether it holds one or two free IDs and the offsets of the first two.
  function automatic logic [11:0] scan_group(input logic [GROUP_BITS-1:0] free_bits);
    logic [GROUP_BITS-1:0]      any_free;
    logic [GROUP_BITS-1:0]      two_free;
    logic [GROUP_BITS-1:0][4:0] low_offset;
    logic [GROUP_BITS-1:0][4:0] second_offset;
    any_free      = free_bits;
    two_free      = '0;
    low_offset    = '0;
    second_offset = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (GROUP_BITS >> (level + 1)); node++) begin
        logic       lower_any;
        logic       lower_two;
        logic [4:0] lower_low;
        logic [4:0] lower_second;
        logic       upper_any;
        logic       upper_two;
        logic [4:0] upper_low;
        logic [4:0] upper_second;
        lower_any    = any_free[2 * node];
        lower_two    = two_free[2 * node];
        lower_low    = low_offset[2 * node];
        lower_second = second_offset[2 * node];
        upper_any    = any_free[2 * node + 1];
        upper_two    = two_free[2 * node + 1];
        upper_low    = low_offset[2 * node + 1] | 5'(1 << level);
        upper_second = second_offset[2 * node + 1] | 5'(1 << level);
        any_free[node]      = lower_any | upper_any;
        two_free[node]      = lower_two | upper_two | (lower_any & upper_any);
        low_offset[node]    = lower_any ? lower_low : upper_low;
        second_offset[node] = lower_two ? lower_second : (lower_any ? upper_low : upper_second);
      end
    end
    return {any_free[0], low_offset[0], two_free[0], second_offset[0]};
  endfunction

  logic [511:0] free;

  assign free = ~used_q;

  logic [GROUPS-1:0]      low_valid_q;
  logic [GROUPS-1:0][4:0] low_offset_q;
  logic [GROUPS-1:0]      second_valid_q;
  logic [GROUPS-1:0][4:0] second_offset_q;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      {low_valid_q[group], low_offset_q[group], second_valid_q[group], second_offset_q[group]}
        <= scan_group(free[group * GROUP_BITS +: GROUP_BITS]);
    end
  end

  // --------------------------------------------------------------------------
  // Search stage 2: lowest free ID, skipping the previous pick
  // --------------------------------------------------------------------------

  // Stage 1 was computed before the previous pick was marked used, so that
  // one ID is replaced by the second-lowest of its group.
  logic       previous_valid_q;
  logic [8:0] previous_id_q;

  logic [GROUPS-1:0]      candidate_valid;
  logic [GROUPS-1:0][8:0] candidate_id;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic skip;
      skip = previous_valid_q && previous_id_q[8:5] == 4'(group) && low_offset_q[group] == previous_id_q[4:0];
      candidate_valid[group] = skip ? second_valid_q[group] : low_valid_q[group];
      candidate_id[group]    = {4'(group), skip ? second_offset_q[group] : low_offset_q[group]};
    end
  end

  // Lowest valid candidate by a tree of pairwise choices
  logic       found;
  logic [8:0] found_id;

  always_comb begin
    logic [GROUPS-1:0]      tree_valid;
    logic [GROUPS-1:0][8:0] tree_id;
    tree_valid = candidate_valid;
    tree_id    = candidate_id;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < GROUPS / 2; node++) begin
        if (node < (GROUPS >> (level + 1))) begin
          tree_id[node]    = tree_valid[2 * node] ? tree_id[2 * node] : tree_id[2 * node + 1];
          tree_valid[node] = tree_valid[2 * node] | tree_valid[2 * node + 1];
        end
      end
    end
    found    = tree_valid[0];
    found_id = tree_id[0];
  end

  // --------------------------------------------------------------------------
  // Free-ID queue
  // --------------------------------------------------------------------------

  assign pick    = found && queue_count_q != 3'(QUEUE_SIZE) && !rst;
  assign pick_id = found_id;
  assign pop     = take && take_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid_q <= 1'b0;
    end else begin
      previous_valid_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    previous_id_q <= pick_id;
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      queue_id_q[queue_tail_q] <= pick_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (pick) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (pick && !pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (pop && !pick) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  assign take_available = queue_count_q != 3'd0;
  assign take_id        = queue_id_q[queue_head_q];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!take || take_available)
        else $error("free-ID queue popped while empty");
      assert (!pick || !used_q[pick_id])
        else $error("search picked ID %0d that is in use", pick_id);
      assert ((open_commit || open_return) == taken_s7_valid_q)
        else $error("open in S7 neither committed nor returned its ID");
      assert (!(open_commit && open_return))
        else $error("open both committed and returned its ID");
      assert (!open_commit || open_commit_id == taken_s7_id_q)
        else $error("open commit of ID %0d that was not taken two cycles before", open_commit_id);
      assert (!open_return || open_return_id == taken_s7_id_q)
        else $error("return of ID %0d that was not taken two cycles before", open_return_id);
      assert (!close_commit || used_q[close_commit_id])
        else $error("close commit of ID %0d that is not in use", close_commit_id);
      assert (!(open_commit && close_commit && open_commit_id == close_commit_id))
        else $error("open and close commit of one ID in one cycle");
    end
  end

endmodule
