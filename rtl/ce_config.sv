// ----------------------------------------------------------------------------
// ce_config.sv  Configuration and status registers
// ----------------------------------------------------------------------------

module ce_config
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Access from the update engine
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  // Status sources
  input  logic [5:0]  pending_in_use,
  input  logic        sweep_done,
  input  logic [9:0]  committed_count,

  // Settings
  output logic [7:0]  lookup_timeout,
  output logic [3:0]  lookup_retries,
  output logic [3:0]  default_range,
  output logic [15:0] scrub_interval,
  output logic [31:0] isn_seed,
  output logic        isn_load
);

  logic [7:0]  lookup_timeout_q;
  logic [3:0]  lookup_retries_q;
  logic [3:0]  default_range_q;
  logic [15:0] scrub_interval_q;
  logic [31:0] isn_seed_q;
  logic        isn_load_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_timeout_q <= 8'd64;
      lookup_retries_q <= 4'd3;
      default_range_q <= 4'd12;
      scrub_interval_q <= 16'd512;
      isn_seed_q <= 32'd0;
      isn_load_q <= 1'b0;
    end else begin
      isn_load_q <= write_valid && write_address == CFG_ISN_SEED;
      if (write_valid) begin
        case (write_address)
          CFG_LOOKUP_TIMEOUT: lookup_timeout_q <= write_data[7:0];
          CFG_LOOKUP_RETRIES: lookup_retries_q <= write_data[3:0];
          CFG_DEFAULT_RANGE:  default_range_q <= write_data[3:0];
          CFG_SCRUB_INTERVAL: scrub_interval_q <= write_data[15:0];
          CFG_ISN_SEED:       isn_seed_q <= write_data;
          default: begin
          end
        endcase
      end
    end
  end

  // Revision byte of the identifier, from tie cells
  logic [7:0] revision;
  logic [7:0] revision_q;

  ce_revision #(
    .REVISION (BLOCK_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // The tie cells feed a register rather than the read mux, because the
  // timer takes their outputs as constants and would leave the mux's other
  // inputs as unconstrained endpoints
  always_ff @(posedge clk) begin
    revision_q <= revision;
  end

  // Read mux
  always_comb begin
    case (read_address)
      CFG_ID:             read_data = {BLOCK_IDENTIFIER[31:8], revision_q};
      CFG_LOOKUP_TIMEOUT: read_data = {24'd0, lookup_timeout_q};
      CFG_LOOKUP_RETRIES: read_data = {28'd0, lookup_retries_q};
      CFG_DEFAULT_RANGE:  read_data = {28'd0, default_range_q};
      CFG_SCRUB_INTERVAL: read_data = {16'd0, scrub_interval_q};
      CFG_ISN_SEED:       read_data = isn_seed_q;
      CFG_STATUS:         read_data = {6'd0, committed_count, 7'd0, sweep_done, 2'd0, pending_in_use};
      default:            read_data = 32'd0;
    endcase
  end

  assign lookup_timeout = lookup_timeout_q;
  assign lookup_retries = lookup_retries_q;
  assign default_range = default_range_q;
  assign scrub_interval = scrub_interval_q;
  assign isn_seed = isn_seed_q;
  assign isn_load = isn_load_q;

endmodule
