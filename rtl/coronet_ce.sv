// ----------------------------------------------------------------------------
// coronet_ce.sv  Connection-setup engine top level
// ----------------------------------------------------------------------------

module coronet_ce
  import ce_pkg::*;
#(
  parameter int PENDING_DEPTH = 16
) (
  input  logic         clk_core,
  input  logic         clk_cp,
  input  logic         rst_core_n,
  input  logic         rst_cp_n,

  // Transport requests
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  // Open descriptors
  output logic         desc_valid,
  output logic [255:0] desc_data,
  input  logic         desc_ready,

  // Port health
  input  logic [63:0]  health_vec,

  // Control-plane stream
  input  logic         cpin_valid,
  input  logic [31:0]  cpin_data,
  output logic         cpin_ready,
  output logic         cpout_valid,
  output logic [31:0]  cpout_data,
  input  logic         cpout_ready,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after synthesis.
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic core_port_rst;
  logic cp_rst;
  logic cp_port_rst;

  ce_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (core_rst),
    .port_rst    (core_port_rst)
  );

  ce_reset_sync u_cp_reset (
    .clk         (clk_cp),
    .rst_n_async (rst_cp_n),
    .rst         (cp_rst),
    .port_rst    (cp_port_rst)
  );

  // --------------------------------------------------------------------------
  // Control-plane crossing
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word;
  logic        word_first;
  logic        word_pop;
  logic        word_release;
  logic        msg_push;
  logic [31:0] msg_word;
  logic        msg_last;
  logic        msg_ready;
  logic        cp_in_reset;
  logic        sweep_busy;

  ce_cp_bridge u_bridge (
    .clk_core          (clk_core),
    .core_rst          (core_rst),
    .clk_cp            (clk_cp),
    .cp_rst            (cp_rst),
    .cp_port_rst       (cp_port_rst),
    .cpin_valid        (cpin_valid),
    .cpin_data         (cpin_data),
    .cpin_ready        (cpin_ready),
    .cpout_valid       (cpout_valid),
    .cpout_data        (cpout_data),
    .cpout_ready       (cpout_ready),
    .core_word_valid   (word_valid),
    .core_word         (word),
    .core_word_first   (word_first),
    .core_word_pop     (word_pop),
    .core_word_release (word_release),
    .core_msg_push     (msg_push),
    .core_msg_word     (msg_word),
    .core_msg_last     (msg_last),
    .core_msg_ready    (msg_ready),
    .cp_in_reset_core  (cp_in_reset),
    .core_sweep_busy   (sweep_busy)
  );

  // --------------------------------------------------------------------------
  // Request input and issue
  // --------------------------------------------------------------------------

  logic        request_valid;
  logic [61:0] request_word;
  logic        request_pop;

  ce_request_input u_request (
    .clk           (clk_core),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .accept_enable (!sweep_busy),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .head_valid    (request_valid),
    .head_word     (request_word),
    .pop           (request_pop)
  );

  logic         replay_valid;
  logic         replay_reject;
  logic [23:0]  replay_dest;
  logic [15:0]  replay_tenant;
  logic [19:0]  replay_tag;
  logic         replay_take;

  logic         engine_valid;
  logic         engine_tag_ce;
  logic         engine_tag_we;
  logic         engine_gen_ce;
  logic         engine_gen_we;
  logic [3:0]   engine_data_we;
  logic [7:0]   engine_set;
  logic [7:0]   engine_group;
  logic [23:0]  engine_dest;
  logic [3:0]   engine_tag_write_way;
  logic [31:0]  engine_tag_write_entry;
  logic [3:0]   engine_tag_write_clear;
  logic [GEN_BITS-1:0] engine_gen_wdata;
  logic [127:0] engine_data_wdata;

  logic         desc_popped;
  logic         miss_parked;
  logic         stale_parked;

  logic         s1_valid;
  slot_t        s1_slot;
  logic         s1_engine;
  logic         s1_sweep;
  logic         s1_tag_ce;
  logic         s1_tag_we;
  logic         s1_gen_ce;
  logic         s1_gen_we;
  logic [3:0]   s1_data_ce;
  logic [3:0]   s1_data_we;
  logic [7:0]   s1_set;
  logic [7:0]   s1_group;
  logic         s1_conn_read;
  logic [8:0]   s1_conn_id;

  ce_issue u_issue (
    .clk            (clk_core),
    .rst            (core_rst),
    .request_valid  (request_valid),
    .request_word   (request_word),
    .request_pop    (request_pop),
    .replay_valid   (replay_valid),
    .replay_reject  (replay_reject),
    .replay_dest    (replay_dest),
    .replay_tenant  (replay_tenant),
    .replay_tag     (replay_tag),
    .replay_take    (replay_take),
    .engine_valid   (engine_valid),
    .engine_sweep   (sweep_busy),
    .engine_tag_ce  (engine_tag_ce),
    .engine_tag_we  (engine_tag_we),
    .engine_gen_ce  (engine_gen_ce),
    .engine_gen_we  (engine_gen_we),
    .engine_data_we (engine_data_we),
    .engine_set     (engine_set),
    .engine_group   (engine_group),
    .engine_dest    (engine_dest),
    .desc_popped    (desc_popped),
    .miss_parked    (miss_parked),
    .stale_parked   (stale_parked),
    .s1_valid       (s1_valid),
    .s1_slot        (s1_slot),
    .s1_engine      (s1_engine),
    .s1_sweep       (s1_sweep),
    .s1_tag_ce      (s1_tag_ce),
    .s1_tag_we      (s1_tag_we),
    .s1_gen_ce      (s1_gen_ce),
    .s1_gen_we      (s1_gen_we),
    .s1_data_ce     (s1_data_ce),
    .s1_data_we     (s1_data_we),
    .s1_set         (s1_set),
    .s1_group       (s1_group),
    .s1_conn_read   (s1_conn_read),
    .s1_conn_id     (s1_conn_id)
  );

  // --------------------------------------------------------------------------
  // Route cache, S2 to S4
  // --------------------------------------------------------------------------

  logic         bcast_group_valid;
  logic [7:0]   bcast_group;
  logic         bcast_dest_valid;
  logic [23:0]  bcast_dest;
  logic         open_commit;
  logic [8:0]   open_commit_id;

  logic         s4_valid;
  slot_t        s4_slot;
  logic         s4_open;
  logic         s4_hit;
  logic         s4_stale;
  logic         s4_installed;
  logic         s4_conflict;
  logic [127:0] s4_route;
  logic [14:0]  s4_version;
  logic [3:0]   s4_range_exp;
  logic [63:0]  s4_record;

  logic [127:0] engine_tag_word;
  logic [3:0]   engine_tag_match;
  logic [14:0]  engine_gen_version;
  logic [1:0]   engine_victim;
  logic         install_valid;
  logic [1:0]   install_way;

  ce_route_cache u_cache (
    .clk                (clk_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .s1_valid           (s1_valid),
    .s1_slot            (s1_slot),
    .s1_engine          (s1_engine),
    .s1_sweep           (s1_sweep),
    .s1_tag_ce          (s1_tag_ce),
    .s1_tag_we          (s1_tag_we),
    .s1_gen_ce          (s1_gen_ce),
    .s1_gen_we          (s1_gen_we),
    .s1_data_ce         (s1_data_ce),
    .s1_data_we         (s1_data_we),
    .s1_set             (s1_set),
    .s1_group           (s1_group),
    .tag_write_way      (engine_tag_write_way),
    .tag_write_entry    (engine_tag_write_entry),
    .tag_write_clear    (engine_tag_write_clear),
    .gen_wdata          (engine_gen_wdata),
    .data_wdata         (engine_data_wdata),
    .bcast_group_valid  (bcast_group_valid),
    .bcast_group        (bcast_group),
    .bcast_dest_valid   (bcast_dest_valid),
    .bcast_dest         (bcast_dest),
    .commit_open_valid  (open_commit),
    .commit_open_id     (open_commit_id),
    .s4_valid           (s4_valid),
    .s4_slot            (s4_slot),
    .s4_open            (s4_open),
    .s4_hit             (s4_hit),
    .s4_stale           (s4_stale),
    .s4_installed       (s4_installed),
    .s4_conflict        (s4_conflict),
    .s4_route           (s4_route),
    .s4_version         (s4_version),
    .s4_range_exp       (s4_range_exp),
    .engine_tag_word    (engine_tag_word),
    .engine_tag_match   (engine_tag_match),
    .engine_gen_version (engine_gen_version),
    .engine_victim      (engine_victim),
    .install_valid      (install_valid),
    .install_way        (install_way)
  );

  // --------------------------------------------------------------------------
  // Pending table
  // --------------------------------------------------------------------------

  logic         miss_valid;
  logic         miss_accept;
  logic         stale_valid;
  logic [23:0]  stale_dest;
  logic [15:0]  stale_tenant;
  logic [19:0]  stale_tag;
  logic         stale_accept;
  logic         lookup_valid;
  logic [23:0]  lookup_dest;
  logic         lookup_ack;
  logic         given_up_valid;
  logic [23:0]  given_up_dest;
  logic         given_up_ack;
  logic [7:0]   lookup_timeout;
  logic [3:0]   lookup_retries;
  logic [5:0]   pending_in_use;

  assign miss_valid = s4_valid && s4_open && !s4_hit;
  assign miss_parked = miss_valid && miss_accept;

  ce_pending_table #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss_installed   (s4_installed),
    .miss_dest        (s4_slot.dest),
    .miss_tenant      (s4_slot.tenant),
    .miss_tag         (s4_slot.tag),
    .miss_accept      (miss_accept),
    .stale_valid      (stale_valid),
    .stale_dest       (stale_dest),
    .stale_tenant     (stale_tenant),
    .stale_tag        (stale_tag),
    .stale_accept     (stale_accept),
    .bcast_dest_valid (bcast_dest_valid),
    .bcast_dest       (bcast_dest),
    .replay_valid     (replay_valid),
    .replay_reject    (replay_reject),
    .replay_dest      (replay_dest),
    .replay_tenant    (replay_tenant),
    .replay_tag       (replay_tag),
    .replay_take      (replay_take),
    .lookup_valid     (lookup_valid),
    .lookup_dest      (lookup_dest),
    .lookup_ack       (lookup_ack),
    .given_up_valid   (given_up_valid),
    .given_up_dest    (given_up_dest),
    .given_up_ack     (given_up_ack),
    .cp_in_reset      (cp_in_reset),
    .lookup_timeout   (lookup_timeout),
    .lookup_retries   (lookup_retries),
    .entries_in_use   (pending_in_use)
  );

  // --------------------------------------------------------------------------
  // Update engine and configuration
  // --------------------------------------------------------------------------

  logic         cfg_write_valid;
  logic [7:0]   cfg_write_address;
  logic [31:0]  cfg_write_data;
  logic [7:0]   cfg_read_address;
  logic [31:0]  cfg_read_data;
  logic [3:0]   default_range;
  logic [15:0]  scrub_interval;
  logic [31:0]  isn_seed;
  logic         isn_load;
  logic [9:0]   committed_count;

  logic         event_valid;
  logic [31:0]  event_word;
  logic         event_finishes;
  logic         event_ack;
  logic         cfg_data_valid;
  logic [7:0]   cfg_data_address;
  logic [31:0]  cfg_data_value;
  logic         cfg_data_ack;
  logic         reply_done;

  ce_update_engine u_update (
    .clk                (clk_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word               (word),
    .word_first         (word_first),
    .word_pop           (word_pop),
    .word_release       (word_release),
    .sweep_busy         (sweep_busy),
    .slot_valid         (engine_valid),
    .slot_tag_ce        (engine_tag_ce),
    .slot_tag_we        (engine_tag_we),
    .slot_gen_ce        (engine_gen_ce),
    .slot_gen_we        (engine_gen_we),
    .slot_data_we       (engine_data_we),
    .slot_set           (engine_set),
    .slot_group         (engine_group),
    .slot_dest          (engine_dest),
    .tag_write_way      (engine_tag_write_way),
    .tag_write_entry    (engine_tag_write_entry),
    .tag_write_clear    (engine_tag_write_clear),
    .gen_wdata          (engine_gen_wdata),
    .data_wdata         (engine_data_wdata),
    .tag_word           (engine_tag_word),
    .tag_match          (engine_tag_match),
    .gen_version        (engine_gen_version),
    .victim_way         (engine_victim),
    .install_valid      (install_valid),
    .install_way        (install_way),
    .bcast_group_valid  (bcast_group_valid),
    .bcast_group        (bcast_group),
    .bcast_dest_valid   (bcast_dest_valid),
    .bcast_dest         (bcast_dest),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_address  (cfg_write_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_address   (cfg_read_address),
    .cfg_read_data      (cfg_read_data),
    .default_range      (default_range),
    .scrub_interval     (scrub_interval),
    .event_valid        (event_valid),
    .event_word         (event_word),
    .event_finishes     (event_finishes),
    .event_ack          (event_ack),
    .cfg_data_valid     (cfg_data_valid),
    .cfg_data_address   (cfg_data_address),
    .cfg_data_value     (cfg_data_value),
    .cfg_data_ack       (cfg_data_ack),
    .reply_done         (reply_done)
  );

  ce_config u_config (
    .clk             (clk_core),
    .rst             (core_rst),
    .write_valid     (cfg_write_valid),
    .write_address   (cfg_write_address),
    .write_data      (cfg_write_data),
    .read_address    (cfg_read_address),
    .read_data       (cfg_read_data),
    .pending_in_use  (pending_in_use),
    .sweep_done      (!sweep_busy),
    .committed_count (committed_count),
    .lookup_timeout  (lookup_timeout),
    .lookup_retries  (lookup_retries),
    .default_range   (default_range),
    .scrub_interval  (scrub_interval),
    .isn_seed        (isn_seed),
    .isn_load        (isn_load)
  );

  ce_cpout_arbiter u_cpout (
    .clk              (clk_core),
    .rst              (core_rst),
    .event_valid      (event_valid),
    .event_word       (event_word),
    .event_finishes   (event_finishes),
    .event_ack        (event_ack),
    .given_up_valid   (given_up_valid),
    .given_up_dest    (given_up_dest),
    .given_up_ack     (given_up_ack),
    .cfg_data_valid   (cfg_data_valid),
    .cfg_data_address (cfg_data_address),
    .cfg_data_value   (cfg_data_value),
    .cfg_data_ack     (cfg_data_ack),
    .lookup_valid     (lookup_valid),
    .lookup_dest      (lookup_dest),
    .lookup_ack       (lookup_ack),
    .msg_push         (msg_push),
    .msg_word         (msg_word),
    .msg_last         (msg_last),
    .msg_ready        (msg_ready),
    .reply_done       (reply_done)
  );

  // --------------------------------------------------------------------------
  // Path select, S5 and S6
  // --------------------------------------------------------------------------

  logic                take_available;
  logic [8:0]          take_id;
  logic                take;
  logic                split_valid;
  logic [3:0]          split_keep;
  logic [3:0][4:0]     split_weight;
  logic [3:0]          split_range_exp;
  logic [3:0][15:0]    s7_length;

  logic                s6_valid;
  slot_t               s6_slot;
  logic                s6_stale;
  logic                s6_conflict;
  logic                s6_took_id;
  logic [8:0]          s6_id;
  logic [14:0]         s6_version;
  logic [103:0]        s6_payload;
  logic [2:0]          s6_count;
  logic [3:0][1:0]     s6_source;
  logic [3:0]          s6_used;

  ce_path_select u_select (
    .clk               (clk_core),
    .rst               (core_rst),
    .health_vec        (health_vec),
    .s4_valid          (s4_valid),
    .s4_slot           (s4_slot),
    .s4_open           (s4_open),
    .s4_hit            (s4_hit),
    .s4_stale          (s4_stale),
    .s4_conflict       (s4_conflict),
    .s4_parked         (miss_parked),
    .s4_route          (s4_route),
    .s4_version        (s4_version),
    .s4_range_exp      (s4_range_exp),
    .s4_record         (s4_record),
    .bcast_group_valid (bcast_group_valid),
    .bcast_group       (bcast_group),
    .commit_open_valid (open_commit),
    .commit_open_id    (open_commit_id),
    .take_available    (take_available),
    .take_id           (take_id),
    .take              (take),
    .split_valid       (split_valid),
    .split_keep        (split_keep),
    .split_weight      (split_weight),
    .split_range_exp   (split_range_exp),
    .s6_valid          (s6_valid),
    .s6_slot           (s6_slot),
    .s6_stale          (s6_stale),
    .s6_conflict       (s6_conflict),
    .s6_took_id        (s6_took_id),
    .s6_id             (s6_id),
    .s6_version        (s6_version),
    .s6_payload        (s6_payload),
    .s6_count          (s6_count),
    .s6_source         (s6_source),
    .s6_used           (s6_used)
  );

  ce_seq_split u_split (
    .clk          (clk_core),
    .rst          (core_rst),
    .s5_valid     (split_valid),
    .s5_keep      (split_keep),
    .s5_weight    (split_weight),
    .s5_range_exp (split_range_exp),
    .s7_length    (s7_length)
  );

  // --------------------------------------------------------------------------
  // Connection IDs
  // --------------------------------------------------------------------------

  logic         open_return;
  logic [8:0]   open_return_id;
  logic [2:0]   open_commit_count;
  logic         close_commit;
  logic [8:0]   close_commit_id;
  logic         close_committed;
  logic [2:0]   close_count;

  ce_id_alloc u_ids (
    .clk               (clk_core),
    .rst               (core_rst),
    .take_available    (take_available),
    .take_id           (take_id),
    .take              (take),
    .open_commit       (open_commit),
    .open_commit_id    (open_commit_id),
    .open_commit_count (open_commit_count),
    .open_return       (open_return),
    .open_return_id    (open_return_id),
    .close_lookup_id   (s6_id),
    .close_committed_q (close_committed),
    .close_count_q     (close_count),
    .close_commit      (close_commit),
    .close_commit_id   (close_commit_id),
    .committed_count   (committed_count)
  );

  // --------------------------------------------------------------------------
  // Commit, S7
  // --------------------------------------------------------------------------

  logic         desc_push;
  logic [255:0] desc_push_data;

  ce_commit u_commit (
    .clk               (clk_core),
    .rst               (core_rst),
    .s1_conn_read      (s1_conn_read),
    .s1_conn_id        (s1_conn_id),
    .s4_record         (s4_record),
    .s6_valid          (s6_valid),
    .s6_slot           (s6_slot),
    .s6_stale          (s6_stale),
    .s6_conflict       (s6_conflict),
    .s6_took_id        (s6_took_id),
    .s6_id             (s6_id),
    .s6_version        (s6_version),
    .s6_payload        (s6_payload),
    .s6_count          (s6_count),
    .s6_source         (s6_source),
    .s6_used           (s6_used),
    .s7_length         (s7_length),
    .close_committed   (close_committed),
    .close_count       (close_count),
    .bcast_group_valid (bcast_group_valid),
    .bcast_group       (bcast_group),
    .stale_valid       (stale_valid),
    .stale_dest        (stale_dest),
    .stale_tenant      (stale_tenant),
    .stale_tag         (stale_tag),
    .stale_accept      (stale_accept),
    .stale_parked      (stale_parked),
    .open_commit       (open_commit),
    .open_commit_id    (open_commit_id),
    .open_commit_count (open_commit_count),
    .open_return       (open_return),
    .open_return_id    (open_return_id),
    .close_commit      (close_commit),
    .close_commit_id   (close_commit_id),
    .isn_seed          (isn_seed),
    .isn_load          (isn_load),
    .desc_push         (desc_push),
    .desc_push_data    (desc_push_data)
  );

  // --------------------------------------------------------------------------
  // Descriptor FIFO
  // --------------------------------------------------------------------------

  ce_desc_fifo #(
    .DEPTH (DESC_DEPTH)
  ) u_desc (
    .clk        (clk_core),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .scan_en    (scan_en),
    .push       (desc_push),
    .push_data  (desc_push_data),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .popped     (desc_popped)
  );

endmodule
