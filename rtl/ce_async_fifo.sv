// ----------------------------------------------------------------------------
// ce_async_fifo.sv  Clock-crossing FIFO that publishes whole messages
// ----------------------------------------------------------------------------

module ce_async_fifo #(
  parameter int WIDTH       = 32,
  parameter int DEPTH       = 16,
  parameter bit LATE_RELEASE = 1'b0
) (
  input  logic                    write_clk,
  input  logic                    write_rst,
  input  logic                    write_other_in_reset,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_word,
  input  logic                    push_last,
  output logic [$clog2(DEPTH):0]  write_free,

  input  logic                    read_clk,
  input  logic                    read_rst,
  input  logic                    read_other_in_reset,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_word,
  output logic                    read_first,
  output logic                    next_valid,
  output logic [WIDTH-1:0]        next_word,
  output logic                    next_first,
  input  logic                    read_pop,
  input  logic                    read_release
);

  localparam int ADDRESS = $clog2(DEPTH);

  logic [ADDRESS:0]   read_address_q;
  logic [ADDRESS:0]   start_address_q;
  logic [ADDRESS:0]   returned_address;
  logic [ADDRESS:0]   read_gray_q;
  logic [ADDRESS:0]   messages_read_q;
  logic [ADDRESS:0]   messages_released_q;
  logic               at_message_start_q;
  logic [ADDRESS:0]   message_gray_seen;
  logic [ADDRESS:0]   messages_written_seen;
  logic [ADDRESS:0]   messages_waiting;
  logic               available;
  logic               head_last;
  logic               read_clear;
  logic               advance;
  logic               release_now;
  logic [ADDRESS:0]   next_address;
  logic [ADDRESS:0]   start_after_release;
  logic [ADDRESS:0]   released_after_release;

  function automatic logic [ADDRESS:0] to_gray(input logic [ADDRESS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS:0] from_gray(input logic [ADDRESS:0] gray);
    logic [ADDRESS:0] value;
    value[ADDRESS] = gray[ADDRESS];
    for (int position = ADDRESS - 1; position >= 0; position--) begin
      value[position] = value[position + 1] ^ gray[position];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Write domain
  // --------------------------------------------------------------------------

  // The reader sees a count of whole messages, which moves by one per write
  // clock, so its Gray code changes one bit at a time. The word address
  // moves ahead of it and is rewound to the last whole message at a reset of
  // the write domain alone. Both are cleared only while the read domain is
  // seen in reset as well.
  logic [ADDRESS:0]             write_address_q;
  logic [ADDRESS:0]             commit_address_q;
  logic [ADDRESS:0]             message_count;
  logic [ADDRESS:0]             message_gray_q;
  logic [ADDRESS:0]             read_gray_seen;
  logic [ADDRESS:0]             read_address_seen;
  logic [DEPTH-1:0][WIDTH-1:0]  word_q;
  logic [DEPTH-1:0]             last_q;
  logic                         write_clear;
  logic                         write_enable;

  assign write_clear  = write_rst && write_other_in_reset;
  assign write_enable = push && !write_rst;

  // Only the Gray code is stored. A binary copy beside it would share its top
  // bit, and synthesis would merge the two into one source of the crossing.
  assign message_count = from_gray(message_gray_q);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_address_q  <= '0;
      commit_address_q <= '0;
      message_gray_q   <= '0;
    end else if (write_rst) begin
      write_address_q <= commit_address_q;
    end else if (write_enable) begin
      write_address_q <= write_address_q + 1'b1;
      if (push_last) begin
        commit_address_q <= write_address_q + 1'b1;
        message_gray_q   <= to_gray(message_count + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      word_q[write_address_q[ADDRESS-1:0]] <= push_word;
      last_q[write_address_q[ADDRESS-1:0]] <= push_last;
    end
  end

  ce_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  assign read_address_seen = from_gray(read_gray_seen);
  assign write_free        = (ADDRESS + 1)'(DEPTH) - (write_address_q - read_address_seen);

  // --------------------------------------------------------------------------
  // Read domain
  // --------------------------------------------------------------------------

  // Words are read only inside messages that the synchronized count shows
  // as whole. A message leaves the FIFO when it is released: at the pop of
  // its last word, or with LATE_RELEASE when the reader says it has finished
  // with it. Only released words are returned to the writer, and a reset of
  // the read domain alone rewinds the reader to the first word of the oldest
  // message not yet released, so that message is read again whole.
  ce_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_message_gray_sync (
    .clk (read_clk),
    .d   (message_gray_q),
    .q   (message_gray_seen)
  );

  assign messages_written_seen = from_gray(message_gray_seen);
  assign messages_waiting      = messages_written_seen - messages_read_q;
  assign available             = messages_waiting != '0;
  assign next_address          = read_address_q + 1'b1;

  assign read_word = word_q[read_address_q[ADDRESS-1:0]];
  assign head_last = last_q[read_address_q[ADDRESS-1:0]];
  assign next_word = word_q[next_address[ADDRESS-1:0]];

  assign read_clear = read_rst && read_other_in_reset;
  assign read_valid = available && !read_rst;
  assign read_first = at_message_start_q;
  assign next_valid = read_valid && (!head_last || messages_waiting > (ADDRESS + 1)'(1));
  assign next_first = head_last;

  assign advance = read_pop;

  generate
    if (LATE_RELEASE) begin : g_late_release
      logic last_pop;

      assign last_pop               = advance && head_last;
      assign release_now            = read_release && !read_rst;
      assign start_after_release    = !release_now ? start_address_q : advance ? next_address : read_address_q;
      assign released_after_release = !release_now ? messages_released_q : messages_read_q + (ADDRESS + 1)'(last_pop);
    end else begin : g_release_at_pop
      assign release_now            = advance && head_last;
      assign start_after_release    = release_now ? next_address : start_address_q;
      assign released_after_release = release_now ? messages_read_q + 1'b1 : messages_released_q;
    end
  endgenerate

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_address_q      <= '0;
      start_address_q     <= '0;
      messages_read_q     <= '0;
      messages_released_q <= '0;
      at_message_start_q  <= 1'b1;
    end else begin
      start_address_q     <= start_after_release;
      messages_released_q <= released_after_release;
      if (read_rst) begin
        read_address_q     <= start_after_release;
        messages_read_q    <= released_after_release;
        at_message_start_q <= 1'b1;
      end else if (advance) begin
        read_address_q     <= next_address;
        at_message_start_q <= head_last;
        if (head_last) begin
          messages_read_q <= messages_read_q + 1'b1;
        end
      end
    end
  end

  // Released words go back to the writer one per cycle, so the pointer that
  // crosses changes one bit of its Gray code at a time
  assign returned_address = from_gray(read_gray_q);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_gray_q <= '0;
    end else if (returned_address != start_address_q) begin
      read_gray_q <= to_gray(returned_address + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge write_clk) begin
    if (!write_rst) begin
      assert (!push || write_free != '0)
        else $error("crossing FIFO overflow");
    end
  end

  always @(posedge read_clk) begin
    if (!read_clear) begin
      assert (!read_pop || available)
        else $error("crossing FIFO popped while empty");
    end
    if (!read_rst) begin
      assert (!(LATE_RELEASE && read_release)
              || (at_message_start_q && !read_pop && messages_read_q == messages_released_q + 1'b1)
              || (read_pop && head_last && messages_read_q == messages_released_q))
        else $error("crossing FIFO released a message that was not read whole, or more than one");
    end
  end

endmodule
