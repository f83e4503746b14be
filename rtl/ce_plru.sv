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

  // Victim of the read set
  assign read_state = state_q[read_set];

  always_comb begin
    if (read_state[0]) begin
      victim_way = {1'b1, read_state[2]};
    end else begin
      victim_way = {1'b0, read_state[1]};
    end
  end

  // Set decode in two halves
  logic [15:0] touch_high;
  logic [15:0] touch_low;

  always_comb begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      touch_high[nibble] = touch_valid && touch_set[7:4] == 4'(nibble);
      touch_low[nibble] = touch_set[3:0] == 4'(nibble);
    end
  end

  // Touched way becomes most recently used, so every bit on its path points away
  logic [2:0] touch_bits;
  logic [2:0] touch_mask;

  assign touch_bits = touch_clear ? 3'b000 : {!touch_way[0], !touch_way[0], !touch_way[1]};
  assign touch_mask = touch_clear ? 3'b111 : {touch_way[1], !touch_way[1], 1'b1};

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (touch_high[set / 16] && touch_low[set % 16] && touch_mask[bit_index]) begin
          state_q[set][bit_index] <= touch_bits[bit_index];
        end
      end
    end
  end

endmodule
