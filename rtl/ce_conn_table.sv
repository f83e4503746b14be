// ----------------------------------------------------------------------------
// ce_conn_table.sv  Connection table banks with write buffers
// ----------------------------------------------------------------------------

module ce_conn_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_valid,
  input  logic [8:0]  read_id,
  output logic [63:0] read_record_q,
  input  logic        write_valid,
  input  logic [8:0]  write_id,
  input  logic [63:0] write_record
);

  // Five entries per bank are enough. A bank's buffer grows only in a cycle
  // in which a close reads the bank in S2 while an open writes it from S7.
  // Those two slots are five apart, and every slot advances one stage per
  // cycle. Count the buffered writes plus the opens of the bank now in S2 to
  // S6: a read cycle only moves one write from the second count to the first,
  // and a cycle without a read retires one entry. With no entry buffered the
  // total is at most the five opens in S2 to S6, so it never exceeds five.
  localparam int DEPTH = 5;

  // --------------------------------------------------------------------------
  // Bank control and write buffers, oldest entry at position 0
  // --------------------------------------------------------------------------

  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_row;
  logic [1:0][63:0]  macro_wdata;
  logic [1:0][63:0]  macro_rdata;
  logic [1:0]        bank_hit;
  logic [1:0][63:0]  bank_record;
  logic [1:0]        overflow;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                   read_here;
    logic                   write_here;
    logic                   retire;
    logic                   direct;
    logic                   enqueue;
    logic [2:0]             count_q;
    logic [DEPTH-1:0][7:0]  row_q;
    logic [DEPTH-1:0][63:0] record_q;

    assign read_here  = read_valid && read_id[0] == 1'(bank);
    assign write_here = write_valid && write_id[0] == 1'(bank);
    assign retire     = !read_here && count_q != 3'd0;
    assign direct     = write_here && !read_here && count_q == 3'd0;
    assign enqueue    = write_here && (read_here || count_q != 3'd0);
    assign overflow[bank] = enqueue && !retire && count_q == 3'(DEPTH);

    assign macro_enable[bank] = read_here || retire || direct;
    assign macro_write[bank]  = retire || direct;
    assign macro_wdata[bank]  = retire ? record_q[0] : write_record;

    always_comb begin
      if (read_here) begin
        macro_row[bank] = read_id[8:1];
      end else if (retire) begin
        macro_row[bank] = row_q[0];
      end else begin
        macro_row[bank] = write_id[8:1];
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (enqueue && 3'(entry) == count_q - 3'(retire)) begin
          row_q[entry]    <= write_id[8:1];
          record_q[entry] <= write_record;
        end else if (retire && entry < DEPTH - 1) begin
          row_q[entry]    <= row_q[entry + 1];
          record_q[entry] <= record_q[entry + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 3'(enqueue) - 3'(retire);
      end
    end

    // Newest buffered record of the row read in S2. The write that enters
    // the buffer in the same cycle is not seen. A close that meets an open
    // of its own ID in S7 is rejected by the commit stage.
    always_comb begin
      bank_hit[bank]    = 1'b0;
      bank_record[bank] = record_q[0];
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (3'(entry) < count_q && row_q[entry] == read_id[8:1]) begin
          bank_hit[bank]    = 1'b1;
          bank_record[bank] = record_q[entry];
        end
      end
    end
  end

  ce_sram_256x64 u_conn_sram0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_row[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  ce_sram_256x64 u_conn_sram1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_row[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  // --------------------------------------------------------------------------
  // S2: buffer bypass for the read
  // --------------------------------------------------------------------------

  logic        read_valid_q;
  logic        read_bank_q;
  logic        bypass_hit_q;
  logic [63:0] bypass_record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_q     <= read_id[0];
      bypass_hit_q    <= bank_hit[read_id[0]];
      bypass_record_q <= bank_record[read_id[0]];
    end
  end

  // --------------------------------------------------------------------------
  // S3: record capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      if (bypass_hit_q) begin
        read_record_q <= bypass_record_q;
      end else begin
        read_record_q <= macro_rdata[read_bank_q];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (overflow == 2'b00)
        else $error("connection table write buffer overflow, banks %b", overflow);
    end
  end

endmodule
