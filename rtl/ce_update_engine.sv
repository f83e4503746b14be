// ----------------------------------------------------------------------------
// ce_update_engine.sv  Route updates, configuration, scrubber and sweep
// ----------------------------------------------------------------------------

module ce_update_engine
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Control-plane words
  input  logic         word_valid,
  input  logic [31:0]  word,
  input  logic         word_first,
  output logic         word_pop,
  output logic         word_release,
  output logic         sweep_busy,

  // S1 slot
  output logic         slot_valid,
  output logic         slot_tag_ce,
  output logic         slot_tag_we,
  output logic         slot_gen_ce,
  output logic         slot_gen_we,
  output logic [3:0]   slot_data_we,
  output logic [7:0]   slot_set,
  output logic [7:0]   slot_group,
  output logic [23:0]  slot_dest,
  output logic [3:0]   tag_write_way,
  output logic [31:0]  tag_write_entry,
  output logic [3:0]   tag_write_clear,
  output logic [GEN_BITS-1:0] gen_wdata,
  output logic [127:0] data_wdata,

  // Own read slot seen in S4
  input  logic [127:0] tag_word,
  input  logic [3:0]   tag_match,
  input  logic [14:0]  gen_version,
  input  logic [1:0]   victim_way,
  output logic         install_valid,
  output logic [1:0]   install_way,

  // Write-slot broadcast
  output logic         bcast_group_valid,
  output logic [7:0]   bcast_group,
  output logic         bcast_dest_valid,
  output logic [23:0]  bcast_dest,

  // Configuration
  output logic         cfg_write_valid,
  output logic [7:0]   cfg_write_address,
  output logic [31:0]  cfg_write_data,
  output logic [7:0]   cfg_read_address,
  input  logic [31:0]  cfg_read_data,
  input  logic [3:0]   default_range,
  input  logic [15:0]  scrub_interval,

  // Outgoing messages
  output logic         event_valid,
  output logic [31:0]  event_word,
  output logic         event_finishes,
  input  logic         event_ack,
  output logic         cfg_data_valid,
  output logic [7:0]   cfg_data_address,
  output logic [31:0]  cfg_data_value,
  input  logic         cfg_data_ack,
  input  logic         reply_done
);

  typedef enum logic [3:0] {
    STATE_SWEEP,
    STATE_IDLE,
    STATE_COLLECT,
    STATE_READ,
    STATE_WAIT,
    STATE_WRITE,
    STATE_SCRUB_READ,
    STATE_SCRUB_WAIT,
    STATE_SCRUB_LOAD,
    STATE_SCRUB_GEN,
    STATE_SCRUB_WRITE
  } state_t;

  state_t       state_q;
  logic [7:0]   sweep_index_q;
  logic         wait_q;

  // Message being applied
  logic [3:0]   opcode_q;
  logic [23:0]  dest_q;
  logic [3:0]   range_q;
  logic [7:0]   cfg_address_q;
  logic [1:0]   words_left_q;
  logic         message_ready_q;
  logic         outstanding_q;
  logic         held_event_sent_q;
  logic [127:0] route_q;

  // Bump cap and scrubber
  logic [13:0]  bump_count_q;
  logic [15:0]  scrub_timer_q;
  logic         scrub_due_q;
  logic [7:0]   scrub_set_q;
  logic [3:0]   scrub_ways_q;
  logic [3:0]   scrub_stale_q;
  logic [2:0]   inflight_valid_q;
  logic [1:0]   inflight_way_q [3];

  // Outgoing message registers
  logic         event_valid_q;
  logic [31:0]  event_word_q;
  logic         cfg_data_valid_q;
  logic [7:0]   cfg_data_address_q;
  logic [31:0]  cfg_data_value_q;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [3:0] word_opcode;
  logic       replies_free;
  logic       take_first;
  logic       take_more;
  logic       bump_op;
  logic       bump_allowed;
  logic       is_known;
  logic       held_event_load;

  assign word_opcode = word[31:28];
  assign replies_free = !event_valid_q && !cfg_data_valid_q;
  assign bump_op = opcode_q == CP_UPDATE || opcode_q == CP_INVALIDATE;
  assign bump_allowed = !bump_op || bump_count_q != BUMP_CAP;

  assign take_first = state_q == STATE_IDLE && !scrub_due_q && !message_ready_q && !outstanding_q && replies_free && word_valid;
  assign take_more = state_q == STATE_COLLECT && word_valid;
  assign word_pop = take_first || take_more;

  // A message is released from the crossing FIFO once it has taken effect:
  // at its write slot, at the configuration write, or when its reply has been
  // written whole toward cpout. Until then a core reset makes it read again.
  assign word_release = !rst && ((state_q == STATE_WRITE) || (take_more && opcode_q == CP_CFG_WRITE) || reply_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= 1'b0;
    end else if (word_release) begin
      outstanding_q <= 1'b0;
    end else if (take_first) begin
      outstanding_q <= 1'b1;
    end
  end

  // A held bump is announced once
  assign held_event_load = state_q == STATE_IDLE && !scrub_due_q && message_ready_q && !bump_allowed && !held_event_sent_q && !event_valid_q;
  assign is_known = word_opcode == CP_FILL || word_opcode == CP_UPDATE || word_opcode == CP_INVALIDATE || word_opcode == CP_CFG_WRITE || word_opcode == CP_CFG_READ;

  // --------------------------------------------------------------------------
  // Way choice for an install
  // --------------------------------------------------------------------------

  logic [3:0] way_valid;
  logic [1:0] match_way;
  logic [1:0] invalid_way;
  logic [1:0] chosen_way;
  logic [14:0] new_version;

  always_comb begin
    match_way = 2'd0;
    invalid_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      way_valid[way] = tag_word[32 * way + WAY_VALID_BIT];
      if (tag_match[way]) begin
        match_way = 2'(way);
      end
      if (!way_valid[way]) begin
        invalid_way = 2'(way);
      end
    end
    if (|tag_match) begin
      chosen_way = match_way;
    end else if (way_valid != 4'b1111) begin
      chosen_way = invalid_way;
    end else begin
      chosen_way = victim_way;
    end
  end

  assign new_version = opcode_q == CP_FILL ? gen_version : gen_version + 15'd1;

  // --------------------------------------------------------------------------
  // Scrub lane choice
  // --------------------------------------------------------------------------

  logic [1:0] scrub_way;
  logic       scrub_issue;
  logic [7:0] scrub_group;
  logic       scrub_drained;

  always_comb begin
    scrub_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (scrub_ways_q[way]) begin
        scrub_way = 2'(way);
      end
    end
  end

  assign scrub_issue = state_q == STATE_SCRUB_GEN && scrub_ways_q != 4'b0000;
  assign scrub_group = tag_word[32 * scrub_way + WAY_TAG_LSB + 8 +: 8];
  assign scrub_drained = scrub_ways_q == 4'b0000 && inflight_valid_q == 3'b000;

  // --------------------------------------------------------------------------
  // S1 slot
  // --------------------------------------------------------------------------

  logic write_install;

  assign write_install = state_q == STATE_WRITE && opcode_q != CP_INVALIDATE;

  always_comb begin
    slot_valid = 1'b0;
    slot_tag_ce = 1'b0;
    slot_tag_we = 1'b0;
    slot_gen_ce = 1'b0;
    slot_gen_we = 1'b0;
    slot_data_we = 4'b0000;
    slot_set = set_of(dest_q);
    slot_group = dest_q[23:16];
    slot_dest = dest_q;
    tag_write_way = 4'b0000;
    tag_write_entry = {1'b1, dest_q[23:8], new_version};
    tag_write_clear = 4'b0000;
    gen_wdata = {range_q, new_version};
    case (state_q)
      STATE_SWEEP: begin
        slot_valid = 1'b1;
        slot_tag_ce = 1'b1;
        slot_tag_we = 1'b1;
        slot_gen_ce = 1'b1;
        slot_gen_we = 1'b1;
        slot_set = sweep_index_q;
        slot_group = sweep_index_q;
        tag_write_clear = 4'b1111;
        gen_wdata = {default_range, 15'd0};
      end
      STATE_READ: begin
        slot_valid = 1'b1;
        slot_tag_ce = opcode_q != CP_INVALIDATE;
        slot_gen_ce = 1'b1;
      end
      STATE_WRITE: begin
        slot_valid = 1'b1;
        slot_tag_ce = write_install;
        slot_tag_we = write_install;
        slot_gen_ce = opcode_q != CP_FILL;
        slot_gen_we = opcode_q != CP_FILL;
        if (write_install) begin
          slot_data_we[chosen_way] = 1'b1;
        end
        tag_write_way[chosen_way] = 1'b1;
      end
      STATE_SCRUB_READ: begin
        slot_valid = 1'b1;
        slot_tag_ce = 1'b1;
        slot_set = scrub_set_q;
      end
      STATE_SCRUB_GEN: begin
        slot_valid = scrub_issue;
        slot_gen_ce = scrub_issue;
        slot_group = scrub_group;
      end
      STATE_SCRUB_WRITE: begin
        slot_valid = 1'b1;
        slot_tag_ce = 1'b1;
        slot_tag_we = 1'b1;
        slot_set = scrub_set_q;
        tag_write_clear = scrub_stale_q;
      end
      default: begin
      end
    endcase
  end

  assign data_wdata = route_q;
  assign install_valid = write_install;
  assign install_way = chosen_way;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [15:0] scrub_limit;
  logic        scrub_stale_now;

  assign scrub_limit = scrub_interval < 16'd16 ? 16'd15 : scrub_interval - 16'd1;
  assign scrub_stale_now = inflight_valid_q[2] && tag_word[32 * inflight_way_q[2] +: 15] != gen_version;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_SWEEP;
      sweep_index_q <= 8'd0;
      wait_q <= 1'b0;
      words_left_q <= 2'd0;
      message_ready_q <= 1'b0;
      held_event_sent_q <= 1'b0;
      bump_count_q <= 14'd0;
      scrub_timer_q <= 16'd0;
      scrub_due_q <= 1'b0;
      scrub_set_q <= 8'd0;
      scrub_ways_q <= 4'b0000;
      scrub_stale_q <= 4'b0000;
      inflight_valid_q <= 3'b000;
    end else begin
      inflight_valid_q <= {inflight_valid_q[1:0], scrub_issue};
      if (scrub_stale_now) begin
        scrub_stale_q[inflight_way_q[2]] <= 1'b1;
      end

      if (state_q != STATE_SWEEP) begin
        if (scrub_timer_q >= scrub_limit) begin
          scrub_timer_q <= 16'd0;
          scrub_due_q <= 1'b1;
        end else begin
          scrub_timer_q <= scrub_timer_q + 16'd1;
        end
      end

      case (state_q)
        STATE_SWEEP: begin
          sweep_index_q <= sweep_index_q + 8'd1;
          if (sweep_index_q == 8'hff) begin
            state_q <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (scrub_due_q) begin
            state_q <= STATE_SCRUB_READ;
          end else if (message_ready_q) begin
            if (bump_allowed) begin
              state_q <= STATE_READ;
            end else if (held_event_load) begin
              held_event_sent_q <= 1'b1;
            end
          end else if (take_first) begin
            if (word_opcode == CP_FILL || word_opcode == CP_UPDATE) begin
              words_left_q <= 2'd3;
              state_q <= STATE_COLLECT;
            end else if (word_opcode == CP_INVALIDATE) begin
              message_ready_q <= 1'b1;
            end else if (word_opcode == CP_CFG_WRITE) begin
              words_left_q <= 2'd0;
              state_q <= STATE_COLLECT;
            end
          end
        end

        STATE_COLLECT: begin
          if (take_more) begin
            words_left_q <= words_left_q - 2'd1;
            if (words_left_q == 2'd0) begin
              message_ready_q <= opcode_q != CP_CFG_WRITE;
              state_q <= STATE_IDLE;
            end
          end
        end

        STATE_READ: begin
          wait_q <= 1'b1;
          state_q <= STATE_WAIT;
        end

        STATE_WAIT: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          message_ready_q <= 1'b0;
          held_event_sent_q <= 1'b0;
          if (bump_op) begin
            bump_count_q <= bump_count_q + 14'd1;
          end
          state_q <= STATE_IDLE;
        end

        STATE_SCRUB_READ: begin
          scrub_due_q <= 1'b0;
          if (scrub_set_q == 8'd0) begin
            bump_count_q <= 14'd0;
          end
          wait_q <= 1'b1;
          state_q <= STATE_SCRUB_WAIT;
        end

        STATE_SCRUB_WAIT: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= STATE_SCRUB_LOAD;
          end
        end

        STATE_SCRUB_LOAD: begin
          for (int way = 0; way < 4; way++) begin
            scrub_ways_q[way] <= tag_word[32 * way + WAY_VALID_BIT];
          end
          scrub_stale_q <= 4'b0000;
          state_q <= STATE_SCRUB_GEN;
        end

        STATE_SCRUB_GEN: begin
          if (scrub_issue) begin
            scrub_ways_q[scrub_way] <= 1'b0;
          end else if (scrub_drained) begin
            if (scrub_stale_q != 4'b0000) begin
              state_q <= STATE_SCRUB_WRITE;
            end else begin
              scrub_set_q <= scrub_set_q + 8'd1;
              state_q <= STATE_IDLE;
            end
          end
        end

        STATE_SCRUB_WRITE: begin
          scrub_set_q <= scrub_set_q + 8'd1;
          state_q <= STATE_IDLE;
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Lane of each scrub generation read in flight
  always_ff @(posedge clk) begin
    inflight_way_q[0] <= scrub_way;
    inflight_way_q[1] <= inflight_way_q[0];
    inflight_way_q[2] <= inflight_way_q[1];
  end

  // --------------------------------------------------------------------------
  // Message fields
  // --------------------------------------------------------------------------

  logic route_clk;

  always_ff @(posedge clk) begin
    if (take_first) begin
      opcode_q <= word_opcode;
      range_q <= word[27:24];
      cfg_address_q <= word[7:0];
      if (word_opcode == CP_INVALIDATE) begin
        dest_q <= {word[7:0], 16'd0};
      end else begin
        dest_q <= word[23:0];
      end
    end
  end

  // Path words shift in from the top, so path 0 ends in bits 31:0.
  ce_icg u_route_gate (
    .clk         (clk),
    .enable      (take_more),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    route_q <= {word, route_q[127:32]};
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  assign cfg_write_valid = take_more && opcode_q == CP_CFG_WRITE;
  assign cfg_write_address = cfg_address_q;
  assign cfg_write_data = word;
  assign cfg_read_address = word[7:0];

  // --------------------------------------------------------------------------
  // Outgoing messages
  // --------------------------------------------------------------------------


  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
      cfg_data_valid_q <= 1'b0;
    end else begin
      if (take_first && !is_known) begin
        event_valid_q <= 1'b1;
      end else if (held_event_load) begin
        event_valid_q <= 1'b1;
      end else if (event_ack) begin
        event_valid_q <= 1'b0;
      end
      if (take_first && word_opcode == CP_CFG_READ) begin
        cfg_data_valid_q <= 1'b1;
      end else if (cfg_data_ack) begin
        cfg_data_valid_q <= 1'b0;
      end
    end
  end

  logic event_finishes_q;

  always_ff @(posedge clk) begin
    if (take_first && !is_known) begin
      event_word_q <= {CP_EVENT, EVENT_MALFORMED, word[23:0]};
      event_finishes_q <= 1'b1;
    end else if (held_event_load) begin
      event_word_q <= {CP_EVENT, EVENT_BUMP_HELD, 16'd0, dest_q[23:16]};
      event_finishes_q <= 1'b0;
    end
    if (take_first) begin
      cfg_data_address_q <= word[7:0];
      cfg_data_value_q <= cfg_read_data;
    end
  end

  assign event_valid = event_valid_q;
  assign event_word = event_word_q;
  assign event_finishes = event_finishes_q;
  assign cfg_data_valid = cfg_data_valid_q;
  assign cfg_data_address = cfg_data_address_q;
  assign cfg_data_value = cfg_data_value_q;

  // --------------------------------------------------------------------------
  // Broadcast in the write slot's S2 cycle
  // --------------------------------------------------------------------------

  logic        bcast_group_valid_q;
  logic [7:0]  bcast_group_q;
  logic        bcast_dest_valid_q;
  logic [23:0] bcast_dest_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_group_valid_q <= 1'b0;
      bcast_dest_valid_q <= 1'b0;
    end else begin
      bcast_group_valid_q <= state_q == STATE_WRITE && bump_op;
      bcast_dest_valid_q <= write_install;
    end
  end

  always_ff @(posedge clk) begin
    bcast_group_q <= dest_q[23:16];
    bcast_dest_q <= dest_q;
  end

  assign bcast_group_valid = bcast_group_valid_q;
  assign bcast_group = bcast_group_q;
  assign bcast_dest_valid = bcast_dest_valid_q;
  assign bcast_dest = bcast_dest_q;
  assign sweep_busy = state_q == STATE_SWEEP;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!take_first || word_first)
        else $error("update engine: message starts without a first word");
      assert (!take_more || !word_first)
        else $error("update engine: first word inside a message");
      assert (!(state_q == STATE_WRITE && bump_op && bump_count_q == BUMP_CAP))
        else $error("update engine: bump past the cap of one pass");
      assert (!(event_ack && !event_valid_q) && !(cfg_data_ack && !cfg_data_valid_q))
        else $error("update engine: reply taken that was not offered");
      assert (!word_release || outstanding_q || take_more)
        else $error("update engine: release without a message taken");
    end
  end

endmodule
