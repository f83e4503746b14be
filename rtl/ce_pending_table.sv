// ----------------------------------------------------------------------------
// ce_pending_table.sv  Pending opens, lookups, time-outs and replays
// ----------------------------------------------------------------------------

module ce_pending_table #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // S4 miss
  input  logic        miss_valid,
  input  logic        miss_installed,
  input  logic [23:0] miss_dest,
  input  logic [15:0] miss_tenant,
  input  logic [19:0] miss_tag,
  output logic        miss_accept,

  // S7 stale open
  input  logic        stale_valid,
  input  logic [23:0] stale_dest,
  input  logic [15:0] stale_tenant,
  input  logic [19:0] stale_tag,
  output logic        stale_accept,

  // Install broadcast
  input  logic        bcast_dest_valid,
  input  logic [23:0] bcast_dest,

  // Replay head
  output logic        replay_valid,
  output logic        replay_reject,
  output logic [23:0] replay_dest,
  output logic [15:0] replay_tenant,
  output logic [19:0] replay_tag,
  input  logic        replay_take,

  // Lookup and given-up messages
  output logic        lookup_valid,
  output logic [23:0] lookup_dest,
  input  logic        lookup_ack,
  output logic        given_up_valid,
  output logic [23:0] given_up_dest,
  input  logic        given_up_ack,

  // Control plane and configuration
  input  logic        cp_in_reset,
  input  logic [7:0]  lookup_timeout,
  input  logic [3:0]  lookup_retries,
  output logic [5:0]  entries_in_use
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  localparam logic [1:0] STATE_FREE    = 2'd0;
  localparam logic [1:0] STATE_WAIT    = 2'd1;
  localparam logic [1:0] STATE_READY   = 2'd2;
  localparam logic [1:0] STATE_NOROUTE = 2'd3;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]            state_q        [DEPTH];
  logic [DEPTH-1:0]      leader_q;
  logic [DEPTH-1:0]      sent_q;
  logic [DEPTH-1:0]      event_q;
  logic [7:0]            ticks_q        [DEPTH];
  logic [3:0]            retries_q      [DEPTH];
  logic [INDEX_BITS-1:0] leader_index_q [DEPTH];
  logic [23:0]           dest_q         [DEPTH];
  logic [15:0]           tenant_q       [DEPTH];
  logic [19:0]           tag_q          [DEPTH];

  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] free;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      waiting[entry] = state_q[entry] == STATE_WAIT;
      occupied[entry] = state_q[entry] != STATE_FREE || event_q[entry];
    end
  end

  assign free = ~occupied;

  // Entry fields by bit, so every one-hot select below is an AND and an OR tree
  logic [DEPTH-1:0] dest_column   [24];
  logic [DEPTH-1:0] tenant_column [16];
  logic [DEPTH-1:0] tag_column    [20];
  logic [DEPTH-1:0] index_column  [INDEX_BITS];
  logic [DEPTH-1:0] noroute;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        dest_column[bit_index][entry] = dest_q[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        tenant_column[bit_index][entry] = tenant_q[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        tag_column[bit_index][entry] = tag_q[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
        index_column[bit_index][entry] = entry[bit_index];
      end
      noroute[entry] = state_q[entry] == STATE_NOROUTE;
    end
  end

  // --------------------------------------------------------------------------
  // Free entry choice, lowest for misses and highest for stale opens
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] free_below;
  logic [DEPTH-1:0] free_above;
  logic [DEPTH-1:0] miss_slot;
  logic [DEPTH-1:0] stale_slot;
  logic             any_free;
  logic             two_free;
  logic             miss_insert;
  logic             stale_insert;

  logic [DEPTH-1:0] free_reversed;
  logic [DEPTH-1:0] above_reversed;

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_free_below (
    .bits  (free),
    .below (free_below)
  );

  // Highest free entry through the same prefix on the reversed vector
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_reversed[entry] = free[DEPTH - 1 - entry];
      free_above[entry] = above_reversed[DEPTH - 1 - entry];
    end
  end

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_free_above (
    .bits  (free_reversed),
    .below (above_reversed)
  );

  assign miss_slot = free & ~free_below;
  assign stale_slot = free & ~free_above;
  assign any_free = |free;
  assign two_free = |(free & free_below);

  assign miss_accept = any_free;
  assign miss_insert = miss_valid && any_free;
  assign stale_accept = two_free || (any_free && !miss_insert);
  assign stale_insert = stale_valid && stale_accept;

  // --------------------------------------------------------------------------
  // Destination match for joining a waiting lookup
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]      leader_match;
  logic                  join_leader;
  logic [INDEX_BITS-1:0] join_index;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      leader_match[entry] = waiting[entry] && leader_q[entry] && dest_q[entry] == miss_dest;
    end
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      join_index[bit_index] = |(leader_match & index_column[bit_index]);
    end
  end

  assign join_leader = |leader_match;

  // --------------------------------------------------------------------------
  // Wake on install
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] wake;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      wake[entry] = bcast_dest_valid && waiting[entry] && dest_q[entry] == bcast_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup time-out
  // --------------------------------------------------------------------------

  logic [3:0]       prescale_q;
  logic             tick;
  logic [7:0]       timeout_last_q;
  logic [DEPTH-1:0] expired_q;
  logic [DEPTH-1:0] timed;
  logic [DEPTH-1:0] time_out;
  logic [DEPTH-1:0] resend;
  logic [DEPTH-1:0] expire;
  logic [DEPTH-1:0] leader_expired;

  assign tick = prescale_q == 4'hf;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      timed[entry] = waiting[entry] && leader_q[entry] && sent_q[entry] && !wake[entry] && !cp_in_reset;
      time_out[entry] = timed[entry] && tick && ticks_q[entry] >= timeout_last_q;
      resend[entry] = time_out[entry] && retries_q[entry] < lookup_retries;
      expire[entry] = time_out[entry] && retries_q[entry] >= lookup_retries;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      leader_expired[entry] = expired_q[leader_index_q[entry]];
    end
  end

  // The limit is registered off the configuration, and followers of a lookup
  // given up follow their leader one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= 4'h0;
      timeout_last_q <= 8'd0;
      expired_q <= '0;
    end else begin
      prescale_q <= prescale_q + 4'h1;
      timeout_last_q <= lookup_timeout == 8'd0 ? 8'd0 : lookup_timeout - 8'd1;
      expired_q <= expire;
    end
  end

  // --------------------------------------------------------------------------
  // Replay head, round robin over ready and rejected entries
  // --------------------------------------------------------------------------

  // The choice is made one stage ahead of the head. The next entry is picked
  // in one cycle and its fields are read into the head in a later one, so the
  // priority search and the field select never share a cycle.
  logic                  head_valid_q;
  logic [DEPTH-1:0]      head_entry_q;
  logic                  head_reject_q;
  logic [23:0]           head_dest_q;
  logic [15:0]           head_tenant_q;
  logic [19:0]           head_tag_q;
  logic                  next_valid_q;
  logic [DEPTH-1:0]      next_entry_q;
  logic [DEPTH-1:0]      candidate;
  logic [DEPTH-1:0]      after_next;
  logic [DEPTH-1:0]      after_next_q;
  logic [DEPTH-1:0]      candidate_after;
  logic [DEPTH-1:0]      candidate_below;
  logic [DEPTH-1:0]      after_below;
  logic [DEPTH-1:0]      pick;
  logic                  head_load;
  logic                  next_load;
  logic                  next_reject;
  logic [23:0]           next_dest;
  logic [15:0]           next_tenant;
  logic [19:0]           next_tag;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      candidate[entry] = (state_q[entry] == STATE_READY || state_q[entry] == STATE_NOROUTE)
                         && !(head_valid_q && head_entry_q[entry]) && !(next_valid_q && next_entry_q[entry]);
    end
  end

  assign candidate_after = candidate & after_next_q;
  assign pick = |candidate_after ? candidate_after & ~after_below : candidate & ~candidate_below;

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_candidate_below (
    .bits  (candidate),
    .below (candidate_below)
  );

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_after_below (
    .bits  (candidate_after),
    .below (after_below)
  );

  // Round-robin origin, the last entry picked, one cycle late
  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_after_next (
    .bits  (next_entry_q),
    .below (after_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      after_next_q <= '0;
    end else begin
      after_next_q <= after_next;
    end
  end

  assign head_load = next_valid_q && (!head_valid_q || replay_take);
  assign next_load = !next_valid_q || head_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_entry_q <= '0;
      next_valid_q <= 1'b0;
      next_entry_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
        head_entry_q <= next_entry_q;
      end else if (replay_take) begin
        head_valid_q <= 1'b0;
      end
      if (next_load) begin
        next_valid_q <= |candidate;
        if (|candidate) begin
          next_entry_q <= pick;
        end
      end
    end
  end

  // Head fields from the next entry
  always_comb begin
    next_reject = |(next_entry_q & noroute);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      next_dest[bit_index] = |(next_entry_q & dest_column[bit_index]);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      next_tenant[bit_index] = |(next_entry_q & tenant_column[bit_index]);
    end
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      next_tag[bit_index] = |(next_entry_q & tag_column[bit_index]);
    end
  end

  logic head_clk;

  ce_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_reject_q <= next_reject;
    head_dest_q <= next_dest;
    head_tenant_q <= next_tenant;
    head_tag_q <= next_tag;
  end

  assign replay_valid = head_valid_q;
  assign replay_reject = head_reject_q;
  assign replay_dest = head_dest_q;
  assign replay_tenant = head_tenant_q;
  assign replay_tag = head_tag_q;

  // --------------------------------------------------------------------------
  // Lookup and given-up message choice, events first, lowest entry first
  // --------------------------------------------------------------------------

  // The choice is registered and checked again when it is offered, so an
  // entry woken or given up meanwhile is not announced.
  logic [DEPTH-1:0] unsent;
  logic [DEPTH-1:0] unsent_below;
  logic [DEPTH-1:0] event_below;
  logic [DEPTH-1:0] message_pick;
  logic [23:0]      message_dest;
  logic             any_event;
  logic             message_valid_q;
  logic             message_event_q;
  logic [DEPTH-1:0] message_entry_q;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      unsent[entry] = waiting[entry] && leader_q[entry] && !sent_q[entry] && !cp_in_reset;
    end
  end

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_unsent_below (
    .bits  (unsent),
    .below (unsent_below)
  );

  ce_prefix_or #(
    .WIDTH (DEPTH)
  ) u_event_below (
    .bits  (event_q),
    .below (event_below)
  );

  assign any_event = |event_q;
  assign message_pick = any_event ? event_q & ~event_below : unsent & ~unsent_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid_q <= 1'b0;
      message_entry_q <= '0;
    end else begin
      message_valid_q <= any_event || |unsent;
      message_entry_q <= message_pick;
    end
  end

  always_ff @(posedge clk) begin
    message_event_q <= any_event;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      message_dest[bit_index] = |(message_entry_q & dest_column[bit_index]);
    end
  end

  assign given_up_valid = message_valid_q && message_event_q && |(message_entry_q & event_q);
  assign given_up_dest = message_dest;
  assign lookup_valid = message_valid_q && !message_event_q && |(message_entry_q & unsent);
  assign lookup_dest = message_dest;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] miss_write;
  logic [DEPTH-1:0] stale_write;
  logic [DEPTH-1:0] taken;

  assign miss_write = miss_insert ? miss_slot : '0;
  assign stale_write = stale_insert ? stale_slot : '0;
  assign taken = replay_take ? head_entry_q : '0;

  // A follower of a lookup given up goes to no_route ahead of a wake in the
  // same cycle, so every entry of one lookup ends the same way.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rst) begin
        state_q[entry] <= STATE_FREE;
        event_q[entry] <= 1'b0;
      end else begin
        if (miss_write[entry]) begin
          if (miss_installed) begin
            state_q[entry] <= STATE_READY;
          end else begin
            state_q[entry] <= STATE_WAIT;
          end
        end else if (waiting[entry] && !leader_q[entry] && leader_expired[entry]) begin
          state_q[entry] <= STATE_NOROUTE;
        end else if (stale_write[entry] || wake[entry]) begin
          state_q[entry] <= STATE_READY;
        end else if (taken[entry]) begin
          state_q[entry] <= STATE_FREE;
        end else if (expire[entry]) begin
          state_q[entry] <= STATE_NOROUTE;
        end
        if (expire[entry]) begin
          event_q[entry] <= 1'b1;
        end else if (given_up_ack && message_entry_q[entry]) begin
          event_q[entry] <= 1'b0;
        end
      end
    end
  end

  // Lookup bookkeeping, meaningful only for a waiting leader and set up by
  // every insert. It is reset all the same, because the synthesized hold
  // logic keeps an unknown start value in a four-state netlist simulation.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rst) begin
        leader_q[entry] <= 1'b0;
        sent_q[entry] <= 1'b0;
        ticks_q[entry] <= 8'd0;
        retries_q[entry] <= 4'd0;
      end else if (miss_write[entry]) begin
        leader_q[entry] <= !miss_installed && !join_leader;
        sent_q[entry] <= 1'b0;
        ticks_q[entry] <= 8'd0;
        retries_q[entry] <= 4'd0;
        leader_index_q[entry] <= join_index;
      end else if (waiting[entry] && leader_q[entry] && !wake[entry]) begin
        if (cp_in_reset || resend[entry]) begin
          sent_q[entry] <= 1'b0;
          ticks_q[entry] <= 8'd0;
        end else if (lookup_ack && message_entry_q[entry]) begin
          sent_q[entry] <= 1'b1;
          ticks_q[entry] <= 8'd0;
        end else if (timed[entry] && tick) begin
          ticks_q[entry] <= ticks_q[entry] + 8'd1;
        end
        if (resend[entry]) begin
          retries_q[entry] <= retries_q[entry] + 4'd1;
        end
      end
    end
  end

  // Entry payload, clock gated per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : payload
    logic        gated_clk;
    logic [23:0] entry_dest_q;
    logic [15:0] entry_tenant_q;
    logic [19:0] entry_tag_q;

    ce_icg u_entry_gate (
      .clk         (clk),
      .enable      (miss_write[entry] || stale_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (miss_write[entry]) begin
        entry_dest_q <= miss_dest;
        entry_tenant_q <= miss_tenant;
        entry_tag_q <= miss_tag;
      end else begin
        entry_dest_q <= stale_dest;
        entry_tenant_q <= stale_tenant;
        entry_tag_q <= stale_tag;
      end
    end

    assign dest_q[entry] = entry_dest_q;
    assign tenant_q[entry] = entry_tenant_q;
    assign tag_q[entry] = entry_tag_q;
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Entries in use, summed as a tree of pairs
  localparam int LEAVES = 1 << INDEX_BITS;

  logic [5:0] in_use_q;
  logic [5:0] count_node [1:2 * LEAVES - 1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : count_leaf
    if (leaf < DEPTH) begin : used
      assign count_node[LEAVES + leaf] = {5'd0, occupied[leaf]};
    end else begin : unused
      assign count_node[LEAVES + leaf] = 6'd0;
    end
  end

  for (genvar node = 1; node < LEAVES; node++) begin : count_sum
    assign count_node[node] = count_node[2 * node] + count_node[2 * node + 1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use_q <= 6'd0;
    end else begin
      in_use_q <= count_node[1];
    end
  end

  assign entries_in_use = in_use_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((miss_write & occupied) == '0 && (stale_write & occupied) == '0)
        else $error("pending table: insert into an entry in use");
      assert ((miss_write & stale_write) == '0)
        else $error("pending table: two inserts into one entry");
      assert ((leader_match & (leader_match - 1'b1)) == '0)
        else $error("pending table: two lookups waiting for one destination");
      assert (!replay_take || head_valid_q)
        else $error("pending table: replay taken from an empty head");
      assert (!head_valid_q || (head_entry_q != '0 && (head_entry_q & (head_entry_q - 1'b1)) == '0))
        else $error("pending table: replay head is not one entry");
      assert (!(head_valid_q && next_valid_q && (head_entry_q & next_entry_q) != '0))
        else $error("pending table: replay head and next name one entry");
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (!((head_valid_q && head_entry_q[entry]) || (next_valid_q && next_entry_q[entry])) || state_q[entry] == STATE_READY || state_q[entry] == STATE_NOROUTE)
          else $error("pending table: replay head names entry %0d that cannot replay", entry);
        assert (!(waiting[entry] && !leader_q[entry]) || expired_q[leader_index_q[entry]] || (waiting[leader_index_q[entry]] && leader_q[leader_index_q[entry]] && dest_q[leader_index_q[entry]] == dest_q[entry]))
          else $error("pending table: waiting entry %0d has no lookup", entry);
      end
    end
  end

endmodule
