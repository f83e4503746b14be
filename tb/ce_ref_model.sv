// ----------------------------------------------------------------------------
// ce_ref_model.sv  Reference model and scoreboard of the engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package ce_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int ID_COUNT      = 512;
  localparam int PENDING_DEPTH = 16;
  localparam int VERSION_SPAN  = 32768;
  localparam int SWEEP_CYCLES  = 256;
  localparam int RESET_RANGE   = 12;
  localparam int CLOSE_WINDOW  = 5;
  localparam real NEVER        = 1.0e18;
  localparam real CROSSING_NS  = 200.0;

  localparam bit [1:0] OP_OPEN  = 2'b01;
  localparam bit [1:0] OP_CLOSE = 2'b10;

  localparam int ST_OK         = 0;
  localparam int ST_NO_ID      = 1;
  localparam int ST_NO_PATH    = 2;
  localparam int ST_NO_ROUTE   = 3;
  localparam int ST_BUSY       = 4;
  localparam int ST_NOT_OPEN   = 5;
  localparam int ST_TENANT     = 6;
  localparam int ST_BAD_OPCODE = 7;

  localparam bit [3:0] CPIN_FILL       = 4'd1;
  localparam bit [3:0] CPIN_UPDATE     = 4'd2;
  localparam bit [3:0] CPIN_INVALIDATE = 4'd3;
  localparam bit [3:0] CPIN_CFG_WRITE  = 4'd4;
  localparam bit [3:0] CPIN_CFG_READ   = 4'd5;
  localparam bit [3:0] CPOUT_LOOKUP    = 4'd8;
  localparam bit [3:0] CPOUT_CFG_DATA  = 4'd9;
  localparam bit [3:0] CPOUT_EVENT     = 4'd10;

  localparam bit [3:0] EV_CORE_RESET      = 4'd0;
  localparam bit [3:0] EV_CP_RESET        = 4'd1;
  localparam bit [3:0] EV_MALFORMED       = 4'd2;
  localparam bit [3:0] EV_LOOKUP_GIVEN_UP = 4'd3;
  localparam bit [3:0] EV_BUMP_HELD       = 4'd4;

  localparam bit [7:0]  REG_ID             = 8'h00;
  localparam bit [7:0]  REG_LOOKUP_TIMEOUT = 8'h01;
  localparam bit [7:0]  REG_LOOKUP_RETRIES = 8'h02;
  localparam bit [7:0]  REG_DEFAULT_RANGE  = 8'h03;
  localparam bit [7:0]  REG_SCRUB_INTERVAL = 8'h04;
  localparam bit [7:0]  REG_ISN_SEED       = 8'h05;
  localparam bit [7:0]  REG_STATUS         = 8'h06;
  localparam bit [31:0] BLOCK_ID           = 32'h4345_0002;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // Path j of a route entry sits at bits 32j+31:32j in the cpin path-word format
  typedef bit [127:0] route_t;

  typedef enum int {
    MSG_FILL,
    MSG_UPDATE,
    MSG_INVALIDATE,
    MSG_CFG_WRITE,
    MSG_CFG_READ,
    MSG_MALFORMED
  } message_kind_t;

  typedef struct {
    message_kind_t kind;
    bit [23:0]     dest;
    bit [7:0]      group;
    bit [3:0]      k;
    route_t        route;
    bit [7:0]      address;
    bit [31:0]     data;
    bit [31:0]     raw;
    bit [19:0]     reserved;
    real           t_first;
    real           t_last;
  } message_t;

  typedef struct {
    bit [1:0]  op;
    bit [15:0] tenant;
    bit [19:0] tag;
    bit [23:0] dest;
    longint    accept_edge;
    real       t_accept;
    int        max_others;
  } request_t;

  typedef struct {
    bit [1:0]   op;
    int         status;
    bit [8:0]   id;
    bit [14:0]  version;
    bit [31:0]  isn;
    int         count;
    bit [255:0] data;
    bit [23:0]  dest;
    bit [15:0]  tenant;
    longint     accept_edge;
    longint     seen_edge;
    bit         exact;
    longint     latency;
    int         epoch;
  } result_t;

  typedef struct {
    bit [23:0]      dest;
    bit [15:0]      tenant;
    int             count;
    bit [3:0][5:0]  egress;
    longint         position;
    longint         write_edge;
    bit             exact;
  } connection_t;

  typedef struct {
    bit [8:0]  id;
    bit [15:0] tenant;
    bit [23:0] dest;
    int        count;
  } opened_t;

  typedef struct {
    real t_last;
    bit  certain;
    int  k;
    int  certain_through;
  } bump_t;

  typedef struct {
    real    t_last;
    bit     certain;
    int     n_lo;
    int     n_hi;
    route_t route;
  } install_t;

  typedef struct {
    bit [23:0] dest;
    real       t;
  } set_install_t;

  typedef struct {
    bit [7:0]  address;
    bit [31:0] value;
    bit [31:0] reset_value;
    bit        after_reset;
    bit        optional;
    bit        any;
  } cfg_expect_t;

  typedef struct {
    bit [23:0] arg;
    bit        optional;
  } malformed_expect_t;

  // --------------------------------------------------------------------------
  // Field helpers
  // --------------------------------------------------------------------------

  function automatic bit [7:0] set_of(bit [23:0] dest);
    return dest[7:0] ^ dest[15:8] ^ dest[23:16];
  endfunction

  function automatic bit [7:0] group_of(bit [23:0] dest);
    return dest[23:16];
  endfunction

  function automatic bit [31:0] path_word(bit valid, bit [5:0] egress, bit [19:0] entropy, bit [4:0] weight);
    return {valid, egress, entropy, weight};
  endfunction

  function automatic int message_length(message_t m);
    case (m.kind)
      MSG_FILL, MSG_UPDATE: return 5;
      MSG_CFG_WRITE:        return 2;
      default:              return 1;
    endcase
  endfunction

  function automatic bit [31:0] message_word(message_t m, int index);
    if (index > 0) begin
      if (m.kind == MSG_CFG_WRITE)
        return m.data;
      return m.route[32*(index-1) +: 32];
    end
    case (m.kind)
      MSG_FILL:       return {CPIN_FILL, m.reserved[3:0], m.dest};
      MSG_UPDATE:     return {CPIN_UPDATE, m.k, m.dest};
      MSG_INVALIDATE: return {CPIN_INVALIDATE, m.k, m.reserved[15:0], m.group};
      MSG_CFG_WRITE:  return {CPIN_CFG_WRITE, m.reserved, m.address};
      MSG_CFG_READ:   return {CPIN_CFG_READ, m.reserved, m.address};
      default:        return m.raw;
    endcase
  endfunction

  function automatic string message_text(message_t m);
    case (m.kind)
      MSG_FILL:       return $sformatf("FILL %06h", m.dest);
      MSG_UPDATE:     return $sformatf("UPDATE %06h k=%0d", m.dest, m.k);
      MSG_INVALIDATE: return $sformatf("INVALIDATE group %02h k=%0d", m.group, m.k);
      MSG_CFG_WRITE:  return $sformatf("CFG_WRITE %02h=%08h", m.address, m.data);
      MSG_CFG_READ:   return $sformatf("CFG_READ %02h", m.address);
      default:        return $sformatf("malformed word %08h", m.raw);
    endcase
  endfunction

  // Kept paths in route order, or count zero for no_path
  function automatic bit [255:0] open_descriptor(bit [19:0] tag, bit [8:0] id, bit [14:0] version,
                                                 bit [31:0] isn, route_t route, int k,
                                                 bit [63:0] health, output int count);
    bit [255:0] d;
    int         kept[$];
    int         weight_sum;
    int         reciprocal;
    int         used;
    int         length;
    int         j;

    d = '0;
    for (int p = 0; p < 4; p++) begin
      if (route[32*p+31] && route[32*p +: 5] != 0 && health[route[32*p+25 +: 6]])
        kept.push_back(p);
    end
    count = kept.size();
    d[255:254] = OP_OPEN;
    d[240:221] = tag;
    if (count == 0) begin
      d[253:250] = ST_NO_PATH;
      return d;
    end

    d[253:250] = ST_OK;
    d[249:241] = id;
    d[220:206] = version;
    d[205:203] = count;
    d[202:171] = isn;
    weight_sum = 0;
    foreach (kept[i])
      weight_sum += route[32*kept[i] +: 5];
    reciprocal = 65536 / weight_sum;
    used = 0;
    foreach (kept[i]) begin
      j = kept[i];
      if (i < count - 1)
        length = (route[32*j +: 5] * reciprocal) >> (16 - k);
      else
        length = (1 << k) - used;
      used += length;
      d[42*i +: 42] = {route[32*j+25 +: 6], route[32*j+5 +: 20], length[15:0]};
    end
    return d;
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK:         return "ok";
      ST_NO_ID:      return "no_id";
      ST_NO_PATH:    return "no_path";
      ST_NO_ROUTE:   return "no_route";
      ST_BUSY:       return "busy";
      ST_NOT_OPEN:   return "not_open";
      ST_TENANT:     return "tenant";
      ST_BAD_OPCODE: return "bad_opcode";
      default:       return $sformatf("code %0d", status);
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class ce_ref_model;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // The specification gives no time by which an accepted cpin message takes
    // effect, so the model assumes apply_bound_ns after its last word, or after
    // the sweep if that ends later. Lower bounds on versions and routes use it.
    real period_ns;
    real apply_bound_ns;
    real lookup_margin_ns;
    bit  bounds_enable;
    bit  lookup_strict;
    bit  allow_give_up;
    bit  allow_bump_held;
    int  error_limit;
    int  errors;

    // ------------------------------------------------------------------------
    // Epoch and resets
    // ------------------------------------------------------------------------

    int       epoch;
    bit       core_in_reset;
    bit       cp_in_reset;
    bit       fifos_cleared;
    real      t_core_assert;
    real      t_core_release;
    real      t_ready;
    real      t_cp_reset;
    int       await_core_event;
    bit       await_cp_event;
    message_t recent[$];
    message_t carried[$];
    message_t held_in_reset[$];
    bit       pre_reset_dest[int];

    // ------------------------------------------------------------------------
    // Route state as stream order defines it
    // ------------------------------------------------------------------------

    bump_t        bumps[256][$];
    longint       last_n[256];
    real          last_bump_t[256];
    install_t     installs[int][$];
    set_install_t set_installs[256][$];

    // ------------------------------------------------------------------------
    // Requests, connections and descriptors
    // ------------------------------------------------------------------------

    request_t    outstanding[int];
    int          open_outstanding;
    result_t     results[int];
    opened_t     opened[$];
    bit          committed[ID_COUNT];
    connection_t connection[ID_COUNT];
    int          committed_count;
    longint      position;
    bit          requested[int];
    bit          dead[int];
    int          no_route_count[int];
    int          status_count[8];

    bit [31:0]   isn_next;
    bit          isn_unknown;
    bit          seed_pending;
    bit [31:0]   seed_value;
    real         seed_t;

    real         health_t[$];
    bit [63:0]   health_v[$];

    // ------------------------------------------------------------------------
    // Control plane
    // ------------------------------------------------------------------------

    bit [31:0]         cfg[8];
    bit                cfg_unknown[8];
    cfg_expect_t       cfg_expect[$];
    malformed_expect_t malformed_expect[$];
    real               lookup_last[int];
    int                lookup_timeout_last[int];
    real               lookup_times[int][$];
    real               install_since[int];
    real               give_up_t[int];
    int                given_up[int];
    int                bump_held_groups[$];
    int                lookup_count;
    int                event_count[8];

    function new(real period);
      period_ns        = period;
      apply_bound_ns   = 1500.0;
      lookup_margin_ns = 1500.0;
      bounds_enable    = 1;
      lookup_strict    = 1;
      allow_give_up    = 0;
      allow_bump_held  = 0;
      error_limit      = 40;
      errors           = 0;
      epoch            = 0;
      t_ready          = NEVER;
      t_cp_reset       = -NEVER;
      t_core_release   = -NEVER;
      position         = 0;
      core_in_reset    = 0;
      cp_in_reset      = 0;
      fifos_cleared    = 0;
      t_core_assert    = 0.0;
      await_core_event = 0;
      await_cp_event   = 0;
      lookup_count     = 0;
      seed_value       = 0;
      seed_t           = 0.0;
      for (int i = 0; i < 8; i++) begin
        status_count[i] = 0;
        event_count[i]  = 0;
      end
      health_t.push_back(0.0);
      health_v.push_back('1);
      clear_core_state();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0.3f ns: %s", $realtime, text);
      if (errors == error_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void note(string text);
      $display("NOTE  %0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Core state at reset
    // ------------------------------------------------------------------------

    function void clear_core_state();
      for (int g = 0; g < 256; g++) begin
        bumps[g].delete();
        set_installs[g].delete();
        last_n[g]      = 0;
        last_bump_t[g] = -NEVER;
      end
      installs.delete();
      outstanding.delete();
      open_outstanding = 0;
      for (int i = 0; i < ID_COUNT; i++)
        committed[i] = 0;
      committed_count = 0;
      isn_next        = 0;
      isn_unknown     = 0;
      seed_pending    = 0;
      cfg[REG_ID]             = BLOCK_ID;
      cfg[REG_LOOKUP_TIMEOUT] = 64;
      cfg[REG_LOOKUP_RETRIES] = 3;
      cfg[REG_DEFAULT_RANGE]  = RESET_RANGE;
      cfg[REG_SCRUB_INTERVAL] = 512;
      cfg[REG_ISN_SEED]       = 0;
      cfg[REG_STATUS]         = 0;
      cfg[7]                  = 0;
      for (int i = 0; i < 8; i++)
        cfg_unknown[i] = 0;
      lookup_last.delete();
      lookup_timeout_last.delete();
      install_since.delete();
    endfunction

    function real deadline(real t_last);
      real start;
      start = (t_last > t_ready) ? t_last : t_ready;
      if (start >= NEVER)
        return NEVER;
      return start + apply_bound_ns;
    endfunction

    function int timeout_cycles();
      int value;
      value = cfg[REG_LOOKUP_TIMEOUT][7:0];
      return 16 * ((value == 0) ? 1 : value);
    endfunction

    // ------------------------------------------------------------------------
    // Stream bookkeeping
    // ------------------------------------------------------------------------

    function void add_bump(int g, int k, bit certain, real t);
      bump_t b;
      int    previous;
      previous = (bumps[g].size() == 0) ? 0 : bumps[g][$].certain_through;
      b.t_last          = t;
      b.certain         = certain;
      b.k               = k;
      b.certain_through = previous + (certain ? 1 : 0);
      bumps[g].push_back(b);
      last_bump_t[g] = t;
    endfunction

    function void add_install(bit [23:0] dest, route_t route, bit certain, real t, bit after_own_bump);
      install_t     i;
      set_install_t s;
      int           g;
      int           size;
      int           through_before;
      g    = group_of(dest);
      size = bumps[g].size();
      i.t_last  = t;
      i.certain = certain;
      i.route   = route;
      i.n_hi    = size;
      if (after_own_bump) begin
        through_before = (size < 2) ? 0 : bumps[g][size-2].certain_through;
        i.n_lo = through_before + 1;
      end else begin
        i.n_lo = (size == 0) ? 0 : bumps[g][$].certain_through;
      end
      installs[dest].push_back(i);
      s.dest = dest;
      s.t    = t;
      set_installs[set_of(dest)].push_back(s);
      if (set_installs[set_of(dest)].size() > 16)
        void'(set_installs[set_of(dest)].pop_front());
      install_since[dest] = t;
    endfunction

    function bit [31:0] reset_register_value(bit [7:0] address);
      case (address)
        REG_ID:             return BLOCK_ID;
        REG_LOOKUP_TIMEOUT: return 64;
        REG_LOOKUP_RETRIES: return 3;
        REG_DEFAULT_RANGE:  return RESET_RANGE;
        REG_SCRUB_INTERVAL: return 512;
        default:            return 0;
      endcase
    endfunction

    function bit [31:0] register_value(bit [7:0] address);
      case (address)
        REG_ID, REG_LOOKUP_TIMEOUT, REG_LOOKUP_RETRIES, REG_DEFAULT_RANGE, REG_SCRUB_INTERVAL, REG_ISN_SEED:
          return cfg[address[2:0]];
        REG_STATUS:
          return {6'd0, committed_count[9:0], 7'd0, 1'b1, 2'd0, open_outstanding[5:0]};
        default:
          return 0;
      endcase
    endfunction

    function void apply_message(message_t m, bit certain, real t);
      cfg_expect_t       c;
      malformed_expect_t e;
      case (m.kind)
        MSG_FILL:
          add_install(m.dest, m.route, certain, t, 0);
        MSG_UPDATE: begin
          add_bump(group_of(m.dest), m.k, certain, t);
          add_install(m.dest, m.route, certain, t, 1);
        end
        MSG_INVALIDATE:
          add_bump(m.group, m.k, certain, t);
        MSG_CFG_WRITE: begin
          if (m.address <= REG_STATUS && m.address != REG_ID && m.address != REG_STATUS) begin
            if (!certain) begin
              cfg_unknown[m.address[2:0]] = 1;
              if (m.address == REG_ISN_SEED)
                isn_unknown = 1;
            end else begin
              cfg_unknown[m.address[2:0]] = 0;
              case (m.address)
                REG_LOOKUP_TIMEOUT: cfg[1] = m.data[7:0];
                REG_LOOKUP_RETRIES: cfg[2] = m.data[3:0];
                REG_DEFAULT_RANGE:  cfg[3] = m.data[3:0];
                REG_SCRUB_INTERVAL: cfg[4] = m.data[15:0];
                default: begin
                  cfg[5]       = m.data;
                  seed_pending = 1;
                  seed_value   = m.data;
                  seed_t       = t;
                end
              endcase
            end
          end
        end
        MSG_CFG_READ: begin
          c.address     = m.address;
          c.value       = register_value(m.address);
          c.reset_value = 0;
          c.after_reset = 0;
          c.optional    = !certain;
          c.any         = !certain || (m.address <= 7 && cfg_unknown[m.address[2:0]]);
          cfg_expect.push_back(c);
        end
        default: begin
          e.arg      = m.raw[23:0];
          e.optional = !certain;
          malformed_expect.push_back(e);
        end
      endcase
    endfunction

    // Whole message accepted on cpin
    function void cpin_accepted(message_t m);
      recent.push_back(m);
      while (recent.size() > 0 && recent[0].t_last < m.t_last - 4.0 * apply_bound_ns)
        void'(recent.pop_front());
      if (core_in_reset) begin
        held_in_reset.push_back(m);
        return;
      end
      apply_message(m, 1, m.t_last);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A message accepted shortly before a core reset may have been applied and
    // then swept away, or may still be queued and applied after the sweep, so it
    // is carried into the next epoch as uncertain. A CFG_READ is answered once
    // either way, before the reset with the old value or after it with the reset
    // value, and a malformed word gets its one EVENT malformed.
    function void core_reset_asserted(real t);
      if (core_in_reset)
        return;
      core_in_reset = 1;
      t_core_assert = t;
      carried.delete();
      held_in_reset.delete();
      foreach (recent[i])
        if (recent[i].t_last > t - apply_bound_ns)
          carried.push_back(recent[i]);
      pre_reset_dest.delete();
      foreach (outstanding[tag])
        pre_reset_dest[outstanding[tag].dest] = 1;
      foreach (cfg_expect[i]) begin
        cfg_expect[i].after_reset = 1;
        cfg_expect[i].reset_value = reset_register_value(cfg_expect[i].address);
        if (cfg_expect[i].address == REG_STATUS)
          cfg_expect[i].any = 1;
      end
      if (cp_in_reset)
        both_in_reset();
    endfunction

    // Both crossing FIFOs are cleared, so every owed answer may be lost
    function void both_in_reset();
      fifos_cleared = 1;
      foreach (cfg_expect[i]) begin
        cfg_expect[i].optional = 1;
        cfg_expect[i].any      = 1;
      end
      foreach (malformed_expect[i])
        malformed_expect[i].optional = 1;
    endfunction

    function void core_reset_released(real t);
      int dropped;
      core_in_reset  = 0;
      t_core_release = t;
      t_ready        = NEVER;
      dropped        = outstanding.num();
      epoch++;
      clear_core_state();
      await_core_event = 1;
      // Answers of carried messages are already owed from their first application
      foreach (carried[i])
        if (carried[i].kind != MSG_CFG_READ && carried[i].kind != MSG_MALFORMED)
          apply_message(carried[i], 0, t);
      foreach (held_in_reset[i]) begin
        bit early;
        bit answered;
        early    = held_in_reset[i].t_first <= t_core_assert + 10.0;
        answered = held_in_reset[i].kind == MSG_CFG_READ || held_in_reset[i].kind == MSG_MALFORMED;
        apply_message(held_in_reset[i], !fifos_cleared && (!early || answered), t);
        if (early && held_in_reset[i].kind == MSG_CFG_READ)
          cfg_expect[$].any = 1;
      end
      carried.delete();
      held_in_reset.delete();
      fifos_cleared = 0;
      if (dropped > 0)
        note($sformatf("core reset dropped %0d requests in flight", dropped));
    endfunction

    function void core_ready(real t);
      t_ready = t;
    endfunction

    // A cpout message cut by the reset is sent again whole, so nothing owed is lost
    function void cp_reset_asserted(real t);
      cp_in_reset = 1;
      t_cp_reset  = t;
      if (core_in_reset)
        both_in_reset();
    endfunction

    function void cp_reset_released(real t);
      cp_in_reset    = 0;
      await_cp_event = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Port health
    // ------------------------------------------------------------------------

    function void health_changed(real t, bit [63:0] value);
      health_t.push_back(t);
      health_v.push_back(value);
      if (health_t.size() > 512) begin
        void'(health_t.pop_front());
        void'(health_v.pop_front());
      end
    endfunction

    function void health_candidates(real t_a, real t_w, ref bit [63:0] out[$]);
      int first;
      first = 0;
      for (int i = health_t.size() - 1; i >= 0; i--)
        if (health_t[i] <= t_a) begin
          first = i;
          break;
        end
      for (int i = first; i < health_t.size(); i++) begin
        if (i > first && health_t[i] >= t_w)
          break;
        out.push_back(health_v[i]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function void request_accepted(bit [63:0] word, longint edge_number, real t);
      request_t r;
      r.op          = word[63:62];
      r.tenant      = word[59:44];
      r.tag         = word[43:24];
      r.dest        = word[23:0];
      r.accept_edge = edge_number;
      r.t_accept    = t;
      r.max_others  = 0;
      if (outstanding.exists(r.tag)) begin
        error($sformatf("bench reused tag %05h while it was outstanding", r.tag));
        return;
      end
      if (r.op == OP_OPEN) begin
        requested[r.dest] = 1;
        r.max_others = open_outstanding;
        open_outstanding++;
        foreach (outstanding[tag])
          if (outstanding[tag].op == OP_OPEN && outstanding[tag].max_others < open_outstanding - 1)
            outstanding[tag].max_others = open_outstanding - 1;
      end
      outstanding[r.tag] = r;
    endfunction

    // ------------------------------------------------------------------------
    // Version and route candidates
    // ------------------------------------------------------------------------

    // Number of bumps of group g whose last word came before t
    function int bumps_before(int g, real t);
      int lo;
      int hi;
      int mid;
      lo = 0;
      hi = bumps[g].size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (bumps[g][mid].t_last < t)
          lo = mid + 1;
        else
          hi = mid;
      end
      return lo;
    endfunction

    function int bumps_applied_by(int g, real t_a);
      int count;
      if (!bounds_enable || t_ready >= NEVER || t_ready + apply_bound_ns >= t_a)
        return 0;
      count = bumps_before(g, t_a - apply_bound_ns);
      return (count == 0) ? 0 : bumps[g][count-1].certain_through;
    endfunction

    function void k_candidates(int g, longint n, real t_w, ref int out[$]);
      int previous;
      if (n == 0)
        out.push_back(RESET_RANGE);
      for (longint i = (n > 0) ? n - 1 : 0; i < bumps[g].size(); i++) begin
        previous = (i == 0) ? 0 : bumps[g][i-1].certain_through;
        if (previous > n - 1 || bumps[g][i].t_last >= t_w)
          break;
        if (n >= previous + 1 && n <= i + 1)
          out.push_back(bumps[g][i].k);
      end
    endfunction

    function void route_candidates(bit [23:0] dest, longint n_lo, longint n_hi, real t_a, real t_w,
                                   ref route_t out[$]);
      install_t list[$];
      bit       superseded;
      if (!installs.exists(dest))
        return;
      list = installs[dest];
      foreach (list[i]) begin
        if (list[i].t_last >= t_w || list[i].n_hi < n_lo || list[i].n_lo > n_hi)
          continue;
        superseded = 0;
        if (bounds_enable && n_lo == n_hi)
          for (int j = i + 1; j < list.size(); j++)
            if (list[j].certain && list[j].n_lo == n_lo && list[j].n_hi == n_lo && deadline(list[j].t_last) < t_a)
              superseded = 1;
        if (!superseded)
          out.push_back(list[i].route);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    function void descriptor(bit [255:0] d, longint seen_edge, bit exact, real t_seen);
      request_t r;
      result_t  res;
      bit [19:0] tag;
      int        status;
      real       t_w;

      position++;
      tag    = d[240:221];
      status = d[253:250];
      t_w    = t_seen - period_ns;
      if (!outstanding.exists(tag)) begin
        error($sformatf("descriptor for tag %05h that no accepted request carries: %064h", tag, d));
        return;
      end
      r = outstanding[tag];
      outstanding.delete(tag);
      if (r.op == OP_OPEN)
        open_outstanding--;
      status_count[status[2:0]]++;

      res.op          = r.op;
      res.status      = status;
      res.id          = d[249:241];
      res.version     = d[220:206];
      res.isn         = d[202:171];
      res.count       = (r.op == OP_CLOSE) ? d[180:178] : d[205:203];
      res.data        = d;
      res.dest        = r.dest;
      res.tenant      = r.tenant;
      res.accept_edge = r.accept_edge;
      res.seen_edge   = seen_edge;
      res.exact       = exact;
      res.latency     = seen_edge - 1 - r.accept_edge;
      res.epoch       = epoch;
      results[tag]    = res;

      if (d[255:254] != r.op) begin
        error($sformatf("tag %05h: descriptor type %b, request opcode %b", tag, d[255:254], r.op));
        return;
      end
      if (status != ST_OK) begin
        bit [8:0] id_expected;
        id_expected = (r.op == OP_CLOSE) ? r.dest[8:0] : 9'd0;
        if (d[249:241] != id_expected || d[220:0] != 0)
          error($sformatf("tag %05h: %s descriptor carries more than type, status, id and tag: %064h",
                          tag, status_name(status), d));
      end
      case (r.op)
        OP_OPEN:  check_open(r, d, status, seen_edge, exact, t_w);
        OP_CLOSE: check_close(r, d, status, seen_edge, exact);
        default:
          if (status != ST_BAD_OPCODE)
            error($sformatf("tag %05h: opcode %b ended %s, expected bad_opcode", tag, r.op, status_name(status)));
      endcase
    endfunction

    // Versions are counted here without wrapping. An open may use any version
    // current between its acceptance and the write of its descriptor, but never
    // one older than a version already used in commit order.
    function void version_window(int g, real t_a, real t_w, output longint lo, output longint hi);
      longint applied;
      hi      = bumps_before(g, t_w);
      applied = bumps_applied_by(g, t_a);
      lo      = (last_n[g] > applied) ? last_n[g] : applied;
    endfunction

    function void check_open(request_t r, bit [255:0] d, int status, longint seen_edge, bit exact, real t_w);
      int         g;
      longint     lo;
      longint     hi;
      longint     n;
      bit [14:0]  version;
      route_t     routes[$];
      int         ks[$];
      bit [63:0]  healths[$];
      bit [255:0] expected;
      bit [255:0] first_expected;
      int         count;
      bit         found;
      bit [8:0]   id;
      bit [31:0]  isn;

      g = group_of(r.dest);
      version_window(g, r.t_accept, t_w, lo, hi);
      health_candidates(r.t_accept, t_w, healths);

      case (status)
        ST_OK: begin
          id      = d[249:241];
          version = d[220:206];
          isn     = d[202:171];
          n = lo + ((longint'(version) - (lo % VERSION_SPAN) + VERSION_SPAN) % VERSION_SPAN);
          if (n > hi) begin
            error($sformatf("tag %05h open %06h: version %0d was not current (group %02h allowed %0d to %0d, unwrapped)",
                            r.tag, r.dest, version, g, lo, hi));
            return;
          end
          last_n[g] = n;
          route_candidates(r.dest, n, n, r.t_accept, t_w, routes);
          k_candidates(g, n, t_w, ks);
          if (routes.size() == 0) begin
            error($sformatf("tag %05h open %06h: no route was installed for it at version %0d (unwrapped %0d)",
                            r.tag, r.dest, version, n));
            return;
          end
          found = 0;
          first_expected = '0;
          foreach (routes[i])
            foreach (ks[j])
              foreach (healths[h])
                if (!found) begin
                  expected = open_descriptor(r.tag, id, version, isn, routes[i], ks[j], healths[h], count);
                  if (i == 0 && j == 0 && h == 0)
                    first_expected = expected;
                  if (expected == d)
                    found = 1;
                end
          if (!found) begin
            error($sformatf("tag %05h open %06h version %0d: descriptor differs from every allowed outcome (%0d routes, %0d ranges, %0d health values)",
                            r.tag, r.dest, version, routes.size(), ks.size(), healths.size()));
            $display("        seen     %064h", d);
            $display("        expected %064h", first_expected);
            return;
          end
          check_isn(r, isn);
          if (committed[id])
            error($sformatf("tag %05h: ID %0d given while it is still open (tenant %04h)", r.tag, id, connection[id].tenant));
          commit(r, d, id, seen_edge, exact);
        end
        ST_NO_ID:
          if (committed_count < ID_COUNT - 16)
            error($sformatf("tag %05h: no_id with %0d IDs committed", r.tag, committed_count));
        ST_NO_PATH: begin
          found = 0;
          route_candidates(r.dest, lo, hi, r.t_accept, t_w, routes);
          foreach (routes[i])
            foreach (healths[h])
              if (!found) begin
                void'(open_descriptor(r.tag, 0, 0, 0, routes[i], 10, healths[h], count));
                if (count == 0)
                  found = 1;
              end
          if (!found)
            error($sformatf("tag %05h open %06h: no_path, but no installed route lacks a kept path (%0d routes)",
                            r.tag, r.dest, routes.size()));
        end
        ST_NO_ROUTE: begin
          if (!dead.exists(r.dest) && !allow_give_up)
            error($sformatf("tag %05h open %06h: no_route although the fabric manager answers its lookups", r.tag, r.dest));
          if (no_route_count.exists(r.dest))
            no_route_count[r.dest]++;
          else
            no_route_count[r.dest] = 1;
        end
        ST_BUSY:
          if (r.max_others < PENDING_DEPTH)
            error($sformatf("tag %05h open %06h: busy with at most %0d other opens outstanding", r.tag, r.dest, r.max_others));
        default:
          error($sformatf("tag %05h open %06h: status %s is not an open's", r.tag, r.dest, status_name(status)));
      endcase
    endfunction

    function void check_isn(request_t r, bit [31:0] isn);
      if (isn_unknown) begin
        isn_unknown  = 0;
        seed_pending = 0;
        isn_next     = isn;
      end else if (isn == isn_next) begin
        if (seed_pending && bounds_enable && deadline(seed_t) < r.t_accept)
          error($sformatf("tag %05h: isn %08h ignores the ISN_SEED write of %08h", r.tag, isn, seed_value));
        if (seed_pending && seed_value == isn_next)
          seed_pending = 0;
      end else if (seed_pending && isn == seed_value) begin
        seed_pending = 0;
        isn_next     = isn;
      end else begin
        error($sformatf("tag %05h: isn %08h, expected %08h%s", r.tag, isn, isn_next,
                        seed_pending ? $sformatf(" or the seed %08h", seed_value) : ""));
        isn_next = isn;
      end
      isn_next += 32'h0001_0000;
    endfunction

    function void commit(request_t r, bit [255:0] d, bit [8:0] id, longint seen_edge, bit exact);
      connection_t c;
      opened_t     o;
      c.dest       = r.dest;
      c.tenant     = r.tenant;
      c.count      = d[205:203];
      c.egress     = '0;
      for (int i = 0; i < 4; i++)
        if (i < c.count)
          c.egress[i] = d[42*i+36 +: 6];
      c.position   = position;
      c.write_edge = seen_edge - 1;
      c.exact      = exact;
      if (!committed[id])
        committed_count++;
      committed[id]  = 1;
      connection[id] = c;
      o.id     = id;
      o.tenant = r.tenant;
      o.dest   = r.dest;
      o.count  = c.count;
      opened.push_back(o);
    endfunction

    function void check_close(request_t r, bit [255:0] d, int status, longint seen_edge, bit exact);
      bit [8:0]    id;
      connection_t c;
      int          strict;
      bit          racing;
      bit [255:0]  expected;
      bit [255:0]  mask;

      id = r.dest[8:0];
      if (!committed[id]) begin
        if (status != ST_NOT_OPEN)
          error($sformatf("tag %05h close of ID %0d: %s, expected not_open", r.tag, id, status_name(status)));
        return;
      end
      c      = connection[id];
      strict = (c.tenant == r.tenant) ? ST_OK : ST_TENANT;

      // An open that committed while the close was in S2 to S6 leaves not_open allowed
      racing = 0;
      if (position - c.position <= CLOSE_WINDOW && c.write_edge > r.accept_edge) begin
        if (c.exact && exact)
          racing = (c.write_edge >= seen_edge - 1 - CLOSE_WINDOW);
        else
          racing = 1;
      end

      if (status == ST_NOT_OPEN && racing)
        return;
      if (status != strict) begin
        error($sformatf("tag %05h close of ID %0d (tenant %04h, stored %04h): %s, expected %s%s",
                        r.tag, id, r.tenant, c.tenant, status_name(status), status_name(strict),
                        racing ? " or not_open" : ""));
        return;
      end
      if (status != ST_OK)
        return;

      expected = '0;
      expected[255:254] = OP_CLOSE;
      expected[249:241] = id;
      expected[240:221] = r.tag;
      expected[220:197] = c.dest;
      expected[196:181] = c.tenant;
      expected[180:178] = c.count;
      mask = '1;
      for (int i = 0; i < 4; i++)
        if (i < c.count)
          expected[154+6*i +: 6] = c.egress[i];
        else
          mask[154+6*i +: 6] = '0;
      if ((d & mask) != (expected & mask)) begin
        error($sformatf("tag %05h close of ID %0d: record differs from the open's", r.tag, id));
        $display("        seen     %064h", d);
        $display("        expected %064h", expected);
      end
      committed[id] = 0;
      committed_count--;
    endfunction

    // ------------------------------------------------------------------------
    // cpout messages
    // ------------------------------------------------------------------------

    function void cpout_message(bit [31:0] first, bit [31:0] second, real t);
      bit [3:0] opcode;
      bit [3:0] code;
      opcode = first[31:28];
      code   = first[27:24];

      if (await_cp_event) begin
        if (opcode == CPOUT_EVENT && code == EV_CP_RESET) begin
          await_cp_event = 0;
          event_count[EV_CP_RESET]++;
          if (first[23:0] != 0)
            error($sformatf("EVENT cp_reset with argument %06h", first[23:0]));
          return;
        end
        if (!(opcode == CPOUT_EVENT && code == EV_CORE_RESET && await_core_event > 0)) begin
          error($sformatf("first cpout message after a control-plane reset is %08h, not EVENT cp_reset", first));
          await_cp_event = 0;
        end
      end

      case (opcode)
        CPOUT_LOOKUP:   cpout_lookup(first[23:0], first[27:24], t);
        CPOUT_CFG_DATA: cpout_cfg_data(first, second);
        CPOUT_EVENT:    cpout_event(code, first[23:0], first[27:24], t);
        default:        error($sformatf("cpout word %08h has no cpout opcode", first));
      endcase
    endfunction

    function void cpout_lookup(bit [23:0] dest, bit [3:0] reserved, real t);
      real gap;
      real minimum;
      lookup_count++;
      lookup_times[dest].push_back(t);
      if (reserved != 0)
        error($sformatf("LOOKUP %06h has reserved bits %h set", dest, reserved));
      if (!requested.exists(dest))
        error($sformatf("LOOKUP of %06h, which no open named", dest));
      else if (await_core_event > 0 && !pre_reset_dest.exists(dest))
        error($sformatf("LOOKUP of %06h, opened after the core reset, came before EVENT core_reset", dest));

      if (lookup_strict && !core_in_reset) begin
        // Second lookup of one episode before its time-out. A lookup still crossing at a
        // control-plane reset is delivered and then sent again, so that reset is allowed for.
        if (lookup_last.exists(dest) && lookup_last[dest] > t_cp_reset + CROSSING_NS && lookup_last[dest] > t_core_release
            && !(install_since.exists(dest) && install_since[dest] > lookup_last[dest])
            && !(give_up_t.exists(dest) && give_up_t[dest] > lookup_last[dest])) begin
          gap     = t - lookup_last[dest];
          minimum = (lookup_timeout_last[dest] < timeout_cycles() ? lookup_timeout_last[dest] : timeout_cycles());
          minimum = (minimum - 16) * period_ns - 30.0;
          if (gap < minimum)
            error($sformatf("LOOKUP of %06h again after %0.1f ns, within its time-out", dest, gap));
        end
        // Lookup while the route stays installed and current
        if (installs.exists(dest) && installs[dest].size() > 0) begin
          install_t last;
          bit       removable;
          last = installs[dest][$];
          removable = !last.certain || last.t_last <= t_core_release || last_bump_t[group_of(dest)] > last.t_last
                      || deadline(last.t_last) + lookup_margin_ns > t || !bounds_enable;
          foreach (set_installs[set_of(dest)][i])
            if (set_installs[set_of(dest)][i].dest != dest && set_installs[set_of(dest)][i].t > last.t_last)
              removable = 1;
          if (!removable)
            error($sformatf("LOOKUP of %06h while its route, installed at %0.1f ns, is cached and current", dest, last.t_last));
        end
      end
      lookup_last[dest]         = t;
      lookup_timeout_last[dest] = timeout_cycles();
    endfunction

    function void cpout_cfg_data(bit [31:0] first, bit [31:0] data);
      cfg_expect_t e;
      if (first[27:8] != 0)
        error($sformatf("CFG_DATA first word %08h has reserved bits set", first));
      while (cfg_expect.size() > 0) begin
        e = cfg_expect[0];
        if (e.address == first[7:0] && (e.any || e.value == data || (e.after_reset && e.reset_value == data))) begin
          void'(cfg_expect.pop_front());
          return;
        end
        if (e.optional) begin
          void'(cfg_expect.pop_front());
          continue;
        end
        error($sformatf("CFG_DATA address %02h data %08h, expected address %02h data %08h",
                        first[7:0], data, e.address, e.value));
        void'(cfg_expect.pop_front());
        return;
      end
      error($sformatf("CFG_DATA address %02h data %08h answers no CFG_READ", first[7:0], data));
    endfunction

    function void cpout_event(bit [3:0] code, bit [23:0] argument, bit [3:0] raw_code, real t);
      malformed_expect_t e;
      if (code < 8)
        event_count[code[2:0]]++;
      case (code)
        EV_CORE_RESET: begin
          if (argument != 0)
            error($sformatf("EVENT core_reset with argument %06h", argument));
          if (await_core_event > 0)
            await_core_event = 0;
          else
            error("EVENT core_reset without a core reset");
        end
        EV_CP_RESET:
          error("EVENT cp_reset that is not the first message after a control-plane reset");
        EV_MALFORMED: begin
          while (malformed_expect.size() > 0) begin
            e = malformed_expect.pop_front();
            if (e.arg == argument)
              return;
            if (!e.optional) begin
              error($sformatf("EVENT malformed %06h, expected %06h", argument, e.arg));
              return;
            end
          end
          error($sformatf("EVENT malformed %06h for no malformed message", argument));
        end
        EV_LOOKUP_GIVEN_UP: begin
          if (!dead.exists(argument) && !allow_give_up)
            error($sformatf("EVENT lookup_given_up for %06h, whose lookups are answered", argument));
          if (given_up.exists(argument))
            given_up[argument]++;
          else
            given_up[argument] = 1;
          give_up_t[argument] = t;
        end
        EV_BUMP_HELD: begin
          if (!allow_bump_held)
            error($sformatf("EVENT bump_held for group %02h with fewer bumps than the cap", argument[7:0]));
          if (argument[23:8] != 0)
            error($sformatf("EVENT bump_held argument %06h has bits above the group", argument));
          bump_held_groups.push_back(argument[7:0]);
        end
        default:
          error($sformatf("EVENT with unknown code %0d", code));
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void final_check();
      if (outstanding.num() != 0) begin
        error($sformatf("%0d accepted requests never got a descriptor", outstanding.num()));
        foreach (outstanding[tag]) begin
          $display("        tag %05h opcode %b dest %06h accepted at edge %0d",
                   tag, outstanding[tag].op, outstanding[tag].dest, outstanding[tag].accept_edge);
          break;
        end
      end
      foreach (cfg_expect[i])
        if (!cfg_expect[i].optional)
          error($sformatf("CFG_READ of %02h never answered", cfg_expect[i].address));
      foreach (malformed_expect[i])
        if (!malformed_expect[i].optional)
          error($sformatf("EVENT malformed %06h never sent", malformed_expect[i].arg));
      if (await_core_event > 0)
        error("EVENT core_reset never sent after the last core reset");
      if (await_cp_event)
        error("EVENT cp_reset never sent after the last control-plane reset");
      foreach (no_route_count[dest])
        if (!given_up.exists(dest))
          error($sformatf("opens of %06h ended no_route without EVENT lookup_given_up", dest));
      foreach (given_up[dest])
        if (!no_route_count.exists(dest) || given_up[dest] > no_route_count[dest])
          error($sformatf("%0d EVENT lookup_given_up for %06h with %0d no_route descriptors", given_up[dest], dest,
                          no_route_count.exists(dest) ? no_route_count[dest] : 0));
    endfunction

  endclass

endpackage
