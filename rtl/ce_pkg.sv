// ----------------------------------------------------------------------------
// ce_pkg.sv  Shared types and constants of the engine
// ----------------------------------------------------------------------------

package ce_pkg;

  // --------------------------------------------------------------------------
  // Request and descriptor codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] OPCODE_OPEN  = 2'b01;
  localparam logic [1:0] OPCODE_CLOSE = 2'b10;

  localparam logic [3:0] STATUS_OK         = 4'd0;
  localparam logic [3:0] STATUS_NO_ID      = 4'd1;
  localparam logic [3:0] STATUS_NO_PATH    = 4'd2;
  localparam logic [3:0] STATUS_NO_ROUTE   = 4'd3;
  localparam logic [3:0] STATUS_BUSY       = 4'd4;
  localparam logic [3:0] STATUS_NOT_OPEN   = 4'd5;
  localparam logic [3:0] STATUS_TENANT     = 4'd6;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd7;

  // --------------------------------------------------------------------------
  // Pipeline slot
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_OPEN   = 2'd0;
  localparam logic [1:0] KIND_CLOSE  = 2'd1;
  localparam logic [1:0] KIND_REJECT = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  opcode;
    logic [3:0]  status;
    logic [15:0] tenant;
    logic [19:0] tag;
    logic [23:0] dest;
  } slot_t;

  // --------------------------------------------------------------------------
  // Control-plane codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] CP_FILL       = 4'd1;
  localparam logic [3:0] CP_UPDATE     = 4'd2;
  localparam logic [3:0] CP_INVALIDATE = 4'd3;
  localparam logic [3:0] CP_CFG_WRITE  = 4'd4;
  localparam logic [3:0] CP_CFG_READ   = 4'd5;
  localparam logic [3:0] CP_LOOKUP     = 4'd8;
  localparam logic [3:0] CP_CFG_DATA   = 4'd9;
  localparam logic [3:0] CP_EVENT      = 4'd10;

  localparam logic [3:0] EVENT_CORE_RESET      = 4'd0;
  localparam logic [3:0] EVENT_MALFORMED       = 4'd2;
  localparam logic [3:0] EVENT_LOOKUP_GIVEN_UP = 4'd3;
  localparam logic [3:0] EVENT_BUMP_HELD       = 4'd4;

  // --------------------------------------------------------------------------
  // Configuration map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  CFG_ID             = 8'h00;
  localparam logic [7:0]  CFG_LOOKUP_TIMEOUT = 8'h01;
  localparam logic [7:0]  CFG_LOOKUP_RETRIES = 8'h02;
  localparam logic [7:0]  CFG_DEFAULT_RANGE  = 8'h03;
  localparam logic [7:0]  CFG_SCRUB_INTERVAL = 8'h04;
  localparam logic [7:0]  CFG_ISN_SEED       = 8'h05;
  localparam logic [7:0]  CFG_STATUS         = 8'h06;

  // The identifier's low byte is the revision, built from tie cells that a
  // metal-only change can reconnect (ce_revision)
  localparam logic [31:0] BLOCK_IDENTIFIER   = 32'h4345_0002;
  localparam logic [7:0]  BLOCK_REVISION     = BLOCK_IDENTIFIER[7:0];

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------

  // Tag word, per way w at bits 32w+31:32w: valid [31], tag [30:15], version [14:0]
  localparam int WAY_VALID_BIT = 31;
  localparam int WAY_TAG_LSB   = 15;

  // Generation word: range exponent [18:15], version [14:0]
  localparam int GEN_BITS = 19;

  // Descriptor FIFO entries, which is also the credit count
  localparam int DESC_DEPTH = 10;

  // Version bumps allowed in one scrub pass
  localparam logic [13:0] BUMP_CAP = 14'h3fff;

  function automatic logic [7:0] set_of(input logic [23:0] dest);
    set_of = dest[7:0] ^ dest[15:8] ^ dest[23:16];
  endfunction

endpackage
