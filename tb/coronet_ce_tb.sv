// ----------------------------------------------------------------------------
// coronet_ce_tb.sv  Self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module coronet_ce_tb;

  import ce_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         clk_cp;
  logic         rst_core_n;
  logic         rst_cp_n;
  logic         req_valid = 0;
  logic [63:0]  req_data = '0;
  logic         req_ready;
  logic         desc_valid;
  logic [255:0] desc_data;
  logic         desc_ready = 1;
  logic [63:0]  health_vec;
  logic         cpin_valid;
  logic [31:0]  cpin_data;
  logic         cpin_ready;
  logic         cpout_valid;
  logic [31:0]  cpout_data;
  logic         cpout_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  coronet_ce dut (
    .clk_core    (clk_core),
    .clk_cp      (clk_cp),
    .rst_core_n  (rst_core_n),
    .rst_cp_n    (rst_cp_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .health_vec  (health_vec),
    .cpin_valid  (cpin_valid),
    .cpin_data   (cpin_data),
    .cpin_ready  (cpin_ready),
    .cpout_valid (cpout_valid),
    .cpout_data  (cpout_data),
    .cpout_ready (cpout_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam real CP_PERIOD      = 2.5;
  localparam real RESET_MINIMUM  = 40.0;
  localparam real WATCHDOG_NS    = 1_500_000.0;

  string       test_list;
  string       test_names[$];
  string       test_name;
  int          seed;
  real         core_period;
  real         reset_ns;
  real         power_up_ns;
  ce_ref_model model;

  // +test takes one test or several separated by commas, run in that order
  initial begin
    string text;
    int    start;
    core_period = 1.111;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if (!$value$plusargs("test=%s", test_list))
      test_list = "latency";
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // +reset_ns sets the length of every reset, the power-up one included
    reset_ns    = RESET_MINIMUM;
    power_up_ns = 100.0;
    if ($value$plusargs("reset_ns=%s", text)) begin
      reset_ns    = text.atoreal();
      power_up_ns = reset_ns;
    end
    model = new(core_period);
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    real high;
    clk_core = 0;
    #0.001;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin
    clk_cp = 0;
    #0.37;
    forever begin
      #(CP_PERIOD / 2.0) clk_cp = 1;
      #(CP_PERIOD / 2.0) clk_cp = 0;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef struct {
    bit [63:0] word;
    int        gap;
  } queued_request_t;

  queued_request_t req_queue[$];
  bit              req_presented = 0;
  int              tag_counter = 0;
  longint          core_edge = 0;
  bit              checks_on = 0;

  // Reset tracking
  bit     core_reset_low = 0;
  longint core_assert_edge = 0;
  longint core_release_edge = 0;
  real    t_core_assert_pin = 0.0;
  bit     core_wait_ready = 0;
  bit     core_window_reported = 0;
  bit     cp_reset_low = 0;
  longint cp_assert_edge = 0;
  real    t_cp_assert_pin = 0.0;
  int     cp_reset_count = 0;
  bit     cp_window_reported = 0;
  int     ready_after_release = 0;

  // Reset entry: a pin that falls clear of the clock edges is timed by edge
  real    t_core_edge = 0.0;
  real    t_cp_edge = 0.0;
  bit     core_entry_timed = 0;
  bit     cp_entry_timed = 0;
  int     core_entry_requests = 0;
  int     core_entry_descriptors = 0;
  int     cp_entry_cpout_words = 0;

  // Descriptor monitor
  bit         desc_holding = 0;
  longint     desc_first_edge = 0;
  bit         desc_exact = 0;
  bit [255:0] desc_held = '0;
  bit         desc_valid_before = 0;
  real        desc_first_t = 0.0;
  bit [63:0]  health_seen = '1;

  // Sink policy
  int desc_ready_percent = 100;
  bit desc_hold_low = 0;

  // --------------------------------------------------------------------------
  // Request driver
  // --------------------------------------------------------------------------

  // Clocked blocks sample the ports before the edge updates them, which a
  // process resumed from an event control is not guaranteed to do.
  always @(posedge clk_core) begin
    queued_request_t item;
    if (req_presented && req_valid && req_ready === 1'b1)
      req_presented = 0;
    if (!req_presented) begin
      if (req_queue.size() > 0 && req_queue[0].gap > 0) begin
        req_queue[0].gap--;
        req_valid <= 0;
      end else if (req_queue.size() > 0) begin
        item = req_queue.pop_front();
        req_valid     <= 1;
        req_data      <= item.word;
        req_presented = 1;
      end else begin
        req_valid <= 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor sink
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (desc_hold_low)
      desc_ready <= 0;
    else
      desc_ready <= ($urandom_range(99) < desc_ready_percent);
  end

  // --------------------------------------------------------------------------
  // Core-side monitor
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    real t_now;
    core_edge++;
    t_now = $realtime;

    if (checks_on) begin
      // Port health history
      if (health_vec !== health_seen) begin
        model.health_changed(t_now - core_period, health_vec);
        health_seen = health_vec;
      end

      // Request transfers
      if (req_valid && req_ready === 1'b1)
        model.request_accepted(req_data, core_edge, t_now);

      // Descriptor transfers
      if (desc_valid === 1'b1) begin
        if (!desc_holding) begin
          desc_holding    = 1;
          desc_first_edge = core_edge;
          desc_first_t    = t_now;
          desc_exact      = !desc_valid_before;
          desc_held       = desc_data;
        end else if (desc_data !== desc_held) begin
          model.error($sformatf("desc_data changed while desc_valid waited for desc_ready: %064h to %064h",
                                desc_held, desc_data));
          desc_held = desc_data;
        end
        if (desc_ready) begin
          model.descriptor(desc_data, desc_first_edge, desc_exact, desc_first_t);
          desc_holding = 0;
        end
      end else if (desc_holding) begin
        if (!core_reset_low)
          model.error("desc_valid fell before its descriptor was taken");
        desc_holding = 0;
      end
      desc_valid_before = (desc_valid === 1'b1);

      // Ports quiet while the core is in reset. A pin that falls between edges
      // n-1 and n, clear of both, closes them from edge n+3 on.
      if (core_reset_low && core_edge >= core_assert_edge + (core_entry_timed ? 4 : 6) && !core_window_reported
          && (req_ready !== 1'b0 || desc_valid !== 1'b0)) begin
        model.error($sformatf("req_ready %b desc_valid %b at edge %0d while the core is in reset (pin low before edge %0d)",
                              req_ready, desc_valid, core_edge, core_assert_edge + 1));
        core_window_reported = 1;
      end

      // Transfers at edge n+2, the last one before the core is in reset
      if (core_reset_low && core_entry_timed && core_edge == core_assert_edge + 3) begin
        if (req_valid && req_ready === 1'b1)
          core_entry_requests++;
        if (desc_valid === 1'b1 && desc_ready)
          core_entry_descriptors++;
      end

      // Sweep after release
      if (core_wait_ready && !core_reset_low) begin
        if (req_ready === 1'b1) begin
          ready_after_release = core_edge - core_release_edge;
          if (ready_after_release <= SWEEP_CYCLES)
            model.error($sformatf("req_ready rose %0d cycles after core reset release, before the sweep could end",
                                  ready_after_release));
          core_wait_ready = 0;
          model.core_ready(t_now);
        end else if (core_edge - core_release_edge == 400) begin
          model.error("req_ready still low 400 cycles after core reset release");
        end
      end
    end
    t_core_edge = t_now;
  end

  // ==========================================================================
  // Control-plane side: fabric manager model
  // ==========================================================================

  typedef struct {
    longint    due;
    bit [23:0] dest;
  } answer_t;

  typedef struct {
    bit [31:0] first;
    bit [31:0] data;
  } received_t;

  message_t    fm_queue[$];
  message_t    fm_current;
  bit          fm_active = 0;
  int          fm_index = 0;
  int          fm_length = 0;
  bit          fm_pause = 0;
  int          fm_gap_percent = 0;
  logic        fm_valid = 0;
  logic [31:0] fm_data = '0;
  logic        fm_ready = 0;
  int          fm_ready_percent = 100;
  bit          fm_ready_low = 0;
  int          fm_ready_period = 0;
  longint      fm_ready_origin = 0;
  int          fm_delay = 100;
  answer_t     fm_answers[$];
  route_t      fm_route[int];
  bit          fm_dead[int];
  int          fm_skip[int];
  int          fm_lookups[int];
  real         fm_lookup_t[int][$];
  message_t    fm_accepted[$];
  message_t    fm_cut[$];
  bit [31:0]   cpout_log[$];
  received_t   cpout_received[$];
  int          cpin_words = 0;
  longint      cp_edge = 0;
  int          fm_rx_index = 0;
  bit [31:0]   fm_rx_first = '0;
  bit          cpout_waiting = 0;
  bit [31:0]   cpout_held = '0;
  int          cpout_wait_resets = 0;
  longint      cpin_word_edges[$];
  bit          fm_answer_update = 0;

  // The fabric manager's own stream interface is reset at the pin, behind a
  // two-stage synchronizer of its own, or once it sees cpin_ready low
  localparam int FM_RESET_PIN   = 0;
  localparam int FM_RESET_SYNC  = 1;
  localparam int FM_RESET_READY = 2;

  int         fm_reset_mode = FM_RESET_PIN;
  logic [1:0] fm_reset_stages = 2'b00;
  logic       fm_open_to_ready = 0;
  logic       fm_rst_n;

  always @(posedge clk_cp) begin
    fm_reset_stages  <= {fm_reset_stages[0], rst_cp_n};
    fm_open_to_ready <= rst_cp_n || (fm_open_to_ready && cpin_ready === 1'b1);
  end

  assign fm_rst_n = (fm_reset_mode == FM_RESET_SYNC)  ? fm_reset_stages[1] :
                    (fm_reset_mode == FM_RESET_READY) ? fm_open_to_ready : rst_cp_n;

  assign cpin_valid  = fm_valid & fm_rst_n;
  assign cpin_data   = fm_data;
  assign cpout_ready = fm_ready & fm_rst_n;

  function automatic route_t random_route(int valid_paths);
    route_t route;
    route = '0;
    for (int p = 0; p < 4; p++)
      route[32*p +: 32] = path_word(p < valid_paths, 6'($urandom_range(63)), 20'($urandom),
                                    5'($urandom_range(31, 1)));
    return route;
  endfunction

  function automatic route_t answer_route(bit [23:0] dest);
    if (!fm_route.exists(dest))
      fm_route[dest] = random_route(4);
    return fm_route[dest];
  endfunction

  function automatic message_t fill_message(bit [23:0] dest, route_t route);
    message_t m;
    m.kind  = MSG_FILL;
    m.dest  = dest;
    m.route = route;
    return m;
  endfunction

  function automatic message_t update_message(bit [23:0] dest, int k, route_t route);
    message_t m;
    m.kind  = MSG_UPDATE;
    m.dest  = dest;
    m.k     = k;
    m.route = route;
    return m;
  endfunction

  function automatic message_t invalidate_message(bit [7:0] group, int k);
    message_t m;
    m.kind  = MSG_INVALIDATE;
    m.group = group;
    m.k     = k;
    return m;
  endfunction

  function automatic message_t cfg_write_message(bit [7:0] address, bit [31:0] data);
    message_t m;
    m.kind    = MSG_CFG_WRITE;
    m.address = address;
    m.data    = data;
    return m;
  endfunction

  function automatic message_t cfg_read_message(bit [7:0] address);
    message_t m;
    m.kind    = MSG_CFG_READ;
    m.address = address;
    return m;
  endfunction

  function automatic message_t raw_message(bit [31:0] word);
    message_t m;
    m.kind = MSG_MALFORMED;
    m.raw  = word;
    return m;
  endfunction

  // A FILL or UPDATE also becomes the route that later lookups are answered with
  function automatic void fm_send(message_t m, bit keep_route = 0);
    if ((m.kind == MSG_FILL || m.kind == MSG_UPDATE) && !keep_route)
      fm_route[m.dest] = m.route;
    fm_queue.push_back(m);
  endfunction

  function automatic void fm_lookup(bit [23:0] dest);
    answer_t a;
    if (fm_lookups.exists(dest))
      fm_lookups[dest]++;
    else
      fm_lookups[dest] = 1;
    fm_lookup_t[dest].push_back($realtime);
    if (fm_dead.exists(dest) && fm_dead[dest])
      return;
    if (fm_skip.exists(dest) && fm_skip[dest] > 0) begin
      fm_skip[dest]--;
      return;
    end
    a.due  = cp_edge + fm_delay;
    a.dest = dest;
    fm_answers.push_back(a);
  endfunction

  function automatic int lookups_of(bit [23:0] dest);
    return fm_lookups.exists(dest) ? fm_lookups[dest] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric manager: cpin sender, cpout receiver, port checks
  // --------------------------------------------------------------------------

  always @(posedge clk_cp) begin
    real      t_now;
    bit [31:0] word;
    cp_edge++;
    t_now = $realtime;

    if (checks_on) begin
      // Ports quiet while the control plane or the core is in reset. A pin that
      // falls between edges m-1 and m, clear of both, closes them from edge m+3 on.
      if (cp_reset_low && cp_edge >= cp_assert_edge + (cp_entry_timed ? 4 : 6) && !cp_window_reported
          && (cpin_ready !== 1'b0 || cpout_valid !== 1'b0)) begin
        model.error($sformatf("cpin_ready %b cpout_valid %b at cp edge %0d while the control plane is in reset (pin low before cp edge %0d)",
                              cpin_ready, cpout_valid, cp_edge, cp_assert_edge + 1));
        cp_window_reported = 1;
      end
      if (cp_reset_low && cp_entry_timed && cp_edge == cp_assert_edge + 3 && cpout_valid === 1'b1 && cpout_ready === 1'b1)
        cp_entry_cpout_words++;
      if (core_reset_low && t_now >= t_core_assert_pin + 6.0 * core_period + 4.0 * CP_PERIOD
          && cpin_ready !== 1'b0 && !core_window_reported) begin
        model.error("cpin_ready high while the core is in reset");
        core_window_reported = 1;
      end

      // cpout word held until taken
      if (cpout_waiting && rst_cp_n && cpout_wait_resets == cp_reset_count
          && (cpout_valid !== 1'b1 || cpout_data !== cpout_held))
        model.error($sformatf("cpout word %08h withdrawn before it was taken", cpout_held));
      cpout_waiting     = rst_cp_n && cpout_valid === 1'b1 && cpout_ready !== 1'b1;
      cpout_held        = cpout_data;
      cpout_wait_resets = cp_reset_count;

      // Receiver
      if (!fm_rst_n) begin
        fm_rx_index = 0;
      end else if (cpout_valid === 1'b1 && cpout_ready === 1'b1) begin
        word = cpout_data;
        cpout_log.push_back(word);
        if (fm_rx_index == 1) begin
          fm_rx_index = 0;
          model.cpout_message(fm_rx_first, word, t_now);
          cpout_received.push_back(received_t'{fm_rx_first, word});
        end else if (word[31:28] == CPOUT_CFG_DATA) begin
          fm_rx_first = word;
          fm_rx_index = 1;
        end else begin
          model.cpout_message(word, 0, t_now);
          cpout_received.push_back(received_t'{word, 32'd0});
          if (word[31:28] == CPOUT_LOOKUP)
            fm_lookup(word[23:0]);
        end
      end
    end

    // Sender
    if (!fm_rst_n) begin
      if (fm_active && fm_index > 0) begin
        fm_cut.push_back(fm_current);
        fm_active = 0;
        fm_valid <= 0;
      end
    end else begin
      if (fm_valid && cpin_ready === 1'b1) begin
        if (fm_index == 0)
          fm_current.t_first = t_now;
        fm_index++;
        cpin_words++;
        cpin_word_edges.push_back(cp_edge);
        if (cpin_word_edges.size() > 32)
          void'(cpin_word_edges.pop_front());
        if (fm_index == fm_length) begin
          fm_current.t_last = t_now;
          model.cpin_accepted(fm_current);
          fm_accepted.push_back(fm_current);
          fm_active = 0;
        end
        fm_valid <= 0;
      end
      while (fm_answers.size() > 0 && fm_answers[0].due <= cp_edge) begin
        answer_t a;
        a = fm_answers.pop_front();
        if (fm_answer_update)
          fm_queue.push_back(update_message(a.dest, 9, answer_route(a.dest)));
        else
          fm_queue.push_back(fill_message(a.dest, answer_route(a.dest)));
      end
      if (!fm_active && fm_queue.size() > 0 && !fm_pause) begin
        fm_current = fm_queue.pop_front();
        fm_length  = message_length(fm_current);
        fm_index   = 0;
        fm_active  = 1;
      end
      if (fm_active && (fm_valid && !(cpin_ready === 1'b1) || $urandom_range(99) >= fm_gap_percent)) begin
        fm_valid <= 1;
        fm_data  <= message_word(fm_current, fm_index);
      end else if (!fm_active) begin
        fm_valid <= 0;
      end
    end

    // Receiver readiness
    if (fm_ready_low)
      fm_ready <= 0;
    else if (fm_ready_period > 0)
      fm_ready <= ((cp_edge - fm_ready_origin) % fm_ready_period == 0);
    else
      fm_ready <= ($urandom_range(99) < fm_ready_percent);
    t_cp_edge = t_now;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(real length);
    rst_core_n           = 0;
    core_reset_low       = 1;
    core_window_reported = 0;
    core_assert_edge     = core_edge;
    t_core_assert_pin    = $realtime;
    core_entry_timed     = $realtime - t_core_edge >= 0.1 && $realtime - t_core_edge <= core_period - 0.1;
    model.core_reset_asserted($realtime);
    #(length);
    rst_core_n        = 1;
    core_reset_low    = 0;
    core_release_edge = core_edge;
    core_wait_ready   = 1;
    model.core_reset_released($realtime);
  endtask

  task automatic cp_reset_pulse(real length);
    rst_cp_n           = 0;
    cp_reset_low       = 1;
    cp_window_reported = 0;
    cp_assert_edge     = cp_edge;
    t_cp_assert_pin    = $realtime;
    cp_entry_timed     = $realtime - t_cp_edge >= 0.1 && $realtime - t_cp_edge <= CP_PERIOD - 0.1;
    cp_reset_count++;
    model.cp_reset_asserted($realtime);
    #(length);
    rst_cp_n     = 1;
    cp_reset_low = 0;
    model.cp_reset_released($realtime);
  endtask

  // Both resets: the later one starts after the given offset, and they overlap by the minimum
  task automatic both_resets(real core_delay, real cp_delay, real length);
    fork
      begin
        #(core_delay);
        core_reset_pulse(length + (core_delay < cp_delay ? cp_delay - core_delay : 0.0));
      end
      begin
        #(cp_delay);
        cp_reset_pulse(length + (cp_delay < core_delay ? core_delay - cp_delay : 0.0));
      end
    join
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic bit [23:0] hot(int index);
    return {8'(index), 16'h0000};
  endfunction

  function automatic int request(bit [1:0] opcode, bit [15:0] tenant, bit [23:0] dest, int gap = 0);
    queued_request_t item;
    tag_counter++;
    item.word = {opcode, 2'b00, tenant, 20'(tag_counter), dest};
    item.gap  = gap;
    req_queue.push_back(item);
    return tag_counter;
  endfunction

  function automatic int open_request(bit [23:0] dest, bit [15:0] tenant, int gap = 0);
    return request(OP_OPEN, tenant, dest, gap);
  endfunction

  function automatic int close_request(int id, bit [15:0] tenant, int gap = 0);
    return request(OP_CLOSE, tenant, 24'(id), gap);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cp_cycles(int count);
    repeat (count) @(posedge clk_cp);
  endtask

  task automatic wait_result(int tag, int limit = 40000);
    int waited;
    waited = 0;
    while (!model.results.exists(tag) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!model.results.exists(tag))
      model.error($sformatf("no descriptor for tag %05h within %0d cycles", tag, limit));
  endtask

  function automatic int status_of(int tag);
    return model.results.exists(tag) ? model.results[tag].status : -1;
  endfunction

  function automatic void expect_status(int tag, int status, string what);
    if (!model.results.exists(tag))
      model.error($sformatf("%s: tag %05h has no descriptor", what, tag));
    else if (model.results[tag].status != status)
      model.error($sformatf("%s: tag %05h ended %s, expected %s", what, tag,
                            status_name(model.results[tag].status), status_name(status)));
  endfunction

  function automatic void expect_version(int tag, int version, string what);
    expect_status(tag, ST_OK, what);
    if (model.results.exists(tag) && model.results[tag].version != version)
      model.error($sformatf("%s: tag %05h used version %0d, expected %0d", what, tag,
                            model.results[tag].version, version));
  endfunction

  task automatic requests_done(int limit = 60000);
    int waited;
    waited = 0;
    while ((req_queue.size() > 0 || req_presented || model.outstanding.num() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("requests still outstanding after %0d cycles (%0d queued, %0d accepted)",
                            limit, req_queue.size(), model.outstanding.num()));
  endtask

  task automatic fm_idle(int limit = 200000);
    int waited;
    waited = 0;
    while ((fm_queue.size() > 0 || fm_active || fm_answers.size() > 0) && waited < limit) begin
      @(posedge clk_cp);
      waited++;
    end
    if (waited >= limit)
      model.error("fabric manager stream still busy at the limit");
  endtask

  // Every message sent so far has had time to take effect
  task automatic settle();
    fm_idle();
    #(model.apply_bound_ns + 20.0);
  endtask

  task automatic open_and_wait(bit [23:0] dest, bit [15:0] tenant, output int tag);
    tag = open_request(dest, tenant);
    wait_result(tag);
  endtask

  // Close every connection that the model holds open
  task automatic close_all();
    int tags[$];
    for (int id = 0; id < ID_COUNT; id++)
      if (model.committed[id])
        tags.push_back(close_request(id, model.connection[id].tenant));
    foreach (tags[i])
      wait_result(tags[i]);
  endtask

  task automatic install_hot(int count);
    for (int i = 0; i < count; i++)
      fm_send(fill_message(hot(i), random_route(4)));
    settle();
  endtask

  // cpin words of a FILL whose path words read as opcodes when framed wrongly
  function automatic route_t poison_route(bit [7:0] group);
    route_t route;
    route[31:0]   = {CPIN_INVALIDATE, 4'd0, 16'h0000, group};
    route[63:32]  = path_word(1, 6'($urandom_range(63)), 20'($urandom), 5'($urandom_range(31, 1)));
    route[95:64]  = {CPIN_FILL, 4'd0, 24'h5A_5A5A};
    route[127:96] = {CPIN_CFG_READ, 20'd0, 8'h01};
    return route;
  endfunction

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit        traffic_on = 0;
  int        traffic_hot_count = 256;
  bit        traffic_cold = 1;
  bit        traffic_pair_closes = 1;
  int        traffic_update_period = 32;
  int        traffic_invalidate_period = 0;
  int        traffic_unknown_percent = 0;
  int        traffic_wrong_tenant_percent = 0;
  int        traffic_double_close_percent = 0;
  int        traffic_opens = 0;
  bit        traffic_next_close = 0;
  int        traffic_cold_start = 0;
  bit [23:0] traffic_cold_dest = '0;
  opened_t   live[$];
  opened_t   stale[$];
  int        closed_ids[$];

  function automatic bit [23:0] cold_dest();
    bit [23:0] dest;
    dest = 24'($urandom);
    if (dest[15:0] == 0)
      dest[0] = 1;
    return dest;
  endfunction

  function automatic void traffic_request();
    opened_t c;
    int      position;
    if (traffic_pair_closes && traffic_opens >= 256 && traffic_next_close && live.size() > 0) begin
      traffic_next_close = 0;
      if (closed_ids.size() > 0 && $urandom_range(99) < traffic_double_close_percent) begin
        void'(close_request(closed_ids[$urandom_range(closed_ids.size() - 1)], 16'($urandom)));
        return;
      end
      if ($urandom_range(99) < traffic_wrong_tenant_percent) begin
        void'(close_request(live[0].id, live[0].tenant ^ 16'h0100));
        return;
      end
      c = live.pop_front();
      void'(close_request(c.id, c.tenant));
      closed_ids.push_back(c.id);
      if (closed_ids.size() > 32)
        void'(closed_ids.pop_front());
      return;
    end

    if ($urandom_range(99) < traffic_unknown_percent) begin
      void'(request($urandom_range(1) ? 2'b00 : 2'b11, 16'($urandom), 24'($urandom)));
      return;
    end
    position = traffic_opens % 40;
    if (position == 0) begin
      traffic_cold_start = $urandom_range(36);
      traffic_cold_dest  = cold_dest();
    end
    traffic_opens++;
    traffic_next_close = 1;
    if (traffic_cold && position >= traffic_cold_start && position < traffic_cold_start + 4)
      void'(open_request(traffic_cold_dest, 16'($urandom)));
    else
      void'(open_request(hot($urandom_range(traffic_hot_count - 1)), 16'($urandom)));
  endfunction

  always @(posedge clk_core) begin
    while (model != null && model.opened.size() > 0)
      live.push_back(model.opened.pop_front());
    if (traffic_on) begin
      if (req_queue.size() < 2)
        traffic_request();
      if (traffic_update_period > 0 && $urandom_range(traffic_update_period - 1) == 0)
        fm_send(update_message(hot($urandom_range(traffic_hot_count - 1)), $urandom_range(15, 8), random_route(4)));
      if (traffic_invalidate_period > 0 && $urandom_range(traffic_invalidate_period - 1) == 0)
        fm_send(invalidate_message(8'($urandom_range(traffic_hot_count - 1)), $urandom_range(15, 6)));
    end
  end

  // After a core reset the open connections are gone, so later closes of them must fail
  function automatic void traffic_forget_connections();
    foreach (live[i])
      stale.push_back(live[i]);
    live.delete();
    model.opened.delete();
  endfunction

  task automatic traffic_start();
    live.delete();
    model.opened.delete();
    traffic_opens      = 0;
    traffic_next_close = 0;
    traffic_on         = 1;
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    requests_done();
    fm_idle();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // cpout_ready high for exactly one clk_cp cycle
  task automatic take_one_cpout_word();
    #0.1;
    fm_ready_low = 0;
    @(posedge clk_cp);
    #0.1;
    fm_ready_low = 1;
    @(posedge clk_cp);
  endtask

  // Returns just after the clk_cp edge that accepted the given word of a FILL
  task automatic wait_cpin_words(bit [23:0] dest, int words);
    forever begin
      @(posedge clk_cp);
      #0.1;
      if (fm_active && fm_current.kind == MSG_FILL && fm_current.dest == dest && fm_index == words)
        break;
      if (words == 5 && fm_accepted.size() > 0 && fm_accepted[$].kind == MSG_FILL && fm_accepted[$].dest == dest)
        break;
    end
  endtask

  // A destination of the given group whose set none of the directed set tests use
  function automatic bit [23:0] spare_dest(bit [7:0] group, int index);
    bit [23:0] dest;
    dest = {group, 8'(index), 8'(index * 7 + 9)};
    if (set_of(dest) >= 8'h9C && set_of(dest) <= 8'h9D)
      dest[7:0] = dest[7:0] ^ 8'h20;
    return dest;
  endfunction

  // --------------------------------------------------------------------------
  // Uncontended latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int tag;
    int worst;
    int worst_close;
    int ids[$];
    int tenants[$];

    for (int i = 1; i <= 4; i++)
      fm_send(fill_message(hot(i), random_route(1 + i % 4)));
    settle();

    worst = 0;
    for (int i = 0; i < 16; i++) begin
      open_and_wait(hot(1 + i % 4), 16'(i + 1), tag);
      expect_status(tag, ST_OK, "uncontended hit");
      if (model.results.exists(tag)) begin
        if (!model.results[tag].exact)
          model.error("hit latency could not be measured exactly");
        if (model.results[tag].latency != 7)
          model.error($sformatf("uncontended hit took %0d cycles, the specification gives 7", model.results[tag].latency));
        if (model.results[tag].latency > worst)
          worst = model.results[tag].latency;
        ids.push_back(model.results[tag].id);
        tenants.push_back(i + 1);
      end
      core_cycles(12);
    end

    worst_close = 0;
    foreach (ids[i]) begin
      tag = close_request(ids[i], tenants[i]);
      wait_result(tag);
      expect_status(tag, ST_OK, "uncontended close");
      if (model.results.exists(tag) && model.results[tag].latency > worst_close)
        worst_close = model.results[tag].latency;
      core_cycles(12);
    end

    // One miss through the fabric manager
    open_and_wait(24'h12_3456, 16'h0042, tag);
    expect_status(tag, ST_OK, "miss answered by FILL");
    if (lookups_of(24'h12_3456) != 1)
      model.error($sformatf("one miss sent %0d LOOKUPs", lookups_of(24'h12_3456)));

    $display("close latency %0d cycles", worst_close);
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint window_end;
    int     counted;
    int     accepted;
    int     busy;
    int     opens_ok;
    int     hits;
    real    rate;

    install_hot(256);
    traffic_hot_count   = 256;
    traffic_cold        = 1;
    traffic_pair_closes = 1;
    traffic_start();
    while (traffic_opens < 256)
      core_cycles(1);
    core_cycles(1000);

    window_start = core_edge + 1;
    core_cycles(20000);
    window_end = core_edge;
    traffic_stop();

    counted  = 0;
    accepted = 0;
    busy     = 0;
    opens_ok = 0;
    hits     = 0;
    foreach (model.results[tag]) begin
      result_t r;
      r = model.results[tag];
      if (r.accept_edge < window_start || r.accept_edge > window_end)
        continue;
      accepted++;
      if (r.status == ST_BUSY)
        busy++;
      else
        counted++;
      if (r.op == OP_OPEN && r.status == ST_OK) begin
        opens_ok++;
        if (r.latency <= 64)
          hits++;
      end
    end
    rate = counted / real'(window_end - window_start + 1);
    $display("workload window %0d cycles: %0d requests accepted, %0d busy, %0d opens ok, %0d of them answered within 64 cycles",
             window_end - window_start + 1, accepted, busy, opens_ok, hits);
    $display("measured hit ratio %0.3f", opens_ok > 0 ? hits / real'(opens_ok) : 0.0);
    $display("FIGURE req_per_cycle %0.4f", rate);
  endtask

  // --------------------------------------------------------------------------
  // Misses, coalescing, time-outs and a full pending table
  // --------------------------------------------------------------------------

  task automatic check_lookup_spacing(bit [23:0] dest, int expected, int timeout, real slack = 8.0);
    real gap;
    real low;
    real high;
    if (lookups_of(dest) != expected) begin
      model.error($sformatf("%06h got %0d LOOKUPs, expected %0d", dest, lookups_of(dest), expected));
      return;
    end
    low  = 16.0 * ((timeout == 0 ? 1 : timeout) - 1) * core_period - slack;
    high = 16.0 * (timeout == 0 ? 1 : timeout) * core_period + slack;
    for (int i = 1; i < fm_lookup_t[dest].size(); i++) begin
      gap = fm_lookup_t[dest][i] - fm_lookup_t[dest][i-1];
      if (gap < low || gap > high)
        model.error($sformatf("LOOKUP %0d of %06h came %0.1f ns after the previous one, allowed %0.1f to %0.1f",
                              i, dest, gap, low, high));
    end
  endtask

  task automatic test_misses();
    int        tags[$];
    int        tag;
    int        busy;
    int        ok;
    bit [23:0] dest;
    bit [23:0] dead_dests[$];
    longint    hold_start;
    longint    hold_end;
    int        late_accepted;

    // Coalescing of four misses per destination, as many as fill the table
    for (int d = 0; d < PENDING_DEPTH / 4; d++) begin
      dest = 24'h31_0000 + 24'(d * 24'h0101 + 1);
      for (int i = 0; i < 4; i++)
        tags.push_back(open_request(dest, 16'(d * 4 + i), i == 0 ? 0 : $urandom_range(2)));
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_OK, "coalesced miss");
    for (int d = 0; d < PENDING_DEPTH / 4; d++)
      if (lookups_of(24'h31_0000 + 24'(d * 24'h0101 + 1)) != 1)
        model.error($sformatf("four coalesced misses sent %0d LOOKUPs", lookups_of(24'h31_0000 + 24'(d * 24'h0101 + 1))));
    close_all();

    // Time-out and retries, with the lookups never answered
    fm_delay = 8;
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 4));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 2));
    settle();
    dest = 24'h32_0101;
    fm_dead[dest]     = 1;
    model.dead[dest]  = 1;
    tags.delete();
    tags.push_back(open_request(dest, 16'h0001));
    tags.push_back(open_request(dest, 16'h0002, 5));
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_ROUTE, "lookup never answered");
    cp_cycles(20);
    check_lookup_spacing(dest, 3, 4);
    if (!model.given_up.exists(dest) || model.given_up[dest] != 1)
      model.error("lookup given up without exactly one EVENT lookup_given_up");

    // Answer on the second lookup
    dest = 24'h32_0202;
    fm_skip[dest] = 1;
    open_and_wait(dest, 16'h0003, tag);
    expect_status(tag, ST_OK, "lookup answered on its retry");
    check_lookup_spacing(dest, 2, 4);

    // Time-out zero acts as one, and no retry
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 0));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 1));
    settle();
    dest = 24'h32_0303;
    fm_dead[dest]    = 1;
    model.dead[dest] = 1;
    open_and_wait(dest, 16'h0004, tag);
    expect_status(tag, ST_NO_ROUTE, "time-out of one step");
    cp_cycles(20);
    check_lookup_spacing(dest, 2, 0);
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 0));
    settle();
    dest = 24'h32_0404;
    fm_dead[dest]    = 1;
    model.dead[dest] = 1;
    open_and_wait(dest, 16'h0005, tag);
    expect_status(tag, ST_NO_ROUTE, "no retry");
    cp_cycles(20);
    check_lookup_spacing(dest, 1, 0);

    // Every entry holds a lookup that times out. The opens come every third cycle,
    // slower than cpout drains, so the first sends do not queue; resends that time
    // out on one tick queue behind each other by up to one clk_cp cycle each.
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 6));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 1));
    settle();
    tags.delete();
    dead_dests.delete();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      dest = spare_dest(8'h34, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      tags.push_back(open_request(dest, 16'(i), i == 0 ? 0 : 2));
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_ROUTE, "lookup of a full table never answered");
    cp_cycles(20);
    foreach (dead_dests[i]) begin
      check_lookup_spacing(dead_dests[i], 2, 6, 8.0 + CP_PERIOD * PENDING_DEPTH);
      if (!model.given_up.exists(dead_dests[i]) || model.given_up[dead_dests[i]] != 1)
        model.error($sformatf("%06h given up without exactly one EVENT lookup_given_up", dead_dests[i]));
    end

    // A follower gives up together with its own leader and with no other. It takes
    // the last entry. The leaders come six cycles apart, so the first one gives up
    // several ticks before the follower's leader, and busy opens of its destination
    // keep it in the join match until then.
    tags.delete();
    dead_dests.delete();
    for (int i = 0; i < PENDING_DEPTH - 1; i++) begin
      dest = spare_dest(8'h38, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      tags.push_back(open_request(dest, 16'(i), i == 0 ? 0 : 5));
    end
    tags.push_back(open_request(dest, 16'h00FF, 2));
    while (status_of(tags[0]) == -1 && model.outstanding.num() + req_queue.size() < 400) begin
      void'(open_request(dead_dests[0], 16'h0100, 3));
      core_cycles(4);
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_ROUTE, "leader or follower of a lookup given up");
    if (model.results.exists(tags[$]) && model.results.exists(tags[$-1])
        && (model.results[tags[$]].seen_edge > model.results[tags[$-1]].seen_edge + 16
            || model.results[tags[$]].seen_edge + 16 < model.results[tags[$-1]].seen_edge))
      model.error($sformatf("the follower of a lookup given up ended at edge %0d, its leader at %0d",
                            model.results[tags[$]].seen_edge, model.results[tags[$-1]].seen_edge));

    // A lookup not yet taken by cpout does not time out. EVENT malformed words fill
    // the cpout crossing first, so that no LOOKUP leaves during the hold.
    model.lookup_strict = 0;
    fm_ready_low = 1;
    for (int i = 0; i < 12; i++)
      fm_send(raw_message({4'hF, 28'(i)}));
    fm_idle();
    core_cycles(100);
    tags.delete();
    dead_dests.delete();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      dest = spare_dest(8'h35, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      tags.push_back(open_request(dest, 16'(i)));
    end
    core_cycles(6 * 16 * 2 * 3);
    foreach (tags[i])
      if (status_of(tags[i]) != -1)
        model.error($sformatf("open of %06h ended %s while its LOOKUP waited for cpout", dead_dests[i],
                              status_name(status_of(tags[i]))));
    fm_ready_low = 0;
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_ROUTE, "lookup held back by cpout, then never answered");
    cp_cycles(20);
    foreach (dead_dests[i]) begin
      if (lookups_of(dead_dests[i]) != 2)
        model.error($sformatf("%06h got %0d LOOKUPs after cpout was held, expected 2", dead_dests[i],
                              lookups_of(dead_dests[i])));
      if (!model.given_up.exists(dead_dests[i]) || model.given_up[dead_dests[i]] != 1)
        model.error($sformatf("%06h given up without exactly one EVENT lookup_given_up", dead_dests[i]));
    end
    model.lookup_strict = 1;

    // A core reset empties the pending table
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 255));
    settle();
    tags.delete();
    dead_dests.delete();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      dest = spare_dest(8'h36, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      void'(open_request(dest, 16'(i)));
    end
    core_cycles(100);
    fm_send(cfg_read_message(REG_STATUS));
    settle();
    core_reset_pulse(reset_ns);
    wait (core_wait_ready == 0);
    fm_send(cfg_read_message(REG_STATUS));
    settle();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      dest = spare_dest(8'h37, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      tags.push_back(open_request(dest, 16'(i)));
    end
    core_cycles(100);
    foreach (tags[i])
      if (status_of(tags[i]) != -1)
        model.error($sformatf("miss after a core reset ended %s with the table emptied by the reset",
                              status_name(status_of(tags[i]))));
    foreach (dead_dests[i]) begin
      fm_dead[dead_dests[i]] = 0;
      fm_send(fill_message(dead_dests[i], random_route(4)));
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_OK, "miss after a core reset, answered");
    close_all();

    // Pending table full: misses beyond its depth are busy, and hits still flow
    fm_delay = 100;
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 255));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));
    fm_send(fill_message(hot(7), random_route(4)));
    settle();
    tags.delete();
    for (int i = 0; i < 40; i++) begin
      dest = spare_dest(8'h33, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      tags.push_back(open_request(dest, 16'(i)));
    end
    core_cycles(200);
    busy = 0;
    foreach (tags[i])
      if (status_of(tags[i]) == ST_BUSY)
        busy++;
    if (busy != 40 - PENDING_DEPTH)
      model.error($sformatf("%0d of 40 misses to new destinations were busy, expected %0d", busy, 40 - PENDING_DEPTH));
    for (int i = 0; i < 20; i++) begin
      tag = open_request(hot(7), 16'(i));
      wait_result(tag, 100);
      expect_status(tag, ST_OK, "hit while the pending table is full");
      if (model.results.exists(tag) && model.results[tag].latency > 8)
        model.error($sformatf("hit took %0d cycles while the pending table was full", model.results[tag].latency));
    end
    close_all();
    fm_send(cfg_read_message(REG_STATUS));
    fm_idle();
    cp_cycles(100);
    foreach (dead_dests[i]) begin
      fm_dead[dead_dests[i]] = 0;
      fm_send(fill_message(dead_dests[i], random_route(4)));
    end
    requests_done();
    ok = 0;
    foreach (tags[i])
      if (status_of(tags[i]) == ST_OK)
        ok++;
    if (ok != PENDING_DEPTH)
      model.error($sformatf("%0d waiting misses completed after their FILLs, expected %0d", ok, PENDING_DEPTH));
    close_all();

    // Workload mix with cpout_ready held low
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 64));
    install_hot(64);
    traffic_hot_count     = 64;
    traffic_update_period = 32;
    model.lookup_strict   = 0;
    model.allow_give_up   = 1;
    traffic_start();
    core_cycles(300);
    fm_ready_low = 1;
    hold_start   = core_edge;
    core_cycles(2500);
    hold_end     = core_edge;
    fm_ready_low = 0;
    core_cycles(1500);
    traffic_stop();
    busy          = 0;
    late_accepted = 0;
    foreach (model.results[t]) begin
      if (model.results[t].accept_edge < hold_start)
        continue;
      if (model.results[t].status == ST_BUSY)
        busy++;
      if (model.results[t].accept_edge > hold_end - 1000 && model.results[t].accept_edge <= hold_end
          && model.results[t].status == ST_OK)
        late_accepted++;
    end
    $display("cpout held low %0d cycles: %0d busy, %0d requests ok in its last 1000 cycles", hold_end - hold_start,
             busy, late_accepted);
    if (busy == 0)
      model.error("cpout held low under the workload mix gave no busy open, so the full table was not reached");
    if (late_accepted < 500)
      model.error($sformatf("only %0d requests completed in the last 1000 cycles of the hold", late_accepted));
    core_cycles(2000);
    model.lookup_strict = 1;
  endtask

  // --------------------------------------------------------------------------
  // Opens racing updates, fills and a full pending table
  // --------------------------------------------------------------------------

  task automatic race_stream(bit [23:0] dest, int count, message_t m, int send_after, output int tags[$]);
    tags.delete();
    for (int i = 0; i < count; i++) begin
      tags.push_back(open_request(dest, 16'(i)));
      if (i == send_after)
        fm_send(m);
      core_cycles(1);
    end
    foreach (tags[i])
      wait_result(tags[i]);
  endtask

  // Tree replacement state as the bench keeps it: bit 0 names the half that holds
  // the victim (1: ways 2 and 3), bit 1 the victim in ways 0 and 1, bit 2 in 2 and 3
  function automatic bit [2:0] plru_touch(bit [2:0] state, int way);
    if (way < 2) begin
      state[0] = 1;
      state[1] = (way == 0);
    end else begin
      state[0] = 0;
      state[2] = (way == 2);
    end
    return state;
  endfunction

  function automatic int plru_victim(bit [2:0] state);
    return state[0] ? 2 + state[2] : state[1];
  endfunction

  function automatic bit [23:0] sweep_dest(int set, int index);
    return {8'hA0 + 8'(index), 8'(set), 8'hA0 + 8'(index)};
  endfunction

  // Every set, from a cleared cache: four fills, a hit on a way that differs
  // between sets one bit apart, then four fills that each evict the way that the
  // tree names. The sets advance step by step together, so each set sees the
  // touches of all the others between its own.
  task automatic replacement_every_set();
    bit [2:0] state[256];
    int       resident[256][4];
    int       way;
    int       victim;
    int       missed;
    int       tags[$];

    core_reset_pulse(reset_ns);
    wait (core_wait_ready == 0);
    foreach (state[set])
      state[set] = '0;

    for (int index = 0; index < 4; index++)
      for (int set = 0; set < 256; set++) begin
        fm_send(fill_message(sweep_dest(set, index), random_route(4)));
        resident[set][index] = index;
        state[set] = plru_touch(state[set], index);
      end
    settle();

    for (int set = 0; set < 256; set++) begin
      way = (set ^ (set >> 2) ^ (set >> 4) ^ (set >> 6)) & 3;
      tags.push_back(open_request(sweep_dest(set, way), 16'(set), 2));
      state[set] = plru_touch(state[set], way);
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_OK, "hit before the evicting fills");
    close_all();

    for (int index = 4; index < 8; index++)
      for (int set = 0; set < 256; set++) begin
        victim = plru_victim(state[set]);
        fm_send(fill_message(sweep_dest(set, index), random_route(4)));
        resident[set][victim] = index;
        state[set] = plru_touch(state[set], victim);
      end
    settle();

    missed = 0;
    for (int way_index = 0; way_index < 4; way_index++) begin
      tags.delete();
      for (int set = 0; set < 256; set++)
        tags.push_back(open_request(sweep_dest(set, resident[set][way_index]), 16'(set), 2));
      requests_done();
      for (int set = 0; set < 256; set++)
        if (lookups_of(sweep_dest(set, resident[set][way_index])) != 0) begin
          missed++;
          if (missed <= 8)
            model.error($sformatf("set %02h: %06h missed, so the fills evicted another way than the tree named",
                                  set, sweep_dest(set, resident[set][way_index])));
        end
      close_all();
    end
    $display("replacement in every set: %0d of 1024 expected residents missed", missed);
  endtask

  task automatic test_races();
    int        tags[$];
    int        tag;
    int        busy;
    int        previous;
    int        mixed;
    int        invalidate_mixed;
    int        first_stale;
    int        last_stale;
    bit [23:0] dest;
    bit [23:0] dead_dests[$];
    bit [23:0] set_dests[5];
    bit [7:0]  set_index;
    bit [15:0] tags_of_set[5];

    install_hot(64);

    // Open against UPDATE and INVALIDATE of its group
    mixed            = 0;
    invalidate_mixed = 0;
    for (int offset = 0; offset < 8; offset++) begin
      dest = hot(8 + offset);
      race_stream(dest, 40, update_message(dest, $urandom_range(15, 4), random_route(4)), 2 * offset, tags);
      if (status_of(tags[0]) == ST_OK && status_of(tags[$]) == ST_OK
          && model.results[tags[0]].version != model.results[tags[$]].version)
        mixed++;
      settle();
      open_and_wait(dest, 16'hA000, tag);
      expect_status(tag, ST_OK, "open after the racing UPDATE");
      close_all();

      // Every open after the INVALIDATE misses and waits, so the stream is no longer than the table
      dest = hot(24 + offset);
      race_stream(dest, PENDING_DEPTH, invalidate_message(dest[23:16], $urandom_range(15, 4)), offset, tags);
      foreach (tags[i])
        if (status_of(tags[i]) != ST_OK)
          model.error($sformatf("open racing INVALIDATE ended %s", status_name(status_of(tags[i]))));
      if (status_of(tags[0]) == ST_OK && status_of(tags[$]) == ST_OK
          && model.results[tags[0]].version != model.results[tags[$]].version)
        invalidate_mixed++;
      settle();
      close_all();
    end
    $display("%0d of 8 streams racing an UPDATE and %0d of 8 racing an INVALIDATE saw both versions", mixed,
             invalidate_mixed);
    if (mixed < 4)
      model.error("too few UPDATEs landed inside their stream of opens to test the race");

    // Open against FILL of its destination. The FILL is written about 16 cycles after
    // its last word crosses, and every open of the burst before that takes an entry,
    // so the burst starts a few cycles late to stay within the table.
    for (int round = 0; round < 4; round++) begin
      int fills_before;
      int filled_cycles;
      dest     = 24'h41_0000 + 24'(round * 24'h0305 + 3);
      fm_delay = 40 + 37 * round;
      fills_before  = fm_accepted.size();
      filled_cycles = 0;
      tags.delete();
      for (int i = 0; i < 400; i++) begin
        bit filled;
        filled = 0;
        for (int j = fills_before; j < fm_accepted.size(); j++)
          if (fm_accepted[j].kind == MSG_FILL && fm_accepted[j].dest == dest)
            filled = 1;
        if (filled)
          filled_cycles++;
        if (filled_cycles > 5 + round || (!filled && i < 40 && i % 20 == 0))
          tags.push_back(open_request(dest, 16'(i)));
        if (filled && tags.size() > 50)
          break;
        core_cycles(1);
      end
      requests_done();
      foreach (tags[i])
        expect_status(tags[i], ST_OK, "open racing FILL of its destination");
      if (lookups_of(dest) != 1)
        model.error($sformatf("opens racing the FILL of %06h sent %0d LOOKUPs", dest, lookups_of(dest)));
      close_all();
    end
    fm_delay = 100;

    // FILL of a cached destination with another route at the same version
    dest = hot(40);
    race_stream(dest, 40, fill_message(dest, random_route(3)), 10, tags);
    settle();
    open_and_wait(dest, 16'hB000, tag);
    expect_status(tag, ST_OK, "open after a second FILL");
    close_all();

    // UPDATE and INVALIDATE racing a full pending table
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 255));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 15));
    settle();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      dest = spare_dest(8'h42, i);
      dead_dests.push_back(dest);
      fm_dead[dest]    = 1;
      model.dead[dest] = 1;
      void'(open_request(dest, 16'(i)));
    end
    core_cycles(100);
    dest = hot(41);
    race_stream(dest, 60, update_message(dest, 12, random_route(4)), 0, tags);
    busy = 0;
    foreach (tags[i])
      if (status_of(tags[i]) == ST_BUSY)
        busy++;
    $display("UPDATE racing a full pending table: %0d of 60 opens busy", busy);
    if (busy == 0)
      model.error("no open went stale while the pending table was full");
    dest = hot(42);
    race_stream(dest, 60, invalidate_message(dest[23:16], 11), 0, tags);
    busy = 0;
    foreach (tags[i])
      if (status_of(tags[i]) == ST_BUSY)
        busy++;
    $display("INVALIDATE racing a full pending table: %0d of 60 opens busy", busy);
    if (busy == 0)
      model.error("no open was busy after an INVALIDATE with the pending table full");

    // A miss at S4 and a stale open at S7 meet on the last free entry. The miss
    // takes it and the stale open ends busy. With the table full, the busy opens
    // of a stream mark the ones that go stale, and a single miss is then placed
    // at each point from just before the first to just after the last of them.
    dest = hot(43);
    race_stream(dest, 40, update_message(dest, 12, random_route(4)), 0, tags);
    first_stale = -1;
    last_stale  = -1;
    foreach (tags[i])
      if (status_of(tags[i]) == ST_BUSY) begin
        if (first_stale < 0)
          first_stale = i;
        last_stale = i;
      end
    if (first_stale < 0)
      model.error("bench: no open of the stream went stale");
    fm_dead[dead_dests[0]] = 0;
    fm_send(fill_message(dead_dests[0], random_route(4)));
    settle();
    busy = 0;
    for (int round = 0; round < 16 && first_stale - 1 + round <= last_stale + 3; round++) begin
      int position;
      position = first_stale - 1 + round;
      dest     = hot(48 + round);
      tags.delete();
      for (int i = 0; i < 40; i++) begin
        if (i == position)
          tags.push_back(open_request(spare_dest(8'h43, position), 16'(i)));
        else
          tags.push_back(open_request(dest, 16'(i)));
        if (i == 0)
          fm_send(update_message(dest, 12, random_route(4)));
        core_cycles(1);
      end
      foreach (tags[i])
        wait_result(tags[i]);
      foreach (tags[i])
        if (i != position && status_of(tags[i]) == ST_BUSY)
          busy++;
      close_all();
    end
    $display("UPDATE racing one miss for the last pending entry: stale opens %0d to %0d, %0d of them busy",
             first_stale, last_stale, busy);
    if (busy == 0)
      model.error("no stale open found the last pending entry taken");

    foreach (dead_dests[i]) begin
      fm_dead[dead_dests[i]] = 0;
      fm_send(fill_message(dead_dests[i], random_route(4)));
    end
    requests_done();
    foreach (dead_dests[i])
      if (model.no_route_count.exists(dead_dests[i]))
        model.error("a miss waiting behind the full table was given up before its FILL");
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 64));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));
    settle();
    close_all();

    // Replacement: ways fill in order, then the tree names the victim
    set_index = 8'h9C;
    tags_of_set[0] = 16'h4107;
    tags_of_set[1] = 16'h5211;
    tags_of_set[2] = 16'h6329;
    tags_of_set[3] = 16'h743A;
    tags_of_set[4] = 16'h854C;
    for (int i = 0; i < 5; i++)
      set_dests[i] = {tags_of_set[i], set_index ^ tags_of_set[i][15:8] ^ tags_of_set[i][7:0]};
    for (int i = 0; i < 4; i++) begin
      fm_send(fill_message(set_dests[i], random_route(4)));
      settle();
    end
    open_and_wait(set_dests[0], 16'h0001, tag);
    core_cycles(20);
    open_and_wait(set_dests[2], 16'h0002, tag);
    core_cycles(20);
    fm_send(fill_message(set_dests[4], random_route(4)));
    settle();
    // Ways 0 and 2 were used last in their halves, so way 1 is the victim
    foreach (set_dests[i]) begin
      if (i == 1)
        continue;
      previous = lookups_of(set_dests[i]);
      open_and_wait(set_dests[i], 16'(16 + i), tag);
      expect_status(tag, ST_OK, "open in the replacement set");
      if (lookups_of(set_dests[i]) != previous)
        model.error($sformatf("%06h missed although the tree named another way", set_dests[i]));
      core_cycles(20);
    end
    previous = lookups_of(set_dests[1]);
    open_and_wait(set_dests[1], 16'h0030, tag);
    expect_status(tag, ST_OK, "open of the evicted destination");
    if (lookups_of(set_dests[1]) != previous + 1)
      model.error($sformatf("%06h should have been the victim and missed", set_dests[1]));
    close_all();

    // A refill of a stale tag reuses its way
    set_index = 8'h9D;
    for (int i = 0; i < 4; i++)
      set_dests[i] = {tags_of_set[i], set_index ^ tags_of_set[i][15:8] ^ tags_of_set[i][7:0]};
    for (int i = 0; i < 3; i++)
      fm_send(fill_message(set_dests[i], random_route(4)));
    fm_send(invalidate_message(set_dests[0][23:16], 9));
    fm_send(fill_message(set_dests[0], random_route(4)));
    fm_send(fill_message(set_dests[3], random_route(4)));
    settle();
    for (int i = 0; i < 4; i++) begin
      previous = lookups_of(set_dests[i]);
      open_and_wait(set_dests[i], 16'(48 + i), tag);
      expect_status(tag, ST_OK, "open after refill of a stale tag");
      if (lookups_of(set_dests[i]) != previous)
        model.error($sformatf("%06h missed: the refill of a stale tag took a second way", set_dests[i]));
      core_cycles(20);
    end
    close_all();

    replacement_every_set();
  endtask

  // --------------------------------------------------------------------------
  // Version wrap, bump cap and bump_held
  // --------------------------------------------------------------------------

  task automatic test_wrap();
    bit [23:0] group_dest;
    bit [23:0] group_other;
    bit [23:0] held_dest;
    int        tag;
    int        polls;
    longint    held_at;

    group_dest  = 24'h20_0105;
    group_other = 24'h20_0309;
    held_dest   = 24'h21_0207;
    fm_send(fill_message(group_dest, random_route(4)));
    fm_send(fill_message(held_dest, random_route(4)));
    settle();
    open_and_wait(held_dest, 16'h0001, tag);
    expect_version(tag, 0, "open before the bumps");
    open_and_wait(group_dest, 16'h0001, tag);
    expect_version(tag, 0, "open before the bumps");
    if (lookups_of(group_dest) != 0)
      model.error("a freshly filled destination missed");

    // 16,383 bumps fill the pass, and the next one is held
    model.allow_bump_held = 1;
    model.bounds_enable   = 0;
    for (int i = 0; i < 16383; i++)
      fm_send(invalidate_message(8'h20, i % 16));
    fm_send(invalidate_message(8'h21, 9));
    while (model.bump_held_groups.size() == 0 && core_edge < 400000)
      core_cycles(64);
    held_at = core_edge;
    if (model.bump_held_groups.size() != 1 || model.bump_held_groups[0] != 8'h21)
      model.error($sformatf("expected one EVENT bump_held for group 21, saw %0d", model.bump_held_groups.size()));
    open_and_wait(held_dest, 16'h0002, tag);
    expect_version(tag, 0, "open while the bump is held");

    // The held bump is applied when the next pass starts
    polls = 0;
    do begin
      core_cycles(4000);
      open_and_wait(held_dest, 16'h0003, tag);
      polls++;
    end while (status_of(tag) == ST_OK && model.results[tag].version == 0 && polls < 60);
    expect_version(tag, 1, "open after the next pass starts");
    $display("bump held for about %0d cycles", core_edge - held_at);
    if (model.bump_held_groups.size() != 1)
      model.error($sformatf("%0d EVENT bump_held for one held bump", model.bump_held_groups.size()));
    model.allow_bump_held = 0;
    settle();
    model.bounds_enable = 1;
    open_and_wait(group_other, 16'h0004, tag);
    expect_version(tag, 16383, "open of another destination of the bumped group");
    close_all();

    // The group wraps back to the version at which group_dest was cached, with short
    // scrub passes so that no further bump is held.
    fm_send(cfg_write_message(REG_SCRUB_INTERVAL, 16));
    fm_route[group_dest] = random_route(2);
    for (int i = 16383; i < VERSION_SPAN; i++)
      fm_send(invalidate_message(8'h20, 7));
    settle();
    open_and_wait(group_dest, 16'h0005, tag);
    expect_version(tag, 0, "open after the version wrapped");
    if (lookups_of(group_dest) != 1)
      model.error("the way cached before the wrap was hit instead of missing");
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure on both output streams
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    install_hot(64);
    traffic_hot_count            = 64;
    traffic_update_period        = 64;
    traffic_invalidate_period    = 500;
    traffic_unknown_percent      = 1;
    traffic_wrong_tenant_percent = 3;
    traffic_double_close_percent = 3;
    model.lookup_margin_ns       = 3000.0;
    desc_ready_percent           = 60;
    fm_ready_percent             = 60;
    fm_gap_percent               = 30;
    traffic_start();
    for (int round = 0; round < 6; round++) begin
      core_cycles(1500);
      desc_hold_low = 1;
      core_cycles(150);
      desc_hold_low = 0;
      core_cycles(200);
      fm_ready_low = 1;
      cp_cycles(100);
      fm_ready_low = 0;
    end
    desc_ready_percent = 100;
    fm_ready_percent   = 100;
    traffic_stop();
    fm_gap_percent = 0;
  endtask

  // cpout messages taken since the given word: first words, and CFG_DATA's data beside
  function automatic void cpout_messages_since(int from, ref bit [31:0] firsts[$], ref bit [31:0] datas[$]);
    int i;
    firsts.delete();
    datas.delete();
    i = from;
    while (i < cpout_log.size()) begin
      firsts.push_back(cpout_log[i]);
      if (cpout_log[i][31:28] == CPOUT_CFG_DATA && i + 1 < cpout_log.size()) begin
        datas.push_back(cpout_log[i + 1]);
        i += 2;
      end else begin
        datas.push_back('0);
        i++;
      end
    end
  endfunction

  function automatic string cpout_text(bit [31:0] firsts[$], bit [31:0] datas[$]);
    string text;
    text = "";
    foreach (firsts[i])
      text = {text, $sformatf(" %08h", firsts[i]), firsts[i][31:28] == CPOUT_CFG_DATA ? $sformatf(":%08h", datas[i]) : ""};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    int        tag;
    int        first_tag;
    int        old_tags[$];
    bit [23:0] poison_dest;
    bit [23:0] check_dest;
    route_t    old_route;
    route_t    new_route;
    int        words_before;
    int        accepted_before;
    int        answered_before;
    int        answered_after;
    int        event_at;
    int        data_at;
    int        data_count;
    int        malformed_count;
    bit [31:0] firsts[$];
    bit [31:0] datas[$];
    bit [23:0] sweep_checks[3];

    // Mid-traffic, with a request waiting when the reset ends
    install_hot(64);
    traffic_hot_count     = 64;
    traffic_update_period = 32;
    traffic_start();
    for (int round = 0; round < 3; round++) begin
      core_cycles($urandom_range(3000, 1500));
      #($urandom_range(1110) / 1000.0);
      core_reset_pulse(reset_ns);
      traffic_forget_connections();
      if (!req_presented)
        model.error("bench: no request was waiting when the core reset ended");
      first_tag = tag_counter - req_queue.size();
      for (int i = 0; i < 64; i++)
        fm_send(fill_message(hot(i), answer_route(hot(i))));
      for (int i = 0; i < 4 && stale.size() > 0; i++) begin
        opened_t c;
        c = stale.pop_front();
        old_tags.push_back(close_request(c.id, c.tenant));
      end
      wait_result(first_tag, 2000);
      if (model.results.exists(first_tag) && model.results[first_tag].accept_edge <= core_release_edge + SWEEP_CYCLES)
        model.error("a request was accepted before the sweep ended");
    end
    traffic_stop();
    foreach (old_tags[i])
      expect_status(old_tags[i], ST_NOT_OPEN, "close of a connection opened before the core reset");
    close_all();
    settle();

    // Reset after each word of a FILL on cpin
    for (int word = 1; word <= 5; word++) begin
      poison_dest = {8'h50 + 8'(word), 16'h0011};
      check_dest  = {8'h58 + 8'(word), 16'h0022};
      fm_send(fill_message(poison_dest, poison_route(8'h70 + 8'(word))), 1);
      wait_cpin_words(poison_dest, word);
      #0.2;
      core_reset_pulse(reset_ns);
      fm_send(invalidate_message(check_dest[23:16], 6 + word));
      fm_send(fill_message(check_dest, random_route(4)));
      wait (core_wait_ready == 0);
      settle();
      open_and_wait(poison_dest, 16'h0100, tag);
      expect_status(tag, ST_OK, "open of the destination whose FILL was cut by core reset");
      open_and_wait(check_dest, 16'h0101, tag);
      expect_version(tag, 1, "open after the message behind the cut FILL");
      close_all();
    end

    // Reset while a CFG_DATA is on cpout, in its first and in its second word
    for (int word = 1; word <= 2; word++) begin
      fm_ready_low = 1;
      fm_send(cfg_read_message(REG_ID));
      while (!(cpout_valid === 1'b1 && cpout_data[31:28] == CPOUT_CFG_DATA))
        @(posedge clk_cp);
      if (word == 2) begin
        take_one_cpout_word();
        #0.1;
        while (cpout_valid !== 1'b1) begin
          @(posedge clk_cp);
          #0.1;
        end
      end
      #0.3;
      words_before = cpout_log.size();
      core_reset_pulse(reset_ns);
      cp_cycles(10);
      fm_ready_low = 0;
      wait (core_wait_ready == 0);
      cp_cycles(50);
      if (word == 1 && (cpout_log.size() < words_before + 3 || cpout_log[words_before][31:28] != CPOUT_CFG_DATA
                        || cpout_log[words_before + 1] != BLOCK_ID || cpout_log[words_before + 2] != 32'hA000_0000))
        model.error("a CFG_DATA on the port at core reset was not finished ahead of EVENT core_reset");
      if (word == 2 && (cpout_log.size() < words_before + 2 || cpout_log[words_before] != BLOCK_ID
                        || cpout_log[words_before + 1] != 32'hA000_0000))
        model.error("the second word of a CFG_DATA did not follow its first across a core reset");
    end

    // CFG_READ across a core reset, asserted in each core cycle from the word's
    // acceptance on cpin to well after its CFG_DATA is written. An answer written
    // before the reset carries the written value, and one after it the reset value.
    // Either way it comes exactly once and whole.
    answered_before = 0;
    answered_after  = 0;
    for (int delay = 0; delay < 16; delay++) begin
      fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 9));
      settle();
      accepted_before = fm_accepted.size();
      words_before    = cpout_log.size();
      fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
      while (fm_accepted.size() == accepted_before)
        @(posedge clk_core);
      core_cycles(delay);
      #0.3;
      core_reset_pulse(reset_ns);
      wait (core_wait_ready == 0);
      cp_cycles(60);
      cpout_messages_since(words_before, firsts, datas);
      event_at   = -1;
      data_at    = -1;
      data_count = 0;
      foreach (firsts[i]) begin
        if (firsts[i] == 32'hA000_0000 && event_at < 0)
          event_at = i;
        if (firsts[i] == {CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES}) begin
          data_at = i;
          data_count++;
        end
      end
      if (event_at < 0 || data_count != 1 || firsts.size() != 2) begin
        model.error($sformatf("CFG_READ with core reset %0d cycles after it: cpout%s, expected one CFG_DATA and EVENT core_reset",
                              delay, cpout_text(firsts, datas)));
      end else if (data_at < event_at) begin
        answered_before++;
        if (datas[data_at] != 9)
          model.error($sformatf("CFG_DATA ahead of EVENT core_reset carries %0d, not the written 9", datas[data_at]));
      end else begin
        answered_after++;
        if (datas[data_at] != 3)
          model.error($sformatf("CFG_DATA after EVENT core_reset carries %0d, not the reset value 3", datas[data_at]));
      end
    end
    $display("CFG_READ across a core reset: answered ahead of EVENT core_reset %0d times, after it %0d times",
             answered_before, answered_after);
    if (answered_before == 0 || answered_after == 0)
      model.error("bench: the core resets did not reach both sides of the CFG_DATA write");

    // The sweep clears every way. The second FILL leaves the route in the update
    // engine's last tag read, and no scrub visit reads another set before the reset.
    check_dest = 24'h62_0044;
    new_route  = random_route(4);
    fm_send(cfg_write_message(REG_SCRUB_INTERVAL, 16'hFFFF));
    fm_send(fill_message(check_dest, new_route));
    fm_send(fill_message(check_dest, new_route));
    settle();
    core_reset_pulse(reset_ns);
    wait (core_wait_ready == 0);
    foreach (sweep_checks[i]) begin
      sweep_checks[i] = {check_dest[23:8], check_dest[7:0] + 8'(i)};
      words_before = lookups_of(sweep_checks[i]);
      open_and_wait(sweep_checks[i], 16'h0210, tag);
      expect_status(tag, ST_OK, "open after the sweep");
      if (lookups_of(sweep_checks[i]) != words_before + 1)
        model.error($sformatf("%06h hit after the core reset although the sweep clears every way", sweep_checks[i]));
    end
    close_all();

    // A CFG_READ taken while cpout is full stays unfinished until its CFG_DATA is
    // written, so a core reset makes the core read it again. EVENT malformed words
    // fill the cpout crossing first. Their number is swept so that the reset finds
    // the CFG_READ queued, taken, with one CFG_DATA word written, or answered.
    for (int count = 6; count <= 12; count++) begin
      fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 9));
      settle();
      words_before = cpout_log.size();
      fm_ready_low = 1;
      for (int i = 0; i < count; i++)
        fm_send(raw_message({4'hE, 4'h0, 8'(count), 16'(i)}));
      fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
      fm_idle();
      core_cycles(100);
      core_reset_pulse(reset_ns);
      wait (core_wait_ready == 0);
      fm_ready_low = 0;
      cp_cycles(100);
      cpout_messages_since(words_before, firsts, datas);
      data_count      = 0;
      malformed_count = 0;
      foreach (firsts[i]) begin
        if (firsts[i] == {CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES})
          data_count++;
        if (firsts[i][31:24] == {CPOUT_EVENT, EV_MALFORMED})
          malformed_count++;
      end
      if (data_count != 1 || malformed_count != count)
        model.error($sformatf("%0d malformed words and a CFG_READ held by cpout at a core reset: cpout%s", count,
                              cpout_text(firsts, datas)));
    end

    // UPDATE sent in the first cycle after release, then an INVALIDATE of its group
    check_dest = 24'h61_0033;
    old_route  = random_route(4);
    new_route  = random_route(3);
    fm_send(invalidate_message(8'h61, 8));
    fm_send(invalidate_message(8'h61, 8));
    fm_send(fill_message(check_dest, old_route));
    settle();
    open_and_wait(check_dest, 16'h0200, tag);
    expect_version(tag, 2, "open before the reset");
    close_all();
    fm_pause = 1;
    fm_send(update_message(check_dest, 13, new_route));
    core_reset_pulse(reset_ns);
    fm_pause  = 0;
    first_tag = open_request(check_dest, 16'h0201);
    wait_result(first_tag, 2000);
    settle();
    open_and_wait(check_dest, 16'h0202, tag);
    expect_version(tag, 1, "UPDATE sent in the first cycle after core reset");
    fm_send(invalidate_message(8'h61, 5));
    settle();
    words_before = lookups_of(check_dest);
    open_and_wait(check_dest, 16'h0203, tag);
    expect_version(tag, 2, "INVALIDATE after the UPDATE");
    if (lookups_of(check_dest) != words_before + 1)
      model.error("the route cached before the core reset was hit after the INVALIDATE");
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Control-plane reset alone
  // --------------------------------------------------------------------------

  task automatic test_cp_reset();
    int        tag;
    int        tags[$];
    int        accepted_before;
    int        words_before;
    int        cut_before;
    bit [23:0] dest;
    bit [23:0] poison_dest;
    bit [23:0] check_dest;
    bit [23:0] queued_dests[2];
    int        versions[8];
    bit [31:0] firsts[$];
    bit [31:0] datas[$];

    // Mid-traffic
    install_hot(64);
    traffic_hot_count     = 64;
    traffic_update_period = 32;
    traffic_start();
    for (int round = 0; round < 3; round++) begin
      core_cycles($urandom_range(2500, 1200));
      #($urandom_range(2499) / 1000.0);
      cp_reset_pulse(reset_ns);
    end
    core_cycles(1500);
    traffic_stop();
    close_all();
    settle();

    // Reset in each cycle of the crossing of eight INVALIDATEs
    for (int i = 0; i < 8; i++) begin
      open_and_wait(hot(8 + i), 16'h0300, tag);
      versions[i] = model.results.exists(tag) ? model.results[tag].version : 0;
    end
    close_all();
    for (int delay = 0; delay < 10; delay++) begin
      accepted_before = fm_accepted.size();
      for (int i = 0; i < 8; i++)
        fm_send(invalidate_message(8'(8 + i), 9));
      while (fm_accepted.size() < accepted_before + 8)
        @(posedge clk_cp);
      cp_cycles(delay);
      #0.3;
      cp_reset_pulse(reset_ns);
      settle();
      for (int i = 0; i < 8; i++) begin
        versions[i]++;
        void'(open_request(hot(8 + i), 16'h0301));
        tags.push_back(tag_counter);
      end
      requests_done();
      for (int i = 0; i < 8; i++)
        expect_version(tags[i], versions[i], "INVALIDATE accepted before the control-plane reset");
      tags.delete();
      close_all();
    end

    // Reset in each cycle of a LOOKUP's crossing
    for (int delay = 0; delay < 12; delay++) begin
      dest = 24'h71_0000 + 24'(delay * 24'h0203 + 5);
      tag  = open_request(dest, 16'h0400);
      while (!(req_valid && req_ready === 1'b1))
        @(posedge clk_core);
      @(posedge clk_cp);
      cp_cycles(delay);
      #0.3;
      cp_reset_pulse(reset_ns);
      // Far inside the lookup time-out, so only a resent lookup can complete it
      wait_result(tag, 700);
      expect_status(tag, ST_OK, "miss whose LOOKUP crossed during a control-plane reset");
      close_all();
    end

    // Reset after each word of a FILL: both ends restart framing
    for (int word = 1; word <= 5; word++) begin
      poison_dest = {8'h80 + 8'(word), 16'h0044};
      check_dest  = {8'h88 + 8'(word), 16'h0055};
      fm_send(fill_message(poison_dest, poison_route(8'h90 + 8'(word))), 1);
      fm_send(invalidate_message(check_dest[23:16], 6 + word));
      fm_send(fill_message(check_dest, random_route(4)));
      wait_cpin_words(poison_dest, word);
      #0.2;
      cut_before = fm_cut.size();
      cp_reset_pulse(reset_ns);
      settle();
      if (word < 5 && !(fm_cut.size() == cut_before + 1 && fm_cut[$].dest == poison_dest))
        model.error("bench: the FILL was not cut where intended");
      words_before = lookups_of(poison_dest);
      open_and_wait(poison_dest, 16'h0500, tag);
      expect_status(tag, ST_OK, "open of the destination whose FILL was cut by control-plane reset");
      if (word < 5 && lookups_of(poison_dest) != words_before + 1)
        model.error($sformatf("a FILL cut after word %0d was installed", word));
      if (word == 5 && lookups_of(poison_dest) != words_before)
        model.error("a FILL whose last word was accepted before the control-plane reset was not installed");
      open_and_wait(check_dest, 16'h0501, tag);
      expect_version(tag, 1, "open after the message behind the cut FILL");
      close_all();
    end

    // Reset with a CFG_DATA on cpout, before and after its first word is taken:
    // EVENT cp_reset, then the CFG_DATA again whole, once
    for (int taken = 0; taken <= 1; taken++) begin
      fm_ready_low = 1;
      fm_send(cfg_read_message(REG_LOOKUP_TIMEOUT));
      while (!(cpout_valid === 1'b1 && cpout_data[31:28] == CPOUT_CFG_DATA))
        @(posedge clk_cp);
      if (taken)
        take_one_cpout_word();
      #0.3;
      if (taken && (cpout_log.size() == 0 || cpout_log[$][31:28] != CPOUT_CFG_DATA))
        model.error("bench: the first word of the CFG_DATA was not taken before the reset");
      words_before = cpout_log.size();
      cp_reset_pulse(reset_ns);
      fm_ready_low = 0;
      cp_cycles(40);
      cpout_messages_since(words_before, firsts, datas);
      if (firsts.size() != 2 || firsts[0] != 32'hA100_0000 || firsts[1] != {CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_TIMEOUT}
          || datas[1] != 64)
        model.error($sformatf("control-plane reset with CFG_DATA on cpout, word 1 taken %0d: cpout%s, expected EVENT cp_reset and CFG_DATA 01 = 64",
                              taken, cpout_text(firsts, datas)));
    end
    fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
    settle();

    // Reset with two LOOKUPs queued on cpout: EVENT cp_reset first, then the queued
    // LOOKUPs, then both again because they had been sent
    queued_dests = '{24'h7A_0101, 24'h7B_0202};
    fm_ready_low = 1;
    words_before = cpout_log.size();
    tags.delete();
    foreach (queued_dests[i])
      tags.push_back(open_request(queued_dests[i], 16'h0600));
    core_cycles(40);
    #0.3;
    cp_reset_pulse(reset_ns);
    fm_ready_low = 0;
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_OK, "miss whose LOOKUP was queued at a control-plane reset");
    cpout_messages_since(words_before, firsts, datas);
    if (firsts.size() < 5 || firsts[0] != 32'hA100_0000
        || firsts[1] != {CPOUT_LOOKUP, 4'd0, queued_dests[0]} || firsts[2] != {CPOUT_LOOKUP, 4'd0, queued_dests[1]}
        || firsts[3] != {CPOUT_LOOKUP, 4'd0, queued_dests[0]} || firsts[4] != {CPOUT_LOOKUP, 4'd0, queued_dests[1]})
      model.error($sformatf("control-plane reset with two LOOKUPs queued: cpout%s", cpout_text(firsts, datas)));
    foreach (queued_dests[i])
      if (lookups_of(queued_dests[i]) != 2)
        model.error($sformatf("%06h got %0d LOOKUPs across the control-plane reset, expected 2", queued_dests[i],
                              lookups_of(queued_dests[i])));
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Both resets at the minimum length
  // --------------------------------------------------------------------------

  task automatic test_both_resets();
    real core_delay[4];
    real cp_delay[4];
    core_delay = '{0.0, 0.0, 7.3, 0.0};
    cp_delay   = '{0.0, 3.1, 0.0, 0.0};

    install_hot(64);
    traffic_hot_count     = 64;
    traffic_update_period = 32;
    traffic_start();
    for (int round = 0; round < 4; round++) begin
      core_cycles($urandom_range(2500, 800));
      #($urandom_range(2499) / 1000.0);
      both_resets(core_delay[round], cp_delay[round], reset_ns);
      traffic_forget_connections();
      for (int i = 0; i < 64; i++)
        fm_send(fill_message(hot(i), answer_route(hot(i))));
      wait (core_wait_ready == 0);
    end
    core_cycles(3000);
    traffic_stop();
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Each reset, alone and together, in each cycle of a crossing
  // --------------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_CP   = 1;
  localparam int RESET_BOTH = 2;

  // The sweeps run past each span until the returned FIFO pointer has crossed back
  localparam int CROSSING_TAIL = 4;

  localparam bit [31:0] EVENT_CORE_RESET_WORD = 32'hA000_0000;
  localparam bit [31:0] EVENT_CP_RESET_WORD   = 32'hA100_0000;

  function automatic string reset_kind_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_CP:   return "control-plane reset";
      default:    return "both resets";
    endcase
  endfunction

  task automatic reset_of_kind(int kind);
    case (kind)
      RESET_CORE: core_reset_pulse(reset_ns);
      RESET_CP:   cp_reset_pulse(reset_ns);
      default:    both_resets(0.0, 0.0, reset_ns);
    endcase
    if (kind != RESET_CP)
      wait (core_wait_ready == 0);
  endtask

  // Returns just after the clk_cp edge that accepts the next cpin word
  task automatic wait_next_cpin_word();
    int words_before;
    words_before = cpin_words;
    do begin
      @(posedge clk_cp);
      #0.1;
    end while (cpin_words == words_before);
  endtask

  // Returns just after the clk_core edge that accepts the request
  task automatic wait_accepted(int tag);
    do begin
      @(posedge clk_core);
      #0.1;
    end while (!model.outstanding.exists(tag) && !model.results.exists(tag));
  endtask

  function automatic int find_received(bit [31:0] first, int from);
    for (int i = from; i < cpout_received.size(); i++)
      if (cpout_received[i].first == first)
        return i;
    return -1;
  endfunction

  task automatic wait_received(bit [31:0] first, int from, int limit = 4000);
    int waited;
    waited = 0;
    while (find_received(first, from) < 0 && waited < limit) begin
      @(posedge clk_cp);
      waited++;
    end
    #0.1;
    if (find_received(first, from) < 0)
      model.error($sformatf("cpout message %08h not received within %0d clk_cp cycles", first, limit));
  endtask

  // A CFG_WRITE of 9 and a CFG_READ of LOOKUP_RETRIES cross cpin, and the
  // CFG_DATA crosses back on cpout. The reset starts the given number of
  // clk_core edges after the first cpin word. Returns the clk_core cycles from
  // that word to the last CFG_DATA word when no reset is given.
  task automatic cfg_crossing(int kind, int step, output int span);
    bit [31:0] data_word;
    bit [31:0] id_word;
    int        received_before;
    int        cut_before;
    int        data_count;
    int        data_at;
    int        core_event_at;
    int        cp_event_at;
    int        id_count;
    int        answered_first;
    bit [31:0] value;
    bit        write_cut;
    real       t_origin;
    string     where;

    fm_idle();
    data_word       = {CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES};
    id_word         = {CPOUT_CFG_DATA, 20'd0, REG_ID};
    received_before = cpout_received.size();
    cut_before      = fm_cut.size();
    span            = 0;
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 9));
    fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
    wait_next_cpin_word();
    t_origin = $realtime;

    if (step < 0) begin
      wait_received(data_word, received_before);
      span = $ceil(($realtime - t_origin) / core_period);
    end else begin
      core_cycles(step);
      #0.3;
      reset_of_kind(kind);
    end

    // Restore the register, and read ID to see every earlier answer out
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));
    fm_send(cfg_read_message(REG_ID));
    wait_received(id_word, received_before);
    if (step < 0)
      return;

    write_cut     = 0;
    for (int i = cut_before; i < fm_cut.size(); i++)
      if (fm_cut[i].kind == MSG_CFG_WRITE)
        write_cut = 1;
    data_count    = 0;
    data_at       = -1;
    core_event_at = -1;
    cp_event_at   = -1;
    id_count      = 0;
    answered_first = 0;
    value         = '0;
    for (int i = received_before; i < cpout_received.size(); i++) begin
      if (cpout_received[i].first == data_word) begin
        data_count++;
        data_at = i;
        value   = cpout_received[i].data;
      end
      if (cpout_received[i].first == id_word) begin
        id_count++;
        if (cpout_received[i].data != BLOCK_ID)
          model.error($sformatf("%s %0d cycles into a CFG_READ crossing: ID read back as %08h",
                                reset_kind_name(kind), step, cpout_received[i].data));
      end
      if (cpout_received[i].first == EVENT_CORE_RESET_WORD && core_event_at < 0)
        core_event_at = i;
      if (cpout_received[i].first == EVENT_CP_RESET_WORD && cp_event_at < 0)
        cp_event_at = i;
    end
    if (data_at >= 0 && (core_event_at < 0 || data_at < core_event_at) && (cp_event_at < 0 || data_at < cp_event_at))
      answered_first = 1;
    where = $sformatf("%s %0d cycles into a CFG_READ crossing", reset_kind_name(kind), step);

    if (id_count != 1)
      model.error($sformatf("%s: %0d answers to the CFG_READ of ID sent after it", where, id_count));
    if (kind != RESET_CP && core_event_at < 0)
      model.error($sformatf("%s: no EVENT core_reset", where));
    if (kind != RESET_CORE && cp_event_at < 0)
      model.error($sformatf("%s: no EVENT cp_reset", where));

    // One domain alone loses no CFG_READ, and both together may lose it
    if (kind != RESET_BOTH && data_count != 1)
      model.error($sformatf("%s: %0d CFG_DATA for one CFG_READ", where, data_count));
    if (kind == RESET_BOTH && data_count > 1)
      model.error($sformatf("%s: %0d CFG_DATA for one CFG_READ", where, data_count));
    if (data_count != 1)
      return;

    // An answer sent ahead of the reset events carries the written value. After
    // a core reset the registers are back at reset values, unless the CFG_WRITE
    // was still unfinished and was read again. A CFG_WRITE cut on cpin is lost.
    case (kind)
      RESET_CORE:
        if (answered_first ? value != 9 : !(value == 9 || value == 3))
          model.error($sformatf("%s: CFG_DATA %s EVENT core_reset carries %0d", where,
                                answered_first ? "ahead of" : "after", value));
      RESET_CP:
        if (value != (write_cut ? 3 : 9))
          model.error($sformatf("%s: CFG_DATA carries %0d, expected %0d with the CFG_WRITE %s", where, value,
                                write_cut ? 3 : 9, write_cut ? "cut" : "whole"));
      default:
        if (value != (answered_first ? 9 : 3))
          model.error($sformatf("%s: CFG_DATA %s the reset events carries %0d", where,
                                answered_first ? "ahead of" : "after", value));
    endcase
  endtask

  // A miss sends a LOOKUP across cpout and the fabric manager answers with a
  // FILL. The reset starts the given number of clk_core edges after the
  // request is accepted. Returns the clk_core cycles from acceptance to the
  // LOOKUP on cpout when no reset is given.
  task automatic lookup_crossing(int kind, int step, bit [23:0] dest, output int span);
    int    tag;
    int    lookups_before;
    real   t_origin;
    string where;

    fm_idle();
    span           = 0;
    lookups_before = lookups_of(dest);
    tag            = open_request(dest, 16'h0700);
    wait_accepted(tag);
    t_origin = $realtime;
    where    = $sformatf("%s %0d cycles into a LOOKUP crossing", reset_kind_name(kind), step);

    if (step < 0) begin
      while (lookups_of(dest) == lookups_before)
        @(posedge clk_cp);
      span = $ceil(($realtime - t_origin) / core_period);
      wait_result(tag, 2000);
      expect_status(tag, ST_OK, "miss before the reset crossings");
      return;
    end

    core_cycles(step);
    #0.3;
    reset_of_kind(kind);

    // The open survives a control-plane reset, and its LOOKUP may be sent twice.
    // A core reset drops it, and a new open of the destination must complete.
    if (kind == RESET_CP) begin
      wait_result(tag, 700);
      expect_status(tag, ST_OK, where);
      if (lookups_of(dest) - lookups_before < 1 || lookups_of(dest) - lookups_before > 2)
        model.error($sformatf("%s: %0d LOOKUPs", where, lookups_of(dest) - lookups_before));
    end else begin
      tag = open_request(dest, 16'h0701);
      wait_result(tag, 2000);
      expect_status(tag, ST_OK, {"new open after ", where});
      if (lookups_of(dest) - lookups_before > 2)
        model.error($sformatf("%s: %0d LOOKUPs for the dropped open and the new one", where,
                              lookups_of(dest) - lookups_before));
    end
  endtask

  task automatic test_reset_crossings();
    int cfg_span;
    int lookup_span;
    int unused;
    int resets;

    fm_delay = 8;
    cfg_crossing(RESET_CORE, -1, cfg_span);
    lookup_crossing(RESET_CORE, -1, 24'hCF_0001, lookup_span);
    $display("crossing spans: CFG_READ and its CFG_DATA %0d clk_core cycles, LOOKUP %0d", cfg_span, lookup_span);
    if (cfg_span < 8 || lookup_span < 4)
      model.error("bench: crossing spans too short to be real transfers");

    resets = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int step = 0; step <= cfg_span + CROSSING_TAIL; step++) begin
        cfg_crossing(kind, step, unused);
        resets++;
      end
      for (int step = 0; step <= lookup_span + CROSSING_TAIL; step++) begin
        lookup_crossing(kind, step, {8'hC0 + 8'(kind), 8'(step), 8'h33}, unused);
        resets++;
      end
      close_all();
    end
    $display("reset_crossings: %0d resets of %0.1f ns", resets, reset_ns);
    fm_delay = 100;
  endtask

  // --------------------------------------------------------------------------
  // Core reset entry under full-rate traffic
  // --------------------------------------------------------------------------

  // The pin falls at several points of a cycle, each clear of the edges. The
  // monitor checks req_ready and desc_valid by edge and counts the transfers
  // at edge n+2, which meet logic that is not yet in reset.
  task automatic test_core_reset_entry();
    install_hot(64);
    traffic_hot_count     = 64;
    traffic_update_period = 32;
    desc_ready_percent    = 100;
    core_entry_requests    = 0;
    core_entry_descriptors = 0;
    traffic_start();
    for (int round = 0; round < 8; round++) begin
      core_cycles($urandom_range(600, 300));
      #(core_period * (0.3 + 0.05 * round));
      core_reset_pulse(reset_ns);
      if (!core_entry_timed)
        model.error("bench: core reset pin fell too close to an edge");
      traffic_forget_connections();
      for (int i = 0; i < 64; i++)
        fm_send(fill_message(hot(i), answer_route(hot(i))));
      wait (core_wait_ready == 0);
    end
    traffic_stop();
    close_all();
    $display("core reset entry: 8 resets, transfers at edge n+2: %0d requests, %0d descriptors",
             core_entry_requests, core_entry_descriptors);
    if (core_entry_requests == 0 || core_entry_descriptors == 0)
      model.error("bench: no request or no descriptor transferred in the last cycle before a core reset");
  endtask

  // --------------------------------------------------------------------------
  // Core reset across the write of a CFG_DATA
  // --------------------------------------------------------------------------

  // A sweep ends once this many resets in a row find the CFG_DATA written whole
  localparam int DATA_RESET_SETTLED = 4;

  int data_reset_cases = 0;

  // cpout words from the given one on, as on the wire
  function automatic string cpout_words_text(int from);
    string text;
    text = "";
    for (int i = from; i < cpout_log.size(); i++)
      text = {text, $sformatf(" %08h", cpout_log[i])};
    return text;
  endfunction

  // A CFG_READ of LOOKUP_RETRIES, written to 9 just before, goes in behind the
  // given number of malformed words. With malformed words, cpout_ready is held
  // low until all are in and is then high in every fourth clk_cp cycle, so the
  // core writes each word into a full crossing FIFO and waits for room. The
  // core reset starts the given number of clk_core cycles after the reference
  // edge. A negative step gives no reset and returns the cycles to the
  // CFG_DATA on cpout.
  task automatic cfg_data_reset_case(int count, int step, output int span, output bit answered_first,
                                     output int split);
    bit [31:0] data_word;
    bit [31:0] id_word;
    bit [31:0] word;
    bit [31:0] firsts[$];
    bit [31:0] datas[$];
    bit [31:0] expected;
    bit [31:0] value;
    int        received_before;
    int        words_before;
    int        core_events;
    int        event_at;
    int        index;
    bit        framed;
    bit        in_order;
    real       t_origin;
    string     where;

    data_word      = {CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES};
    id_word        = {CPOUT_CFG_DATA, 20'd0, REG_ID};
    span           = 0;
    answered_first = 0;
    split          = 0;
    data_reset_cases++;
    where = step < 0 ? $sformatf("CFG_READ behind %0d malformed words", count)
                     : $sformatf("core reset %0d cycles into a CFG_READ behind %0d malformed words", step, count);

    // The ID answer shows that the CFG_WRITE ahead of it is finished
    fm_idle();
    fm_ready_low    = 0;
    received_before = cpout_received.size();
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 9));
    fm_send(cfg_read_message(REG_ID));
    wait_received(id_word, received_before);

    // Queue, and the reference edge
    received_before = cpout_received.size();
    words_before    = cpout_log.size();
    fm_ready_low    = count > 0;
    for (int i = 0; i < count; i++)
      fm_send(raw_message({4'hE, 4'h5, 8'(data_reset_cases), 16'(i)}));
    fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
    if (count == 0) begin
      wait_next_cpin_word();
      @(posedge clk_core);
    end else begin
      fm_idle();
      core_cycles(60);
      @(posedge clk_core);
      fm_ready_origin = cp_edge;
      fm_ready_period = 4;
      fm_ready_low    = 0;
    end
    t_origin = $realtime;

    if (step < 0) begin
      wait_received(data_word, received_before);
      span = $ceil(($realtime - t_origin) / core_period);
    end else begin
      core_cycles(step);
      #0.3;
      core_reset_pulse(reset_ns);
      wait (core_wait_ready == 0);
    end
    fm_ready_period = 0;
    cp_cycles(60);

    // Framing by the opcodes of the cpout messages
    framed = 1;
    index  = words_before;
    while (index < cpout_log.size() && framed) begin
      word = cpout_log[index];
      if (!(word[31:28] inside {CPOUT_LOOKUP, CPOUT_CFG_DATA, CPOUT_EVENT}) ||
          (word[31:28] == CPOUT_CFG_DATA && index + 1 >= cpout_log.size())) begin
        framed = 0;
      end else begin
        firsts.push_back(word);
        datas.push_back(word[31:28] == CPOUT_CFG_DATA ? cpout_log[index + 1] : 32'd0);
        index += word[31:28] == CPOUT_CFG_DATA ? 2 : 1;
      end
    end
    if (!framed) begin
      model.error($sformatf("%s: cpout word %0d is not a whole message, cpout%s", where, index - words_before,
                            cpout_words_text(words_before)));
      return;
    end

    // One EVENT core_reset. Taken out, the rest is the queue in stream order,
    // each message once, with the CFG_DATA last.
    core_events = 0;
    event_at    = firsts.size();
    foreach (firsts[i])
      if (firsts[i] == EVENT_CORE_RESET_WORD) begin
        core_events++;
        event_at = i;
      end
    if (core_events != (step < 0 ? 0 : 1)) begin
      model.error($sformatf("%s: %0d EVENT core_reset, cpout%s", where, core_events, cpout_words_text(words_before)));
      return;
    end
    if (core_events == 1) begin
      firsts.delete(event_at);
      datas.delete(event_at);
    end
    in_order = firsts.size() == count + 1;
    for (int i = 0; i < count && in_order; i++) begin
      expected = {CPOUT_EVENT, EV_MALFORMED, 8'(data_reset_cases), 16'(i)};
      in_order = firsts[i] == expected;
    end
    if (!in_order || firsts[count] != data_word) begin
      model.error($sformatf("%s: cpout%s, expected %0d EVENT malformed and one CFG_DATA around EVENT core_reset",
                            where, cpout_words_text(words_before), count));
      return;
    end
    split          = event_at < count ? event_at : count;
    answered_first = event_at > count;
    value          = datas[count];

    // Written whole before the reset it carries 9, read again after it the reset value
    if (value != ((answered_first || step < 0) ? 9 : 3))
      model.error($sformatf("%s: CFG_DATA %s EVENT core_reset carries %0d", where,
                            answered_first ? "ahead of" : "after", value));
  endtask

  // Each mode is swept from its reference edge until the CFG_DATA is written
  // whole before the reset, or past the cycles that it takes to reach cpout
  task automatic test_cfg_data_reset();
    int counts[2];
    int span;
    int unused;
    int split;
    int settled;
    int resets;
    int answered_before;
    int answered_after;
    int splits;
    bit answered_first;

    fm_ready_percent = 100;
    fm_gap_percent   = 0;
    counts           = '{0, 10};
    foreach (counts[mode]) begin
      cfg_data_reset_case(counts[mode], -1, span, answered_first, split);
      if (span < 8)
        model.error($sformatf("bench: CFG_DATA behind %0d malformed words on cpout after %0d cycles", counts[mode], span));
      resets          = 0;
      settled         = 0;
      answered_before = 0;
      answered_after  = 0;
      splits          = 0;
      for (int step = 0; step <= span + CROSSING_TAIL && settled < DATA_RESET_SETTLED; step++) begin
        cfg_data_reset_case(counts[mode], step, unused, answered_first, split);
        resets++;
        settled = answered_first ? settled + 1 : 0;
        if (answered_first)
          answered_before++;
        else
          answered_after++;
        if (split > 0 && split < counts[mode])
          splits++;
      end
      $display("cfg_data_reset: %0d malformed words ahead, %0d resets, CFG_DATA ahead of EVENT core_reset %0d times, after it %0d times, malformed events split %0d times",
               counts[mode], resets, answered_before, answered_after, splits);
      if (answered_before == 0 || answered_after == 0)
        model.error("bench: the core resets did not reach both sides of the CFG_DATA write");
      if (counts[mode] > 0 && splits == 0)
        model.error("bench: no core reset fell while the malformed events were leaving");
    end
  endtask

  // --------------------------------------------------------------------------
  // Control-plane reset entry with the fabric manager still sending
  // --------------------------------------------------------------------------

  // Sends the messages back to back, and rst_cp_n falls mid-cycle after the
  // given number of words. The words at edge m and after must be those that
  // the interface mode allows. Every CFG_READ is answered once, in order, and
  // the reads taken from edge m on are answered after EVENT cp_reset.
  task automatic cp_entry_burst(int mode, int lead, message_t messages[$], string what);
    int        accepted_before;
    int        received_before;
    int        words_before;
    int        read_count;
    int        answer_count;
    int        event_count;
    int        event_at;
    int        answer_at;
    int        waited;
    longint    entry_edge;
    bit        at_edge[3];
    message_t  reads[$];
    int        answers[$];

    fm_idle();
    cp_cycles(40);
    fm_reset_mode   = mode;
    accepted_before = fm_accepted.size();
    received_before = cpout_received.size();
    words_before    = cpin_words;
    cpin_word_edges.delete();
    foreach (messages[i])
      fm_send(messages[i]);
    while (cpin_words < words_before + lead) begin
      @(posedge clk_cp);
      #0.1;
    end
    #(CP_PERIOD / 2.0 - 0.1);
    cp_reset_pulse(reset_ns);
    entry_edge = cp_assert_edge + 1;

    // Words taken while the pin was low
    at_edge = '{0, 0, 0};
    foreach (cpin_word_edges[i])
      if (cpin_word_edges[i] >= entry_edge && cpin_word_edges[i] < entry_edge + 12) begin
        if (cpin_word_edges[i] <= entry_edge + 2)
          at_edge[cpin_word_edges[i] - entry_edge] = 1;
        else
          model.error($sformatf("%s: cpin word taken at cp edge m+%0d, with the control plane in reset", what,
                                cpin_word_edges[i] - entry_edge));
      end
    if (!at_edge[0] || !at_edge[1] || at_edge[2] != (mode == FM_RESET_READY))
      model.error($sformatf("bench: %s: words at edges m, m+1, m+2: %0d %0d %0d", what, at_edge[0], at_edge[1],
                            at_edge[2]));

    // Answers
    fm_idle();
    fm_reset_mode = FM_RESET_PIN;
    for (int i = accepted_before; i < fm_accepted.size(); i++)
      if (fm_accepted[i].kind == MSG_CFG_READ)
        reads.push_back(fm_accepted[i]);
    read_count = reads.size();
    waited     = 0;
    do begin
      @(posedge clk_cp);
      waited++;
      answer_count = 0;
      for (int i = received_before; i < cpout_received.size(); i++)
        if (cpout_received[i].first[31:28] == CPOUT_CFG_DATA)
          answer_count++;
    end while (answer_count < read_count && waited < 600);
    cp_cycles(20);

    event_count = 0;
    event_at    = -1;
    for (int i = received_before; i < cpout_received.size(); i++) begin
      if (cpout_received[i].first == EVENT_CP_RESET_WORD) begin
        event_count++;
        event_at = i;
      end
      if (cpout_received[i].first[31:28] == CPOUT_CFG_DATA)
        answers.push_back(i);
    end
    if (event_count != 1)
      model.error($sformatf("%s: %0d EVENT cp_reset", what, event_count));
    if (answers.size() != read_count)
      model.error($sformatf("%s: %0d CFG_DATA for %0d CFG_READs", what, answers.size(), read_count));
    foreach (reads[i]) begin
      if (i >= answers.size())
        break;
      answer_at = answers[i];
      if (cpout_received[answer_at].first[7:0] != reads[i].address) begin
        model.error($sformatf("%s: CFG_DATA %0d answers address %02h, CFG_READ %0d read %02h", what, i,
                              cpout_received[answer_at].first[7:0], i, reads[i].address));
        break;
      end
      if (reads[i].t_last > t_cp_assert_pin && answer_at < event_at)
        model.error($sformatf("%s: CFG_READ of %02h taken after the pin fell was answered ahead of EVENT cp_reset",
                              what, reads[i].address));
    end
  endtask

  function automatic void add_reads(ref message_t messages[$], input int count);
    for (int i = 0; i < count; i++)
      messages.push_back(cfg_read_message(8'(messages.size() % 6)));
  endfunction

  task automatic test_cp_reset_entry();
    message_t  messages[$];
    bit [23:0] dest;
    int        tag;
    int        version;
    int        lookups_before;
    int        received_before;
    int        data_at;
    int        last_words;
    int        resets_before;
    string     mode_name;

    fm_ready_low         = 0;
    fm_ready_percent     = 100;
    fm_gap_percent       = 0;
    cp_entry_cpout_words = 0;
    resets_before        = cp_reset_count;
    settle();
    for (int mode = FM_RESET_SYNC; mode <= FM_RESET_READY; mode++) begin
      mode_name  = (mode == FM_RESET_SYNC) ? "fabric manager synchronized" : "fabric manager sending while ready";
      last_words = (mode == FM_RESET_SYNC) ? 2 : 3;

      // CFG_READs alone, the pin falling after two to eight words. From about
      // six on, CFG_DATA words are on cpout at the reset as well.
      for (int lead = 2; lead <= 8; lead++) begin
        messages.delete();
        add_reads(messages, 12);
        cp_entry_burst(mode, lead, messages, $sformatf("%s, reset after word %0d", mode_name, lead));
      end

      // CFG_WRITE whose data word is the last transfer before the reset
      messages.delete();
      add_reads(messages, 4 + last_words - 2);
      messages.push_back(cfg_write_message(REG_LOOKUP_RETRIES, 5 + mode));
      add_reads(messages, 4);
      cp_entry_burst(mode, 4, messages, $sformatf("%s, CFG_WRITE ending at the last transfer", mode_name));
      received_before = cpout_received.size();
      fm_send(cfg_read_message(REG_LOOKUP_RETRIES));
      wait_received({CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES}, received_before);
      data_at = find_received({CPOUT_CFG_DATA, 20'd0, REG_LOOKUP_RETRIES}, received_before);
      if (data_at >= 0 && cpout_received[data_at].data != 5 + mode)
        model.error($sformatf("%s: CFG_WRITE ending at the last transfer before the reset was lost (LOOKUP_RETRIES %0d)",
                              mode_name, cpout_received[data_at].data));
      fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));

      // UPDATE whose last word is the last transfer before the reset
      dest = {8'h6E + 8'(mode), 16'h1234};
      fm_send(fill_message(dest, random_route(4)));
      settle();
      open_and_wait(dest, 16'h0C00, tag);
      version = model.results.exists(tag) ? model.results[tag].version : 0;
      close_all();
      messages.delete();
      add_reads(messages, 4 + last_words - 5);
      messages.push_back(update_message(dest, 11, random_route(3)));
      add_reads(messages, 4);
      cp_entry_burst(mode, 4, messages, $sformatf("%s, UPDATE ending at the last transfer", mode_name));
      settle();
      lookups_before = lookups_of(dest);
      open_and_wait(dest, 16'h0C01, tag);
      expect_version(tag, (version + 1) % VERSION_SPAN,
                     $sformatf("%s: open after an UPDATE ending at the last transfer before the reset", mode_name));
      if (lookups_of(dest) != lookups_before)
        model.error($sformatf("%s: open after the UPDATE missed", mode_name));
      close_all();
    end
    $display("control-plane reset entry: %0d resets, %0d with a cpout word sent at edge m+2", cp_reset_count - resets_before,
             cp_entry_cpout_words);
  endtask

  // --------------------------------------------------------------------------
  // FILL or UPDATE racing the last lookup time-out
  // --------------------------------------------------------------------------

  // An owner and a joiner wait on one LOOKUP, and the fabric manager answers
  // the given number of clk_cp cycles after it. The open starts at the given
  // clk_core phase of 16, so the answer meets every point of the time-out's
  // tick. Outcome: 0 both ok, 1 both no_route, 2 split.
  task automatic give_up_race(bit [23:0] dest, int delay, int phase, output int outcome);
    int owner;
    int joiner;
    int lookups_before;
    int events;
    int owner_status;
    int joiner_status;

    fm_delay = delay;
    while (core_edge % 16 != phase)
      @(posedge clk_core);
    lookups_before = lookups_of(dest);
    owner  = open_request(dest, 16'h0E00);
    joiner = open_request(dest, 16'h0E01, 1);
    wait_result(owner, 1000);
    wait_result(joiner, 1000);
    fm_idle();
    cp_cycles(20);

    owner_status  = status_of(owner);
    joiner_status = status_of(joiner);
    events        = model.given_up.exists(dest) ? model.given_up[dest] : 0;
    if (lookups_of(dest) != lookups_before + 1)
      model.error($sformatf("%06h: owner and joiner sent %0d LOOKUPs", dest, lookups_of(dest) - lookups_before));
    if (owner_status == ST_OK && joiner_status == ST_OK) begin
      outcome = 0;
      if (events != 0)
        model.error($sformatf("%06h: both opens ok, and %0d EVENT lookup_given_up", dest, events));
    end else if (owner_status == ST_NO_ROUTE && joiner_status == ST_NO_ROUTE) begin
      outcome = 1;
      if (events != 1)
        model.error($sformatf("%06h: both opens no_route, and %0d EVENT lookup_given_up", dest, events));
    end else begin
      outcome = 2;
      model.error($sformatf("%06h answered %0d clk_cp cycles after its LOOKUP, phase %0d: owner %s at edge %0d, joiner %s at edge %0d, %0d EVENT lookup_given_up",
                            dest, delay, phase, status_name(owner_status),
                            model.results.exists(owner) ? model.results[owner].seen_edge : 0,
                            status_name(joiner_status),
                            model.results.exists(joiner) ? model.results[joiner].seen_edge : 0, events));
    end
    close_all();
  endtask

  task automatic test_give_up_race();
    int        outcome;
    int        counts[3];
    int        races;
    int        last_ok;
    int        first_no_route;
    int        low;
    int        high;

    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 3));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 0));
    fm_send(cfg_write_message(REG_SCRUB_INTERVAL, 16'hFFFF));
    settle();
    model.allow_give_up = 1;

    // FILL answers: every delay at four phases, then every phase at the delays
    // around the change of outcome, where the FILL can fall just after the time-out
    counts         = '{0, 0, 0};
    races          = 0;
    last_ok        = -1;
    first_no_route = 24;
    for (int delay = 0; delay < 24; delay++)
      for (int phase = 0; phase < 16; phase += 4) begin
        give_up_race({8'hE0, 8'(delay), 8'(phase + 1)}, delay, phase, outcome);
        counts[outcome]++;
        races++;
        if (outcome == 0 && delay > last_ok)
          last_ok = delay;
        if (outcome == 1 && delay < first_no_route)
          first_no_route = delay;
      end
    low  = first_no_route > 0 ? first_no_route - 1 : 0;
    high = last_ok + 1 < 24 ? last_ok + 1 : 23;
    for (int delay = low; delay <= high; delay++)
      for (int phase = 0; phase < 16; phase++)
        if (phase % 4 != 0) begin
          give_up_race({8'hE0, 8'(delay), 8'(phase + 1)}, delay, phase, outcome);
          counts[outcome]++;
          races++;
        end
    $display("FILL racing the last time-out: %0d races, %0d both ok, %0d both no_route, %0d split (every phase at delays %0d to %0d)",
             races, counts[0], counts[1], counts[2], low, high);
    if (counts[0] == 0 || counts[1] == 0)
      model.error("bench: the FILLs did not fall on both sides of the time-out");

    // UPDATE answers, which have the FILL's length, at the same delays and every phase
    fm_answer_update = 1;
    counts           = '{0, 0, 0};
    races            = 0;
    for (int delay = low; delay <= high; delay++)
      for (int phase = 0; phase < 16; phase++) begin
        give_up_race({8'hE1, 8'(delay), 8'(phase + 1)}, delay, phase, outcome);
        counts[outcome]++;
        races++;
      end
    $display("UPDATE racing the last time-out: %0d races, %0d both ok, %0d both no_route, %0d split", races, counts[0],
             counts[1], counts[2]);
    if (counts[0] == 0 || counts[1] == 0)
      model.error("bench: the UPDATEs did not fall on both sides of the time-out");

    fm_answer_update    = 0;
    fm_delay            = 100;
    model.allow_give_up = 0;
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 64));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));
    fm_send(cfg_write_message(REG_SCRUB_INTERVAL, 512));
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Configuration registers and malformed input
  // --------------------------------------------------------------------------

  task automatic read_all_registers();
    for (int address = 0; address < 8; address++)
      fm_send(cfg_read_message(8'(address)));
    fm_send(cfg_read_message(8'h10));
    fm_send(cfg_read_message(8'h80));
    fm_send(cfg_read_message(8'hFF));
    settle();
  endtask

  task automatic test_config();
    message_t  m;
    int        tag;
    int        tags[$];
    bit [31:0] value;

    // Reset values
    read_all_registers();

    // Writes, read back through their widths
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address < 8; address++)
        fm_send(cfg_write_message(8'(address), $urandom));
      fm_send(cfg_write_message(8'h2F, $urandom));
      read_all_registers();
    end
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 64));
    fm_send(cfg_write_message(REG_LOOKUP_RETRIES, 3));
    fm_send(cfg_write_message(REG_SCRUB_INTERVAL, 512));

    // Reserved bits of the first word are ignored
    m = cfg_write_message(REG_DEFAULT_RANGE, 32'hFFFF_FFF7);
    m.reserved = 20'hABCDE;
    fm_send(m);
    m = cfg_read_message(REG_DEFAULT_RANGE);
    m.reserved = 20'h13579;
    fm_send(m);
    m = fill_message(24'h66_0101, random_route(4));
    m.reserved = 20'h0000F;
    fm_send(m);
    m = invalidate_message(8'h67, 12);
    m.reserved = 20'h0BEEF;
    fm_send(m);
    settle();
    open_and_wait(24'h66_0101, 16'h0001, tag);
    expect_version(tag, 0, "FILL with reserved bits set");
    fm_send(fill_message(24'h67_0101, random_route(4)));
    settle();
    open_and_wait(24'h67_0101, 16'h0002, tag);
    expect_version(tag, 1, "INVALIDATE with reserved bits set");

    // ISN_SEED, including the counter's wrap
    fm_send(cfg_write_message(REG_ISN_SEED, 32'hFFFE_8000));
    settle();
    for (int i = 0; i < 4; i++) begin
      open_and_wait(24'h66_0101, 16'(i), tag);
      if (model.results.exists(tag) && model.results[tag].isn != 32'hFFFE_8000 + 32'(i) * 32'h0001_0000)
        model.error($sformatf("isn %08h after writing ISN_SEED", model.results[tag].isn));
    end

    // STATUS counts committed IDs
    for (int i = 0; i < 7; i++)
      void'(open_request(24'h66_0101, 16'(100 + i)));
    requests_done();
    fm_send(cfg_read_message(REG_STATUS));
    settle();
    close_all();
    fm_send(cfg_read_message(REG_STATUS));
    settle();

    // Malformed messages between valid ones
    for (int code = 0; code < 16; code++) begin
      if (code >= 1 && code <= 5)
        continue;
      fm_send(raw_message({4'(code), 28'($urandom)}));
      fm_send(invalidate_message(8'h68, 4));
      fm_send(cfg_read_message(REG_ID));
    end
    fm_send(fill_message(24'h68_0101, random_route(4)));
    settle();
    open_and_wait(24'h68_0101, 16'h0003, tag);
    expect_version(tag, 11, "open after malformed messages");

    // Unknown request opcodes and reserved request bits
    for (int i = 0; i < 6; i++) begin
      tags.push_back(request(2'b00, 16'($urandom), 24'($urandom)));
      tags.push_back(request(2'b11, 16'($urandom), 24'($urandom)));
    end
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_BAD_OPCODE, "unknown opcode");
    begin
      queued_request_t item;
      tag_counter++;
      item.word = {OP_OPEN, 2'b11, 16'h0777, 20'(tag_counter), 24'h66_0101};
      item.gap  = 0;
      req_queue.push_back(item);
      tag = tag_counter;
      wait_result(tag);
      expect_status(tag, ST_OK, "open with reserved bits set");
    end
    close_all();

    // A core reset returns every register, and the sweep writes the reset range
    fm_send(cfg_write_message(REG_DEFAULT_RANGE, 5));
    fm_send(cfg_write_message(REG_ISN_SEED, 32'h1234_0000));
    fm_send(cfg_write_message(REG_LOOKUP_TIMEOUT, 9));
    settle();
    core_reset_pulse(reset_ns);
    wait (core_wait_ready == 0);
    read_all_registers();
    fm_send(fill_message(24'h69_0101, random_route(1)));
    settle();
    open_and_wait(24'h69_0101, 16'h0004, tag);
    expect_version(tag, 0, "open after core reset");
    if (model.results.exists(tag) && model.results[tag].isn != 0)
      model.error("isn not reloaded from the reset ISN_SEED after core reset");
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Connection IDs
  // --------------------------------------------------------------------------

  task automatic test_ids();
    int        tag;
    int        tags[$];
    int        open_tag;
    int        close_tag;
    int        reclose_tag;
    bit [15:0] tenant_a;
    bit [15:0] tenant_b;
    int        new_ids[$];
    int        close_tags[$];
    int        id;
    int        guard;
    int        burst_base[4];

    install_hot(8);

    // Closes of IDs never opened
    for (int i = 0; i < 12; i++)
      tags.push_back(close_request(500 + i, 16'h0001));
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NOT_OPEN, "close of an ID never opened");
    tags.delete();

    // Double close, in flight and later, and a tenant mismatch
    for (int i = 0; i < 4; i++) begin
      open_and_wait(hot(i), 16'h0A00 + 16'(i), tag);
      id = model.results[tag].id;
      tags.push_back(close_request(id, 16'h0B00));
      tags.push_back(close_request(id, 16'h0A00 + 16'(i)));
      tags.push_back(close_request(id, 16'h0A00 + 16'(i)));
      requests_done();
      expect_status(tags[0], ST_TENANT, "close with another tenant");
      expect_status(tags[1], ST_OK, "close by the owner");
      expect_status(tags[2], ST_NOT_OPEN, "second close in flight");
      tag = close_request(id, 16'h0A00 + 16'(i));
      wait_result(tag);
      expect_status(tag, ST_NOT_OPEN, "third close, later");
      tags.delete();
    end

    // Exhaustion of all 512 IDs
    for (int i = 0; i < 520; i++)
      void'(open_request(hot(i % 8), 16'(i)));
    requests_done();
    guard = 0;
    while (model.committed_count < ID_COUNT && guard < 64) begin
      void'(open_request(hot(guard % 8), 16'(1000 + guard)));
      requests_done();
      guard++;
    end
    if (model.committed_count != ID_COUNT)
      model.error($sformatf("only %0d IDs could be committed", model.committed_count));
    open_and_wait(hot(0), 16'h0C00, tag);
    expect_status(tag, ST_NO_ID, "open with all 512 IDs committed");
    fm_send(cfg_read_message(REG_STATUS));
    settle();

    // ID 6 reused while the old owner's repeated close is in flight
    for (int offset = 1; offset <= 7; offset++) begin
      tenant_a  = model.connection[6].tenant;
      close_tag = close_request(6, tenant_a);
      wait_result(close_tag);
      expect_status(close_tag, ST_OK, "first close of ID 6");
      // Odd rounds open as soon as the ID must be available again
      if (offset % 2 == 0)
        core_cycles(12);
      tenant_b    = 16'h0D00 + 16'(offset);
      open_tag    = open_request(hot(1), tenant_b);
      reclose_tag = close_request(6, tenant_a, offset - 1);
      wait_result(open_tag);
      wait_result(reclose_tag);
      expect_status(open_tag, ST_OK, "open taking ID 6");
      if (model.results.exists(open_tag) && model.results[open_tag].accept_edge < model.results[close_tag].seen_edge + 2)
        model.error("bench: the open of ID 6 entered too early");
      if (model.results.exists(open_tag) && model.results[open_tag].id != 6)
        model.error($sformatf("the only free ID is 6, the open got %0d", model.results[open_tag].id));
      if (model.results.exists(reclose_tag) && model.results.exists(open_tag)
          && model.results[reclose_tag].accept_edge - model.results[open_tag].accept_edge != offset)
        model.error("bench: the repeated close did not enter at the intended offset");
      if (offset <= 5)
        expect_status(reclose_tag, ST_NOT_OPEN, "repeated close while the new open of ID 6 is in flight");
      else if (status_of(reclose_tag) == ST_OK)
        model.error("the old owner closed the new owner's connection");
      tag = close_request(6, tenant_b);
      wait_result(tag);
      expect_status(tag, ST_OK, "the new owner's close of ID 6");
      open_and_wait(hot(2), 16'h0E00 + 16'(offset), tag);
    end

    // Bank 0 write-buffer burst: five opens given even IDs, then closes of older even IDs.
    // The later rounds use IDs from 200 and 310, whose rows set the upper row bits
    // that the first two rounds leave clear in the buffer entries.
    burst_base = '{0, 40, 200, 310};
    for (int round = 0; round < 4; round++) begin
      tags.delete();
      new_ids.delete();
      close_tags.delete();
      for (int i = 0; i < 5; i++) begin
        id = burst_base[round] + 2 * i;
        tag = close_request(id, model.connection[id].tenant);
        wait_result(tag);
        expect_status(tag, ST_OK, "close freeing an even ID");
      end
      core_cycles(16);
      for (int i = 0; i < 5; i++)
        tags.push_back(open_request(hot(3 + i % 4), 16'h0F00 + 16'(10 * round + i)));
      for (int i = 0; i < 10; i++) begin
        id = burst_base[round] + 10 + 2 * i;
        close_tags.push_back(close_request(id, model.connection[id].tenant));
      end
      if (round % 2 == 0) begin
        foreach (tags[i]) begin
          wait_result(tags[i], 50);
          if (status_of(tags[i]) == ST_OK)
            close_tags.push_back(close_request(model.results[tags[i]].id, model.results[tags[i]].tenant));
        end
      end else begin
        requests_done();
        core_cycles(40);
        foreach (tags[i])
          if (status_of(tags[i]) == ST_OK)
            close_tags.push_back(close_request(model.results[tags[i]].id, model.results[tags[i]].tenant));
      end
      requests_done();
      foreach (tags[i]) begin
        expect_status(tags[i], ST_OK, "open in the write-buffer burst");
        if (model.results.exists(tags[i]) && model.results[tags[i]].id[0] != 0)
          model.error("bench: an open of the burst got an odd ID");
      end
      foreach (close_tags[i]) begin
        expect_status(close_tags[i], ST_OK, "close in the write-buffer burst");
        if (i < 10 && model.results.exists(close_tags[i]) && model.results[close_tags[i]].latency > 8)
          model.error($sformatf("close in the burst took %0d cycles: a close was held", model.results[close_tags[i]].latency));
      end
      for (int i = 0; i < 15; i++)
        void'(open_request(hot(i % 8), 16'h1000 + 16'(i)));
      requests_done();
    end

    // Closes after a core reset
    tags.delete();
    for (int i = 100; i < 110; i++)
      if (model.committed[i])
        tags.push_back(i);
    new_ids.delete();
    foreach (tags[i])
      new_ids.push_back(model.connection[tags[i]].tenant);
    core_reset_pulse(reset_ns);
    wait (core_wait_ready == 0);
    install_hot(8);
    close_tags.delete();
    foreach (tags[i])
      close_tags.push_back(close_request(tags[i], new_ids[i]));
    requests_done();
    foreach (close_tags[i])
      expect_status(close_tags[i], ST_NOT_OPEN, "close of an ID opened before the core reset");
    for (int i = 0; i < 20; i++)
      void'(open_request(hot(i % 8), 16'h2000 + 16'(i)));
    requests_done();
    close_all();
  endtask

  // --------------------------------------------------------------------------
  // Path health, sequence split and close descriptors
  // --------------------------------------------------------------------------

  function automatic route_t shaped_route(int kept, bit [63:0] health);
    route_t    route;
    bit [5:0]  egress;
    int        order[4];
    int        pick;
    int        swap;
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      pick        = $urandom_range(i);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end
    route = '0;
    foreach (order[i]) begin
      int p;
      p = order[i];
      if (i < kept) begin
        do egress = 6'($urandom); while (!health[egress]);
        route[32*p +: 32] = path_word(1, egress, 20'($urandom), 5'($urandom_range(31, 1)));
      end else begin
        case ($urandom_range(2))
          0: route[32*p +: 32] = path_word(0, 6'($urandom), 20'($urandom), 5'($urandom_range(31, 1)));
          1: route[32*p +: 32] = path_word(1, 6'($urandom), 20'($urandom), 5'd0);
          default: begin
            do egress = 6'($urandom); while (health[egress]);
            route[32*p +: 32] = path_word(1, egress, 20'($urandom), 5'($urandom_range(31, 1)));
          end
        endcase
      end
    end
    return route;
  endfunction

  task automatic test_paths();
    bit [63:0] health_a;
    bit [63:0] health_b;
    bit [23:0] dests[$];
    int        tags[$];
    int        tag;
    int        seen_count[5];
    route_t    route;

    health_a = {$urandom, $urandom} | 64'h1111_1111_1111_1111;
    health_a = health_a & ~64'h0101_0101_0101_0101;
    @(posedge clk_core);
    health_vec <= health_a;
    core_cycles(2);

    // One to four kept paths, every range exponent
    for (int i = 0; i < 48; i++) begin
      bit [23:0] dest;
      dest = {8'h40 + 8'(i), 16'(i * 7 + 1)};
      dests.push_back(dest);
      fm_send(update_message(dest, i % 16, shaped_route(1 + i % 4, health_a)));
    end

    // Weight extremes
    route = '0;
    for (int p = 0; p < 4; p++)
      route[32*p +: 32] = path_word(1, 6'd1 + 6'(p), 20'($urandom), 5'd31);
    dests.push_back(24'h70_0001);
    fm_send(update_message(24'h70_0001, 15, route));
    route[31:0] = path_word(1, 6'd2, 20'hFFFFF, 5'd1);
    dests.push_back(24'h71_0001);
    fm_send(update_message(24'h71_0001, 15, route));
    route = '0;
    route[95:64] = path_word(1, 6'd3, 20'h12345, 5'd1);
    dests.push_back(24'h72_0001);
    fm_send(update_message(24'h72_0001, 0, route));
    route[31:0] = path_word(1, 6'd5, 20'h54321, 5'd1);
    dests.push_back(24'h73_0001);
    fm_send(update_message(24'h73_0001, 1, route));
    settle();
    health_vec <= health_a | 64'h0000_0000_0000_003E;
    core_cycles(2);

    for (int repeat_count = 0; repeat_count < 2; repeat_count++)
      foreach (dests[i])
        tags.push_back(open_request(dests[i], 16'(i)));
    requests_done();
    foreach (tags[i]) begin
      expect_status(tags[i], ST_OK, "open with one to four kept paths");
      if (model.results.exists(tags[i]))
        seen_count[model.results[tags[i]].count]++;
    end
    for (int c = 1; c <= 4; c++)
      if (seen_count[c] == 0)
        model.error($sformatf("no open kept %0d paths", c));
    close_all();

    // No kept path at all
    route = '0;
    for (int p = 0; p < 4; p++)
      route[32*p +: 32] = path_word(0, 6'd1, 20'($urandom), 5'd9);
    fm_send(fill_message(24'h74_0001, route));
    for (int p = 0; p < 4; p++)
      route[32*p +: 32] = path_word(1, 6'd1, 20'($urandom), 5'd0);
    fm_send(fill_message(24'h75_0001, route));
    for (int p = 0; p < 4; p++)
      route[32*p +: 32] = path_word(1, 6'd0 + 6'(p) * 6'd8, 20'($urandom), 5'd9);
    fm_send(fill_message(24'h76_0001, route));
    settle();
    tags.delete();
    tags.push_back(open_request(24'h74_0001, 16'h0001));
    tags.push_back(open_request(24'h75_0001, 16'h0002));
    tags.push_back(open_request(24'h76_0001, 16'h0003));
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_PATH, "route without a kept path");

    // Health changing under traffic
    health_b = ~health_a | 64'h0000_0000_0000_0001;
    tags.delete();
    for (int i = 0; i < 400; i++) begin
      if (i % 3 == 0)
        health_vec <= (i % 6 == 0) ? health_a : health_b;
      tags.push_back(open_request(dests[i % dests.size()], 16'(i)));
      core_cycles(1);
      if (i % 100 == 99)
        close_all();
    end
    requests_done();
    close_all();

    // Every port down
    health_vec <= '0;
    core_cycles(2);
    tags.delete();
    for (int i = 0; i < 8; i++)
      tags.push_back(open_request(dests[i], 16'(i)));
    requests_done();
    foreach (tags[i])
      expect_status(tags[i], ST_NO_PATH, "open with every port down");
    health_vec <= '1;
    core_cycles(2);
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Each test runs in its own process, which keeps every compiled process small
  event test_start;
  bit   test_finished = 0;

  initial forever begin
    @(test_start);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "misses") begin
      test_misses();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "races") begin
      test_races();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "wrap") begin
      test_wrap();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "cp_reset") begin
      test_cp_reset();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "config") begin
      test_config();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "ids") begin
      test_ids();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "paths") begin
      test_paths();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "reset_crossings") begin
      test_reset_crossings();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "core_reset_entry") begin
      test_core_reset_entry();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "cp_reset_entry") begin
      test_cp_reset_entry();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "give_up_race") begin
      test_give_up_race();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (test_name == "cfg_data_reset") begin
      test_cfg_data_reset();
      test_finished = 1;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired in test %s at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // The design's assertions are qualified by its synchronized resets, and the
  // synchronizers themselves start unknown. The assertions are therefore held
  // off until two edges of each clock have carried the reset inputs through
  // them, which matters only for runs from a random start.
  initial begin
    $assertoff;
    fork
      begin
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
      end
      begin
        repeat (2) @(posedge clk_cp);
        @(negedge clk_cp);
      end
    join
    $asserton;
  end

  initial begin
    rst_core_n = 0;
    rst_cp_n   = 0;
    scan_en    = 0;
    scan_in    = '0;
    health_vec = '1;
    health_seen = '1;
    #0.01;
    void'($urandom(seed));

    // Power-up with both resets
    core_reset_low       = 1;
    cp_reset_low         = 1;
    core_assert_edge     = 0;
    cp_assert_edge       = 0;
    t_core_assert_pin    = 0.0;
    t_cp_assert_pin      = 0.0;
    model.core_reset_asserted(0.0);
    model.cp_reset_asserted(0.0);
    #(power_up_ns < 4.0 ? power_up_ns : 4.0);
    checks_on = 1;
    #(power_up_ns < 4.0 ? 0.0 : power_up_ns - 4.0);
    rst_core_n        = 1;
    rst_cp_n          = 1;
    core_reset_low    = 0;
    cp_reset_low      = 0;
    core_release_edge = core_edge;
    core_wait_ready   = 1;
    model.core_reset_released($realtime);
    model.cp_reset_released($realtime);
    wait (core_wait_ready == 0);

    foreach (test_names[i]) begin
      if (!(test_names[i] inside {"latency", "workload", "misses", "races", "wrap", "backpressure", "core_reset",
                                  "cp_reset", "both_resets", "config", "ids", "paths", "reset_crossings",
                                  "core_reset_entry", "cp_reset_entry", "give_up_race", "cfg_data_reset"})) begin
        model.error($sformatf("unknown test %s", test_names[i]));
        break;
      end
      test_finished = 0;
      test_name     = test_names[i];
      -> test_start;
      wait (test_finished);
      if (model.errors > 0)
        break;
    end

    // Drain and final checks
    traffic_on = 0;
    requests_done();
    fm_idle();
    #3000.0;
    model.final_check();
    $display("test %s: %0d descriptors, %0d LOOKUPs, %0d core cycles, %0d errors", test_list, model.position,
             model.lookup_count, core_edge, model.errors);
    $display("statuses: ok %0d, no_id %0d, no_path %0d, no_route %0d, busy %0d, not_open %0d, tenant %0d, bad_opcode %0d",
             model.status_count[0], model.status_count[1], model.status_count[2], model.status_count[3],
             model.status_count[4], model.status_count[5], model.status_count[6], model.status_count[7]);
    $display("events: core_reset %0d, cp_reset %0d, malformed %0d, lookup_given_up %0d, bump_held %0d",
             model.event_count[0], model.event_count[1], model.event_count[2], model.event_count[3], model.event_count[4]);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
