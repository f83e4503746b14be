// ----------------------------------------------------------------------------
// ce_issue.sv  Slot arbiter and descriptor credits
// ----------------------------------------------------------------------------

module ce_issue
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Request queue head
  input  logic         request_valid,
  input  logic [61:0]  request_word,
  output logic         request_pop,

  // Pending-table replay head
  input  logic         replay_valid,
  input  logic         replay_reject,
  input  logic [23:0]  replay_dest,
  input  logic [15:0]  replay_tenant,
  input  logic [19:0]  replay_tag,
  output logic         replay_take,

  // Update engine slot
  input  logic         engine_valid,
  input  logic         engine_sweep,
  input  logic         engine_tag_ce,
  input  logic         engine_tag_we,
  input  logic         engine_gen_ce,
  input  logic         engine_gen_we,
  input  logic [3:0]   engine_data_we,
  input  logic [7:0]   engine_set,
  input  logic [7:0]   engine_group,
  input  logic [23:0]  engine_dest,

  // Credit returns
  input  logic         desc_popped,
  input  logic         miss_parked,
  input  logic         stale_parked,

  // S1 slot
  output logic         s1_valid,
  output slot_t        s1_slot,
  output logic         s1_engine,
  output logic         s1_sweep,
  output logic         s1_tag_ce,
  output logic         s1_tag_we,
  output logic         s1_gen_ce,
  output logic         s1_gen_we,
  output logic [3:0]   s1_data_ce,
  output logic [3:0]   s1_data_we,
  output logic [7:0]   s1_set,
  output logic [7:0]   s1_group,
  output logic         s1_conn_read,
  output logic [8:0]   s1_conn_id
);

  // --------------------------------------------------------------------------
  // Descriptor credits
  // --------------------------------------------------------------------------

  logic [3:0] credit_q;
  logic       desc_popped_q;
  logic       credit_available;
  logic [3:0] credit_next;

  assign credit_available = credit_q != 4'd0;

  always_comb begin
    credit_next = credit_q;
    credit_next = credit_next - {3'b000, s1_valid};
    credit_next = credit_next + {3'b000, desc_popped_q};
    credit_next = credit_next + {3'b000, miss_parked};
    credit_next = credit_next + {3'b000, stale_parked};
  end

  // The pop is registered first so that desc_ready reaches only the FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 4'(DESC_DEPTH);
      desc_popped_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
      desc_popped_q <= desc_popped;
    end
  end

  // --------------------------------------------------------------------------
  // Source choice
  // --------------------------------------------------------------------------

  slot_t      request_slot;
  slot_t      replay_slot;
  logic [1:0] request_opcode;

  assign replay_take = !engine_valid && credit_available && replay_valid;
  assign request_pop = !engine_valid && credit_available && !replay_valid && request_valid;

  assign request_opcode = request_word[61:60];

  always_comb begin
    request_slot.opcode = request_opcode;
    request_slot.tenant = request_word[59:44];
    request_slot.tag = request_word[43:24];
    request_slot.dest = request_word[23:0];
    if (request_opcode == OPCODE_OPEN) begin
      request_slot.kind = KIND_OPEN;
      request_slot.status = STATUS_OK;
    end else if (request_opcode == OPCODE_CLOSE) begin
      request_slot.kind = KIND_CLOSE;
      request_slot.status = STATUS_OK;
    end else begin
      request_slot.kind = KIND_REJECT;
      request_slot.status = STATUS_BAD_OPCODE;
    end
  end

  always_comb begin
    replay_slot.opcode = OPCODE_OPEN;
    replay_slot.tenant = replay_tenant;
    replay_slot.tag = replay_tag;
    replay_slot.dest = replay_dest;
    if (replay_reject) begin
      replay_slot.kind = KIND_REJECT;
      replay_slot.status = STATUS_NO_ROUTE;
    end else begin
      replay_slot.kind = KIND_OPEN;
      replay_slot.status = STATUS_OK;
    end
  end

  // --------------------------------------------------------------------------
  // S1 slot and macro controls
  // --------------------------------------------------------------------------

  logic s1_open;

  always_comb begin
    s1_engine = engine_valid;
    s1_valid = replay_take || request_pop;
    if (engine_valid) begin
      s1_slot = request_slot;
      s1_slot.dest = engine_dest;
    end else if (replay_valid) begin
      s1_slot = replay_slot;
    end else begin
      s1_slot = request_slot;
    end
  end

  assign s1_open = s1_valid && s1_slot.kind == KIND_OPEN;
  assign s1_sweep = engine_sweep;

  always_comb begin
    if (engine_valid) begin
      s1_tag_ce = engine_tag_ce;
      s1_tag_we = engine_tag_we;
      s1_gen_ce = engine_gen_ce;
      s1_gen_we = engine_gen_we;
      s1_data_ce = engine_data_we;
      s1_data_we = engine_data_we;
      s1_set = engine_set;
      s1_group = engine_group;
    end else begin
      s1_tag_ce = s1_open;
      s1_tag_we = 1'b0;
      s1_gen_ce = s1_open;
      s1_gen_we = 1'b0;
      s1_data_ce = {4{s1_open}};
      s1_data_we = 4'b0000;
      s1_set = set_of(s1_slot.dest);
      s1_group = s1_slot.dest[23:16];
    end
  end

  assign s1_conn_read = s1_valid && s1_slot.kind == KIND_CLOSE;
  assign s1_conn_id = s1_slot.dest[8:0];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit_next <= 4'(DESC_DEPTH))
        else $error("issue: descriptor credits underflow or exceed the FIFO entries");
      assert (!(engine_tag_we && !engine_tag_ce) && !(engine_gen_we && !engine_gen_ce))
        else $error("issue: engine write without chip enable");
    end
  end

endmodule
