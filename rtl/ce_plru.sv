// ----------------------------------------------------------------------------
// ce_plru.sv  Tree replacement state of the route cache
// ----------------------------------------------------------------------------

// Per set, bit 0 picks the half holding the victim (1: ways 2-3), bit 1 the
// victim within ways 0-1 and bit 2 the victim within ways 2-3. The state has
// no reset of its own. The post-reset sweep clears every set through the touch
// port before the first request is accepted, which saves a gate per flop.
module ce_plru (
  input  logic       clk,
  input  logic [7:0] read_set,
  output logic [1:0] victim_way,
  input  logic       touch_valid,
  input  logic       touch_clear,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way
);

  logic [2:0] state_q [256];
  logic [2:0] read_state;

  // --------------------------------------------------------------------------
  // Victim read
  // --------------------------------------------------------------------------

  // The set is read one stage early and the victim registered, so the 256-way
  // read mux stays out of the way-select cycle. A touch still in flight is not
  // seen, which changes the victim choice only for back-to-back use of one set.
  assign read_state = state_q[read_set];

  always_ff @(posedge clk) begin
    if (read_state[0]) begin
      victim_way <= {1'b1, read_state[2]};
    end else begin
      victim_way <= {1'b0, read_state[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Touch
  // --------------------------------------------------------------------------

  // The touch is decoded into row and column selects and registered, and
  // written one cycle later. The select flops drive the 768 state enables
  // from next to the state instead of from the S4 set register.
  logic [15:0] touch_row_q;
  logic [15:0] touch_column_q;
  logic [2:0]  touch_bits_q;
  logic [2:0]  touch_mask_q;

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      touch_row_q[nibble] <= touch_valid && touch_set[7:4] == 4'(nibble);
      touch_column_q[nibble] <= touch_set[3:0] == 4'(nibble);
    end
  end

  // Touched way becomes most recently used, so every bit on its path points away
  always_ff @(posedge clk) begin
    touch_bits_q <= touch_clear ? 3'b000 : {!touch_way[0], !touch_way[0], !touch_way[1]};
    touch_mask_q <= touch_clear ? 3'b111 : {touch_way[1], !touch_way[1], 1'b1};
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (touch_row_q[set / 16] && touch_column_q[set % 16] && touch_mask_q[bit_index]) begin
          state_q[set][bit_index] <= touch_bits_q[bit_index];
        end
      end
    end
  end

endmodule
