// ----------------------------------------------------------------------------
// start_state.sv  Start values printed for random-start runs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Printed before the first clock edge, so before any reset has acted
module start_state (
  input logic [255:0] value
);

  initial begin
    #0.1;
    $display("START %m %064h", value);
  end

endmodule

module start_memory (
  input logic [127:0] first,
  input logic [127:0] last
);

  initial begin
    #0.1;
    $display("START %m %032h %032h", first, last);
  end

endmodule

// First and last word of each macro model
bind fakeram_256x128 start_memory u_start_state (.first(memory[0]), .last(memory[255]));
bind fakeram_256x64  start_memory u_start_state (.first(memory[0]), .last(memory[255]));
bind fakeram7_256x32 start_memory u_start_state (.first(memory[0]), .last(memory[255]));

// Flops of the update engine and the crossing FIFOs
bind ce_update_engine start_state u_start_state (.value({state_q, bump_count_q, scrub_timer_q, scrub_set_q}));
bind ce_async_fifo    start_state u_start_state (.value({write_address_q, message_gray_q, read_address_q, read_gray_q}));
