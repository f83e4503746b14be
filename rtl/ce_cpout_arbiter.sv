// ----------------------------------------------------------------------------
// ce_cpout_arbiter.sv  Outgoing control-plane message choice
// ----------------------------------------------------------------------------

module ce_cpout_arbiter
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Sources, highest priority first
  input  logic        event_valid,
  input  logic [31:0] event_word,
  input  logic        event_finishes,
  output logic        event_ack,
  input  logic        given_up_valid,
  input  logic [23:0] given_up_dest,
  output logic        given_up_ack,
  input  logic        cfg_data_valid,
  input  logic [7:0]  cfg_data_address,
  input  logic [31:0] cfg_data_value,
  output logic        cfg_data_ack,
  input  logic        lookup_valid,
  input  logic [23:0] lookup_dest,
  output logic        lookup_ack,

  // Words toward the crossing
  output logic        msg_push,
  output logic [31:0] msg_word,
  output logic        msg_last,
  input  logic        msg_ready,
  output logic        reply_done
);

  logic        out_valid_q;
  logic [31:0] out_word_q;
  logic        out_last_q;
  logic        out_finishes_q;
  logic        second_valid_q;
  logic [31:0] second_word_q;
  logic        reset_notice_q;
  logic        load;

  assign load = !out_valid_q || msg_ready;

  // Choice
  always_comb begin
    event_ack = 1'b0;
    given_up_ack = 1'b0;
    cfg_data_ack = 1'b0;
    lookup_ack = 1'b0;
    if (load && !second_valid_q && !reset_notice_q) begin
      if (event_valid) begin
        event_ack = 1'b1;
      end else if (given_up_valid) begin
        given_up_ack = 1'b1;
      end else if (cfg_data_valid) begin
        cfg_data_ack = 1'b1;
      end else if (lookup_valid) begin
        lookup_ack = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      reset_notice_q <= 1'b1;
    end else if (load) begin
      out_valid_q <= second_valid_q || reset_notice_q || event_valid || given_up_valid || cfg_data_valid || lookup_valid;
      if (second_valid_q) begin
        second_valid_q <= 1'b0;
      end else if (reset_notice_q) begin
        reset_notice_q <= 1'b0;
      end else if (cfg_data_ack) begin
        second_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_last_q <= !cfg_data_ack;
      out_finishes_q <= second_valid_q || (!reset_notice_q && ((event_ack && event_finishes) || cfg_data_ack));
      if (second_valid_q) begin
        out_word_q <= second_word_q;
      end else if (reset_notice_q) begin
        out_word_q <= {CP_EVENT, EVENT_CORE_RESET, 24'd0};
      end else if (event_ack) begin
        out_word_q <= event_word;
      end else if (given_up_ack) begin
        out_word_q <= {CP_EVENT, EVENT_LOOKUP_GIVEN_UP, given_up_dest};
      end else if (cfg_data_ack) begin
        out_word_q <= {CP_CFG_DATA, 20'd0, cfg_data_address};
      end else begin
        out_word_q <= {CP_LOOKUP, 4'd0, lookup_dest};
      end
    end
    if (cfg_data_ack) begin
      second_word_q <= cfg_data_value;
    end
  end

  assign msg_push = out_valid_q && msg_ready;
  assign msg_word = out_word_q;
  assign msg_last = out_last_q;

  // Last word of a reply that finishes a cpin message
  assign reply_done = msg_push && out_last_q && out_finishes_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(second_valid_q && out_valid_q && out_last_q))
        else $error("cpout arbiter: second word of CFG_DATA after a last word");
    end
  end

endmodule
