// ----------------------------------------------------------------------------
// ce_commit.sv  Stale check, commit and descriptor assembly
// ----------------------------------------------------------------------------

module ce_commit
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Close reads of the connection table
  input  logic         s1_conn_read,
  input  logic [8:0]   s1_conn_id,
  output logic [63:0]  s4_record,

  // S6 slot
  input  logic         s6_valid,
  input  slot_t        s6_slot,
  input  logic         s6_stale,
  input  logic         s6_conflict,
  input  logic         s6_took_id,
  input  logic [8:0]   s6_id,
  input  logic [14:0]  s6_version,
  input  logic [103:0] s6_payload,
  input  logic [2:0]   s6_count,
  input  logic [3:0][1:0] s6_source,
  input  logic [3:0]   s6_used,

  // S7 inputs from the split and the ID allocator
  input  logic [3:0][15:0] s7_length,
  input  logic         close_committed,
  input  logic [2:0]   close_count,

  // Group bump in this cycle
  input  logic         bcast_group_valid,
  input  logic [7:0]   bcast_group,

  // Stale open back to the pending table
  output logic         stale_valid,
  output logic [23:0]  stale_dest,
  output logic [15:0]  stale_tenant,
  output logic [19:0]  stale_tag,
  input  logic         stale_accept,
  output logic         stale_parked,

  // ID allocator updates
  output logic         open_commit,
  output logic [8:0]   open_commit_id,
  output logic [2:0]   open_commit_count,
  output logic         open_return,
  output logic [8:0]   open_return_id,
  output logic         close_commit,
  output logic [8:0]   close_commit_id,

  // Sequence number seed
  input  logic [31:0]  isn_seed,
  input  logic         isn_load,

  // Descriptor FIFO
  output logic         desc_push,
  output logic [255:0] desc_push_data
);

  // --------------------------------------------------------------------------
  // S2 address registers beside the connection macros
  // --------------------------------------------------------------------------

  logic       conn_read_valid_q;
  logic [8:0] conn_read_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      conn_read_valid_q <= 1'b0;
    end else begin
      conn_read_valid_q <= s1_conn_read;
    end
  end

  always_ff @(posedge clk) begin
    conn_read_id_q <= s1_conn_id;
  end

  // --------------------------------------------------------------------------
  // S7 slot
  // --------------------------------------------------------------------------

  logic           s7_valid_q;
  slot_t          s7_slot_q;
  logic           s7_stale_q;
  logic           s7_conflict_q;
  logic           s7_took_id_q;
  logic [8:0]     s7_id_q;
  logic [14:0]    s7_version_q;
  logic [103:0]   s7_payload_q;
  logic [2:0]     s7_count_q;
  logic [3:0][1:0] s7_source_q;
  logic [3:0]     s7_used_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid_q <= 1'b0;
      s7_took_id_q <= 1'b0;
    end else begin
      s7_valid_q <= s6_valid;
      s7_took_id_q <= s6_took_id;
    end
  end

  always_ff @(posedge clk) begin
    s7_slot_q <= s6_slot;
    s7_stale_q <= s6_stale;
    s7_conflict_q <= s6_conflict;
    s7_id_q <= s6_id;
    s7_version_q <= s6_version;
    s7_payload_q <= s6_payload;
    s7_count_q <= s6_count;
    s7_source_q <= s6_source;
    s7_used_q <= s6_used;
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------

  logic       is_open;
  logic       is_close;
  logic       live_open;
  logic       stale;
  logic       replay;
  logic [3:0] status;
  logic [15:0] record_tenant;

  assign is_open = s7_valid_q && s7_slot_q.kind == KIND_OPEN;
  assign is_close = s7_valid_q && s7_slot_q.kind == KIND_CLOSE;
  assign live_open = is_open && s7_slot_q.status != STATUS_BUSY;
  assign stale = s7_stale_q || (bcast_group_valid && s7_slot_q.dest[23:16] == bcast_group);
  assign replay = live_open && stale;
  assign record_tenant = s7_payload_q[39:24];

  always_comb begin
    status = s7_slot_q.status;
    if (is_close) begin
      if (!close_committed || s7_conflict_q) begin
        status = STATUS_NOT_OPEN;
      end else if (record_tenant != s7_slot_q.tenant) begin
        status = STATUS_TENANT;
      end else begin
        status = STATUS_OK;
      end
    end else if (replay) begin
      status = STATUS_BUSY;
    end
  end

  assign stale_valid = replay;
  assign stale_dest = s7_slot_q.dest;
  assign stale_tenant = s7_slot_q.tenant;
  assign stale_tag = s7_slot_q.tag;
  assign stale_parked = replay && stale_accept;

  assign open_commit = live_open && !stale && status == STATUS_OK;
  assign open_commit_id = s7_id_q;
  assign open_commit_count = s7_count_q;
  assign open_return = s7_took_id_q && !open_commit;
  assign open_return_id = s7_id_q;
  assign close_commit = is_close && status == STATUS_OK;
  assign close_commit_id = s7_id_q;

  // --------------------------------------------------------------------------
  // Initial sequence number
  // --------------------------------------------------------------------------

  logic [31:0] isn_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      isn_q <= 32'd0;
    end else if (isn_load) begin
      isn_q <= isn_seed;
    end else if (open_commit) begin
      isn_q <= isn_q + 32'h0001_0000;
    end
  end

  // --------------------------------------------------------------------------
  // Kept paths in packing order
  // --------------------------------------------------------------------------

  logic [3:0][41:0] packed_path;
  logic [23:0]      packed_egress;

  always_comb begin
    logic [41:0] one_path;
    for (int slot = 0; slot < 4; slot++) begin
      if (s7_used_q[slot]) begin
        one_path = {s7_payload_q[26 * s7_source_q[slot] +: 26], s7_length[s7_source_q[slot]]};
      end else begin
        one_path = '0;
      end
      packed_path[slot] = one_path;
      packed_egress[6 * slot +: 6] = one_path[41:36];
    end
  end

  // --------------------------------------------------------------------------
  // Connection table
  // --------------------------------------------------------------------------

  ce_conn_table u_conn (
    .clk           (clk),
    .rst           (rst),
    .read_valid    (conn_read_valid_q),
    .read_id       (conn_read_id_q),
    .read_record_q (s4_record),
    .write_valid   (open_commit),
    .write_id      (s7_id_q),
    .write_record  ({s7_slot_q.dest, s7_slot_q.tenant, packed_egress})
  );

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  always_comb begin
    desc_push_data = '0;
    desc_push_data[255:254] = s7_slot_q.opcode;
    desc_push_data[253:250] = status;
    desc_push_data[240:221] = s7_slot_q.tag;
    if (is_close) begin
      desc_push_data[249:241] = s7_id_q;
    end
    if (is_open && status == STATUS_OK) begin
      desc_push_data[249:241] = s7_id_q;
      desc_push_data[220:206] = s7_version_q;
      desc_push_data[205:203] = s7_count_q;
      desc_push_data[202:171] = isn_q;
      desc_push_data[167:0] = packed_path;
    end
    if (is_close && status == STATUS_OK) begin
      desc_push_data[220:197] = s7_payload_q[63:40];
      desc_push_data[196:181] = record_tenant;
      desc_push_data[180:178] = close_count;
      desc_push_data[177:154] = s7_payload_q[23:0];
    end
  end

  assign desc_push = s7_valid_q && !stale_parked;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!open_commit || s7_took_id_q)
        else $error("commit: open commits without an ID");
      assert (!open_commit || (s7_count_q != 3'd0 && s7_count_q <= 3'd4))
        else $error("commit: open commits with no kept path");
      assert (!(close_commit && close_count == 3'd0))
        else $error("commit: closed connection had no path count");
    end
  end

endmodule
