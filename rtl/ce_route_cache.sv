// ----------------------------------------------------------------------------
// ce_route_cache.sv  Route cache read, hit check and way select
// ----------------------------------------------------------------------------

module ce_route_cache
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // S1 slot
  input  logic         s1_valid,
  input  slot_t        s1_slot,
  input  logic         s1_engine,
  input  logic         s1_sweep,
  input  logic         s1_tag_ce,
  input  logic         s1_tag_we,
  input  logic         s1_gen_ce,
  input  logic         s1_gen_we,
  input  logic [3:0]   s1_data_ce,
  input  logic [3:0]   s1_data_we,
  input  logic [7:0]   s1_set,
  input  logic [7:0]   s1_group,

  // Update engine write data
  input  logic [3:0]   tag_write_way,
  input  logic [31:0]  tag_write_entry,
  input  logic [3:0]   tag_write_clear,
  input  logic [GEN_BITS-1:0] gen_wdata,
  input  logic [127:0] data_wdata,

  // Write-slot broadcast
  input  logic         bcast_group_valid,
  input  logic [7:0]   bcast_group,
  input  logic         bcast_dest_valid,
  input  logic [23:0]  bcast_dest,

  // Open commit seen by closes in flight
  input  logic         commit_open_valid,
  input  logic [8:0]   commit_open_id,

  // S4 slot
  output logic         s4_valid,
  output slot_t        s4_slot,
  output logic         s4_open,
  output logic         s4_hit,
  output logic         s4_stale,
  output logic         s4_installed,
  output logic         s4_conflict,
  output logic [127:0] s4_route,
  output logic [14:0]  s4_version,
  output logic [3:0]   s4_range_exp,

  // Update engine view of its own read slot in S4
  output logic [127:0] engine_tag_word,
  output logic [3:0]   engine_tag_match,
  output logic [14:0]  engine_gen_version,
  output logic [1:0]   engine_victim,
  input  logic         install_valid,
  input  logic [1:0]   install_way
);

  // --------------------------------------------------------------------------
  // S2 address registers beside the tag and generation macros
  // --------------------------------------------------------------------------

  logic         tag_ce_q;
  logic         tag_we_q;
  logic [7:0]   tag_addr_q;
  logic [3:0]   tag_write_way_q;
  logic [31:0]  tag_write_entry_q;
  logic [3:0]   tag_write_clear_q;
  logic         gen_ce_q;
  logic         gen_we_q;
  logic [7:0]   gen_addr_q;
  logic [GEN_BITS-1:0] gen_wdata_q;
  logic [127:0] tag_wdata;

  // Tag word of the update engine's own read, captured in S3 below
  logic [127:0] tag_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ce_q <= 1'b0;
      tag_we_q <= 1'b0;
      gen_ce_q <= 1'b0;
      gen_we_q <= 1'b0;
    end else begin
      tag_ce_q <= s1_tag_ce;
      tag_we_q <= s1_tag_we;
      gen_ce_q <= s1_gen_ce;
      gen_we_q <= s1_gen_we;
    end
  end

  // Each address copy loads only with its own chip enable, which also keeps
  // synthesis from merging the copies placed beside different macros.
  always_ff @(posedge clk) begin
    if (s1_tag_ce) begin
      tag_addr_q <= s1_set;
    end
    if (s1_gen_ce) begin
      gen_addr_q <= s1_group;
    end
    if (s1_tag_we) begin
      tag_write_way_q <= tag_write_way;
      tag_write_entry_q <= tag_write_entry;
      tag_write_clear_q <= tag_write_clear;
    end
    if (s1_gen_we) begin
      gen_wdata_q <= gen_wdata;
    end
  end

  // Tag write word, a read-modify-write of the update engine's own tag word.
  // A clear of every way writes a zero word, which is also how the sweep writes.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (tag_write_way_q[way]) begin
        tag_wdata[32 * way +: 32] = tag_write_entry_q;
      end else if (tag_write_clear_q == 4'b1111) begin
        tag_wdata[32 * way +: 32] = 32'd0;
      end else begin
        tag_wdata[32 * way +: 32] = tag_word_q[32 * way +: 32];
        tag_wdata[32 * way + WAY_VALID_BIT] = tag_word_q[32 * way + WAY_VALID_BIT] && !tag_write_clear_q[way];
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2 address registers beside each data macro
  // --------------------------------------------------------------------------

  logic [3:0]   data_ce_q;
  logic [3:0]   data_we_q;
  logic [7:0]   data_addr_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ce_q <= 4'b0000;
      data_we_q <= 4'b0000;
    end else begin
      data_ce_q <= s1_data_ce;
      data_we_q <= s1_data_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (s1_data_ce[way]) begin
        data_addr_q[way] <= s1_set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2 slot
  // --------------------------------------------------------------------------

  logic         s2_valid_q;
  slot_t        s2_slot_q;
  logic         s2_open_q;
  logic         s2_engine_tag_read_q;
  logic         s2_sweep_q;
  logic         s3_conflict_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
      s2_open_q <= 1'b0;
      s2_engine_tag_read_q <= 1'b0;
      s2_sweep_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
      s2_open_q <= s1_valid && s1_slot.kind == KIND_OPEN;
      s2_engine_tag_read_q <= s1_engine && s1_tag_ce && !s1_tag_we;
      s2_sweep_q <= s1_sweep;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot_q <= s1_slot;
  end

  assign s3_conflict_d = commit_open_valid && s2_slot_q.kind == KIND_CLOSE && s2_slot_q.dest[8:0] == commit_open_id;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [127:0] tag_rdata;
  // The generation entry uses 19 of the macro's 32 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  gen_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] data_rdata [4];

  ce_sram_256x128 u_tag_sram (
    .clk   (clk),
    .ce    (tag_ce_q),
    .we    (tag_we_q),
    .addr  (tag_addr_q),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  ce_sram_256x32 u_gen_sram (
    .clk   (clk),
    .ce    (gen_ce_q),
    .we    (gen_we_q),
    .addr  (gen_addr_q),
    .wdata ({{(32 - GEN_BITS){1'b0}}, gen_wdata_q}),
    .rdata (gen_rdata)
  );

  ce_sram_256x128 u_data_sram0 (
    .clk   (clk),
    .ce    (data_ce_q[0]),
    .we    (data_we_q[0]),
    .addr  (data_addr_q[0]),
    .wdata (data_wdata),
    .rdata (data_rdata[0])
  );

  ce_sram_256x128 u_data_sram1 (
    .clk   (clk),
    .ce    (data_ce_q[1]),
    .we    (data_we_q[1]),
    .addr  (data_addr_q[1]),
    .wdata (data_wdata),
    .rdata (data_rdata[1])
  );

  ce_sram_256x128 u_data_sram2 (
    .clk   (clk),
    .ce    (data_ce_q[2]),
    .we    (data_we_q[2]),
    .addr  (data_addr_q[2]),
    .wdata (data_wdata),
    .rdata (data_rdata[2])
  );

  ce_sram_256x128 u_data_sram3 (
    .clk   (clk),
    .ce    (data_ce_q[3]),
    .we    (data_we_q[3]),
    .addr  (data_addr_q[3]),
    .wdata (data_wdata),
    .rdata (data_rdata[3])
  );

  // --------------------------------------------------------------------------
  // S3 slot
  // --------------------------------------------------------------------------

  logic         s3_valid_q;
  slot_t        s3_slot_q;
  logic         s3_open_q;
  logic [7:0]   s3_set_q;
  logic         s3_engine_tag_read_q;
  logic         s3_sweep_q;
  logic         s3_gen_read_q;
  logic [3:0]   s3_data_read_q;
  logic         s3_conflict_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
      s3_open_q <= 1'b0;
      s3_engine_tag_read_q <= 1'b0;
      s3_sweep_q <= 1'b0;
      s3_gen_read_q <= 1'b0;
      s3_data_read_q <= 4'b0000;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_open_q <= s2_open_q;
      s3_engine_tag_read_q <= s2_engine_tag_read_q;
      s3_sweep_q <= s2_sweep_q;
      s3_gen_read_q <= gen_ce_q && !gen_we_q;
      s3_data_read_q <= data_ce_q & ~data_we_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot_q <= s2_slot_q;
    s3_set_q <= tag_addr_q;
    s3_conflict_q <= s3_conflict_d;
  end

  // --------------------------------------------------------------------------
  // S3 hit check beside the tag macro
  // --------------------------------------------------------------------------

  logic [3:0]   tag_equal;
  logic [3:0]   way_hit;
  logic [3:0]   way_hit_q;
  logic [3:0]   tag_match_q;
  logic [GEN_BITS-1:0] gen_word_q;
  logic         tag_word_clk;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_equal[way] = tag_rdata[32 * way + WAY_VALID_BIT] && tag_rdata[32 * way + WAY_TAG_LSB +: 16] == s3_slot_q.dest[23:8];
      way_hit[way] = s3_open_q && tag_equal[way] && tag_rdata[32 * way +: 15] == gen_rdata[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way_hit_q <= 4'b0000;
      tag_match_q <= 4'b0000;
    end else begin
      way_hit_q <= way_hit;
      tag_match_q <= s3_engine_tag_read_q ? tag_equal : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_gen_read_q) begin
      gen_word_q <= gen_rdata[GEN_BITS-1:0];
    end
  end

  // Whole tag word for the update engine
  ce_icg u_tag_word_gate (
    .clk         (clk),
    .enable      (s3_engine_tag_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_word_clk)
  );

  always_ff @(posedge tag_word_clk) begin
    tag_word_q <= tag_rdata;
  end

  // --------------------------------------------------------------------------
  // S3 capture beside each data macro
  // --------------------------------------------------------------------------

  logic [127:0] data_capture [4];

  for (genvar way = 0; way < 4; way++) begin : capture
    logic         gated_clk;
    logic [127:0] way_data_q;

    ce_icg u_capture_gate (
      .clk         (clk),
      .enable      (s3_data_read_q[way]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      way_data_q <= data_rdata[way];
    end

    assign data_capture[way] = way_data_q;
  end

  // --------------------------------------------------------------------------
  // S4 slot
  // --------------------------------------------------------------------------

  logic         s4_valid_q;
  slot_t        s4_slot_q;
  logic         s4_open_q;
  logic         s4_sweep_q;
  logic [7:0]   s4_set_q;
  logic         s4_stale_q;
  logic         s4_installed_q;
  logic         s4_conflict_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid_q <= 1'b0;
      s4_open_q <= 1'b0;
      s4_sweep_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
      s4_open_q <= s3_open_q;
      s4_sweep_q <= s3_sweep_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot_q <= s3_slot_q;
    s4_set_q <= s3_set_q;
    s4_stale_q <= bcast_group_valid && s3_slot_q.dest[23:16] == bcast_group;
    s4_installed_q <= bcast_dest_valid && s3_slot_q.dest == bcast_dest;
    s4_conflict_q <= s3_conflict_q || (commit_open_valid && s3_slot_q.kind == KIND_CLOSE && s3_slot_q.dest[8:0] == commit_open_id);
  end

  // --------------------------------------------------------------------------
  // S4 way select toward the centre
  // --------------------------------------------------------------------------

  always_comb begin
    s4_route = '0;
    for (int way = 0; way < 4; way++) begin
      s4_route = s4_route | (data_capture[way] & {128{way_hit_q[way]}});
    end
  end

  assign s4_valid = s4_valid_q;
  assign s4_slot = s4_slot_q;
  assign s4_open = s4_open_q;
  assign s4_hit = |way_hit_q;
  assign s4_version = gen_word_q[14:0];
  assign s4_range_exp = gen_word_q[18:15];
  assign s4_stale = s4_stale_q || (bcast_group_valid && s4_slot_q.dest[23:16] == bcast_group);
  assign s4_installed = s4_installed_q || (bcast_dest_valid && s4_slot_q.dest == bcast_dest);
  assign s4_conflict = s4_conflict_q || (commit_open_valid && s4_slot_q.kind == KIND_CLOSE && s4_slot_q.dest[8:0] == commit_open_id);

  // --------------------------------------------------------------------------
  // Replacement state
  // --------------------------------------------------------------------------

  logic         touch_valid;
  logic [1:0]   touch_way;
  logic [1:0]   hit_way;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (way_hit_q[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  assign touch_valid = (s4_open_q && s4_hit) || install_valid || s4_sweep_q;
  assign touch_way = install_valid ? install_way : hit_way;

  ce_plru u_plru (
    .clk         (clk),
    .read_set    (s3_set_q),
    .victim_way  (engine_victim),
    .touch_valid (touch_valid),
    .touch_clear (s4_sweep_q),
    .touch_set   (s4_set_q),
    .touch_way   (touch_way)
  );

  assign engine_tag_word = tag_word_q;
  assign engine_tag_match = tag_match_q;
  assign engine_gen_version = gen_word_q[14:0];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((way_hit_q & (way_hit_q - 4'd1)) == 4'b0000)
        else $error("route cache: more than one way hit");
      assert ((tag_match_q & (tag_match_q - 4'd1)) == 4'b0000)
        else $error("route cache: one tag held twice in a set");
      assert (!(install_valid && s4_open_q))
        else $error("route cache: install and open share S4");
      assert (!s2_open_q || (tag_ce_q && !tag_we_q && gen_ce_q && !gen_we_q && data_ce_q == 4'b1111 && data_we_q == 4'b0000))
        else $error("route cache: open in S2 without a full read");
    end
  end

endmodule
