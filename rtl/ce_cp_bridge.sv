// ----------------------------------------------------------------------------
// ce_cp_bridge.sv  Control-plane stream ports and clock crossing
// ----------------------------------------------------------------------------

module ce_cp_bridge (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        clk_cp,
  input  logic        cp_rst,
  input  logic        cp_port_rst,

  input  logic        cpin_valid,
  input  logic [31:0] cpin_data,
  output logic        cpin_ready,
  output logic        cpout_valid,
  output logic [31:0] cpout_data,
  input  logic        cpout_ready,

  output logic        core_word_valid,
  output logic [31:0] core_word,
  output logic        core_word_first,
  input  logic        core_word_pop,
  input  logic        core_word_release,
  input  logic        core_msg_push,
  input  logic [31:0] core_msg_word,
  input  logic        core_msg_last,
  output logic        core_msg_ready,
  output logic        cp_in_reset_core,
  input  logic        core_sweep_busy
);

  localparam int          CPIN_DEPTH     = 16;
  localparam int          CPOUT_DEPTH    = 8;
  localparam logic [31:0] EVENT_CP_RESET = 32'hA100_0000;

  // --------------------------------------------------------------------------
  // Reset status of the other domain
  // --------------------------------------------------------------------------

  logic core_in_reset_cp;

  ce_sync #(
    .WIDTH (1)
  ) u_cp_reset_sync (
    .clk (clk_core),
    .d   (cp_rst),
    .q   (cp_in_reset_core)
  );

  ce_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_cp),
    .d   (core_rst),
    .q   (core_in_reset_cp)
  );

  // --------------------------------------------------------------------------
  // cpin port registers and framing
  // --------------------------------------------------------------------------

  logic        cpin_valid_q;
  logic [31:0] cpin_data_q;
  logic        cpin_offered_q;
  logic        cpin_write_rst_q;
  logic [2:0]  words_left_q;
  logic        cpin_accepted;
  logic        cpin_first;
  logic [2:0]  cpin_length;
  logic        cpin_last;
  logic [$clog2(CPIN_DEPTH):0] cpin_free;

  // A word is written into the FIFO one cycle after its transfer, so the
  // write side leaves the running state one cycle after the domain does.
  // The word taken in the last cycle before the reset is then kept.
  always_ff @(posedge clk_cp) begin
    cpin_valid_q     <= cpin_valid;
    cpin_data_q      <= cpin_data;
    cpin_offered_q   <= cpin_ready;
    cpin_write_rst_q <= cp_rst;
  end

  // Message length from the opcode of a first word
  always_comb begin
    case (cpin_data_q[31:28])
      4'd1, 4'd2: cpin_length = 3'd5;
      4'd4:       cpin_length = 3'd2;
      default:    cpin_length = 3'd1;
    endcase
  end

  assign cpin_accepted = cpin_valid_q && cpin_offered_q && !cpin_write_rst_q;
  assign cpin_first    = words_left_q == 3'd0;
  assign cpin_last     = cpin_first ? (cpin_length == 3'd1) : (words_left_q == 3'd1);

  always_ff @(posedge clk_cp) begin
    if (cpin_write_rst_q) begin
      words_left_q <= 3'd0;
    end else if (cpin_accepted) begin
      words_left_q <= cpin_first ? cpin_length - 3'd1 : words_left_q - 3'd1;
    end
  end

  // Ready counts three words ahead: the one in the port register, the one
  // that may transfer while this ready is computed and the one it allows.
  always_ff @(posedge clk_cp) begin
    if (cp_port_rst) begin
      cpin_ready <= 1'b0;
    end else begin
      cpin_ready <= !core_in_reset_cp && cpin_free >= ($clog2(CPIN_DEPTH) + 1)'(3);
    end
  end

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------

  logic                          cpout_head_valid;
  logic [31:0]                   cpout_head_word;
  logic                          cpout_next_valid;
  logic [31:0]                   cpout_next_word;
  logic                          cpout_pop;
  logic [$clog2(CPOUT_DEPTH):0]  cpout_free;
  logic                          cpin_lookahead_valid_unused;
  logic [31:0]                   cpin_lookahead_word_unused;
  logic                          cpin_lookahead_first_unused;
  logic                          cpout_head_first_unused;
  logic                          cpout_next_first_unused;

  // A cpin message stays in the FIFO until the core has finished it, so a
  // core reset makes the core read it again instead of losing it
  ce_async_fifo #(
    .WIDTH        (32),
    .DEPTH        (CPIN_DEPTH),
    .LATE_RELEASE (1'b1)
  ) u_cpin_fifo (
    .write_clk            (clk_cp),
    .write_rst            (cpin_write_rst_q),
    .write_other_in_reset (core_in_reset_cp),
    .push                 (cpin_accepted),
    .push_word            (cpin_data_q),
    .push_last            (cpin_last),
    .write_free           (cpin_free),
    .read_clk             (clk_core),
    .read_rst             (core_rst),
    .read_other_in_reset  (cp_in_reset_core),
    .read_valid           (core_word_valid),
    .read_word            (core_word),
    .read_first           (core_word_first),
    .next_valid           (cpin_lookahead_valid_unused),
    .next_word            (cpin_lookahead_word_unused),
    .next_first           (cpin_lookahead_first_unused),
    .read_pop             (core_word_pop),
    .read_release         (core_word_release)
  );

  ce_async_fifo #(
    .WIDTH        (32),
    .DEPTH        (CPOUT_DEPTH),
    .LATE_RELEASE (1'b0)
  ) u_cpout_fifo (
    .write_clk            (clk_core),
    .write_rst            (core_rst),
    .write_other_in_reset (cp_in_reset_core),
    .push                 (core_msg_push),
    .push_word            (core_msg_word),
    .push_last            (core_msg_last),
    .write_free           (cpout_free),
    .read_clk             (clk_cp),
    .read_rst             (cp_rst),
    .read_other_in_reset  (core_in_reset_cp),
    .read_valid           (cpout_head_valid),
    .read_word            (cpout_head_word),
    .read_first           (cpout_head_first_unused),
    .next_valid           (cpout_next_valid),
    .next_word            (cpout_next_word),
    .next_first           (cpout_next_first_unused),
    .read_pop             (cpout_pop),
    .read_release         (1'b0)
  );

  assign core_msg_ready = !core_rst && cpout_free != '0;

  // --------------------------------------------------------------------------
  // cpout port register
  // --------------------------------------------------------------------------

  // The port register holds a copy of the FIFO head, which is popped only
  // when the word transfers. A message partly sent at a reset of this domain
  // is sent again whole, after the reset notice and ahead of the queued ones.
  logic cpout_is_event_q;
  logic event_pending_q;
  logic cpout_load;

  assign cpout_pop  = cpout_valid && cpout_ready && !cpout_is_event_q;
  assign cpout_load = !cpout_valid || cpout_ready;

  always_ff @(posedge clk_cp) begin
    if (cp_port_rst) begin
      cpout_valid <= 1'b0;
    end else if (cpout_load) begin
      if (event_pending_q) begin
        cpout_valid <= 1'b1;
      end else if (cpout_pop) begin
        cpout_valid <= cpout_next_valid;
      end else begin
        cpout_valid <= cpout_head_valid;
      end
    end
  end

  always_ff @(posedge clk_cp) begin
    if (cp_rst) begin
      cpout_is_event_q <= 1'b0;
      event_pending_q  <= 1'b1;
    end else if (cpout_load) begin
      cpout_is_event_q <= event_pending_q;
      event_pending_q  <= 1'b0;
    end
  end

  // Words are captured only when the synchronized count shows them whole
  always_ff @(posedge clk_cp) begin
    if (!cp_rst && cpout_load) begin
      if (event_pending_q) begin
        cpout_data <= EVENT_CP_RESET;
      end else if (cpout_pop && cpout_next_valid) begin
        cpout_data <= cpout_next_word;
      end else if (!cpout_pop && cpout_head_valid) begin
        cpout_data <= cpout_head_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!core_msg_push || core_msg_ready)
        else $error("cpout message word pushed while the crossing FIFO is full");
      assert (!(core_word_pop && core_sweep_busy))
        else $error("cpin word popped during the sweep");
    end
  end

  always @(posedge clk_cp) begin
    if (cp_rst) begin
      assert (!(cpin_valid && cpin_ready))
        else $error("cpin word taken in reset");
      assert (!(cpout_valid && cpout_ready))
        else $error("cpout word sent in reset");
    end
    if (cpin_valid_q && cpin_offered_q) begin
      assert (cpin_accepted)
        else $error("cpin word taken on the wire and not written");
    end
  end

endmodule
