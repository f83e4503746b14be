// ----------------------------------------------------------------------------
// ce_desc_fifo.sv  Descriptor FIFO with the port register as head
// ----------------------------------------------------------------------------

module ce_desc_fifo #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic         desc_valid,
  output logic [255:0] desc_data,
  input  logic         desc_ready,
  output logic         popped
);

  // The head register is one of the DEPTH entries and drives the port
  // directly. It is never clock gated, because it is a port register.
  localparam int STORAGE = DEPTH - 1;
  localparam int POINTER = $clog2(STORAGE);
  localparam int COUNT   = $clog2(STORAGE + 1);

  logic [POINTER-1:0] write_pointer_q;
  logic [POINTER-1:0] read_pointer_q;
  logic [COUNT-1:0]   storage_count_q;
  logic               storage_empty;
  logic               head_open;
  logic               head_from_storage;
  logic               head_from_push;
  logic               storage_write;
  logic [255:0]       storage_head;

  assign popped            = desc_valid && desc_ready;
  assign head_open         = !desc_valid || desc_ready;
  assign storage_empty     = storage_count_q == '0;
  assign head_from_storage = head_open && !storage_empty;
  assign head_from_push    = head_open && storage_empty && push;
  assign storage_write     = push && !head_from_push;

  // --------------------------------------------------------------------------
  // Storage entries, each on its own gated clock
  // --------------------------------------------------------------------------

  logic [STORAGE-1:0][255:0] entry_data;

  for (genvar entry = 0; entry < STORAGE; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;

    ce_icg u_icg (
      .clk         (clk),
      .enable      (storage_write && write_pointer_q == POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign storage_head = entry_data[read_pointer_q];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  function automatic logic [POINTER-1:0] next_pointer(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(STORAGE - 1)) ? '0 : pointer + POINTER'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      storage_count_q <= '0;
    end else begin
      if (storage_write) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (head_from_storage) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      if (storage_write && !head_from_storage) begin
        storage_count_q <= storage_count_q + COUNT'(1);
      end else if (head_from_storage && !storage_write) begin
        storage_count_q <= storage_count_q - COUNT'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (port_rst) begin
      desc_valid <= 1'b0;
    end else if (head_open) begin
      desc_valid <= !storage_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_storage || head_from_push) begin
      desc_data <= storage_empty ? push_data : storage_head;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(storage_write && !head_from_storage && storage_count_q == COUNT'(STORAGE)))
        else $error("descriptor FIFO overflow");
    end
    if (rst) begin
      assert (!popped)
        else $error("descriptor taken in reset");
    end
  end

endmodule
