// ----------------------------------------------------------------------------
// ce_path_select.sv  Health mask, ID take and path packing
// ----------------------------------------------------------------------------

module ce_path_select
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Port health
  input  logic [63:0]  health_vec,

  // S4 slot
  input  logic         s4_valid,
  input  slot_t        s4_slot,
  input  logic         s4_open,
  input  logic         s4_hit,
  input  logic         s4_stale,
  input  logic         s4_conflict,
  input  logic         s4_parked,
  input  logic [127:0] s4_route,
  input  logic [14:0]  s4_version,
  input  logic [3:0]   s4_range_exp,
  input  logic [63:0]  s4_record,

  // Broadcasts
  input  logic         bcast_group_valid,
  input  logic [7:0]   bcast_group,
  input  logic         commit_open_valid,
  input  logic [8:0]   commit_open_id,

  // Connection ID queue
  input  logic         take_available,
  input  logic [8:0]   take_id,
  output logic         take,

  // Sequence split
  output logic         split_valid,
  output logic [3:0]   split_keep,
  output logic [3:0][4:0] split_weight,
  output logic [3:0]   split_range_exp,

  // S6 slot
  output logic         s6_valid,
  output slot_t        s6_slot,
  output logic         s6_stale,
  output logic         s6_conflict,
  output logic         s6_took_id,
  output logic [8:0]   s6_id,
  output logic [14:0]  s6_version,
  output logic [103:0] s6_payload,
  output logic [2:0]   s6_count,
  output logic [3:0][1:0] s6_source,
  output logic [3:0]   s6_used
);

  // --------------------------------------------------------------------------
  // Health register at the pins
  // --------------------------------------------------------------------------

  logic [63:0] health_q;

  always_ff @(posedge clk) begin
    health_q <= health_vec;
  end

  // --------------------------------------------------------------------------
  // S5 slot
  // --------------------------------------------------------------------------

  logic         s5_valid_q;
  slot_t        s5_slot_q;
  logic         s5_stale_q;
  logic         s5_conflict_q;
  logic [127:0] s5_route_q;
  logic [14:0]  s5_version_q;
  logic [3:0]   s5_range_exp_q;
  slot_t        s5_slot_d;

  always_comb begin
    s5_slot_d = s4_slot;
    if (s4_open && !s4_hit) begin
      s5_slot_d.status = STATUS_BUSY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid && !s4_parked;
    end
  end

  always_ff @(posedge clk) begin
    s5_slot_q <= s5_slot_d;
    s5_stale_q <= s4_stale;
    s5_conflict_q <= s4_conflict;
    s5_version_q <= s4_version;
    s5_range_exp_q <= s4_range_exp;
    if (s4_slot.kind == KIND_CLOSE) begin
      s5_route_q <= {64'd0, s4_record};
    end else begin
      s5_route_q <= s4_route;
    end
  end

  // --------------------------------------------------------------------------
  // S5 health mask and ID take
  // --------------------------------------------------------------------------

  logic [3:0] keep;
  logic       live_open;
  slot_t      s6_slot_d;
  logic       s5_stale;
  logic       s5_conflict;

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      keep[path] = s5_route_q[32 * path + 31] && s5_route_q[32 * path +: 5] != 5'd0 && health_q[s5_route_q[32 * path + 25 +: 6]];
      split_weight[path] = s5_route_q[32 * path +: 5];
    end
  end

  assign live_open = s5_valid_q && s5_slot_q.kind == KIND_OPEN && s5_slot_q.status == STATUS_OK;
  assign take = live_open && keep != 4'b0000 && take_available;

  assign split_valid = live_open;
  assign split_keep = keep;
  assign split_range_exp = s5_range_exp_q;

  always_comb begin
    s6_slot_d = s5_slot_q;
    if (live_open && keep == 4'b0000) begin
      s6_slot_d.status = STATUS_NO_PATH;
    end else if (live_open && !take_available) begin
      s6_slot_d.status = STATUS_NO_ID;
    end
  end

  assign s5_stale = s5_stale_q || (bcast_group_valid && s5_slot_q.dest[23:16] == bcast_group);
  assign s5_conflict = s5_conflict_q || (commit_open_valid && s5_slot_q.kind == KIND_CLOSE && s5_slot_q.dest[8:0] == commit_open_id);

  // --------------------------------------------------------------------------
  // S6 slot
  // --------------------------------------------------------------------------

  logic         s6_valid_q;
  slot_t        s6_slot_q;
  logic         s6_stale_q;
  logic         s6_conflict_q;
  logic         s6_took_id_q;
  logic [8:0]   s6_id_q;
  logic [14:0]  s6_version_q;
  logic [3:0]   s6_keep_q;
  logic [103:0] s6_payload_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid_q <= 1'b0;
      s6_took_id_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid_q;
      s6_took_id_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    s6_slot_q <= s6_slot_d;
    s6_stale_q <= s5_stale;
    s6_conflict_q <= s5_conflict;
    s6_version_q <= s5_version_q;
    s6_keep_q <= keep;
    if (s5_slot_q.kind == KIND_CLOSE) begin
      s6_id_q <= s5_slot_q.dest[8:0];
      s6_payload_q <= {40'd0, s5_route_q[63:0]};
    end else begin
      s6_id_q <= take_id;
      for (int path = 0; path < 4; path++) begin
        s6_payload_q[26 * path +: 26] <= s5_route_q[32 * path + 5 +: 26];
      end
    end
  end

  // --------------------------------------------------------------------------
  // S6 packing order of the kept paths
  // --------------------------------------------------------------------------

  always_comb begin
    s6_count = 3'd0;
    s6_source = '0;
    s6_used = 4'b0000;
    for (int path = 0; path < 4; path++) begin
      if (s6_keep_q[path]) begin
        s6_source[s6_count[1:0]] = 2'(path);
        s6_used[s6_count[1:0]] = 1'b1;
        s6_count = s6_count + 3'd1;
      end
    end
  end

  assign s6_valid = s6_valid_q;
  assign s6_slot = s6_slot_q;
  assign s6_stale = s6_stale_q || (bcast_group_valid && s6_slot_q.dest[23:16] == bcast_group);
  assign s6_conflict = s6_conflict_q || (commit_open_valid && s6_slot_q.kind == KIND_CLOSE && s6_slot_q.dest[8:0] == commit_open_id);
  assign s6_took_id = s6_took_id_q;
  assign s6_id = s6_id_q;
  assign s6_version = s6_version_q;
  assign s6_payload = s6_payload_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s6_took_id_q && s6_slot_q.status != STATUS_OK))
        else $error("path select: rejected open holds an ID");
    end
  end

endmodule
