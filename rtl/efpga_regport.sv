// ==========================================================================
// efpga_regport.sv: register port decode and read data
// ==========================================================================

module efpga_regport
  import efpga_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register strobes
  output logic        control_write,
  output logic        status_write,
  output logic        frame_write,
  output logic        readback_start,
  output logic        readback_read,

  // Register contents
  input  logic [31:0] control_value,
  input  logic [31:0] status_value,
  input  logic [31:0] readback_word
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ID_ADDRESS             = 16'h0000;
  localparam logic [15:0] PARAMS_ADDRESS         = 16'h0001;
  localparam logic [15:0] CONTROL_ADDRESS        = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS         = 16'h0003;
  localparam logic [15:0] FRAME_DATA_ADDRESS     = 16'h0010;
  localparam logic [15:0] READBACK_START_ADDRESS = 16'h0011;
  localparam logic [15:0] READBACK_DATA_ADDRESS  = 16'h0012;

  localparam logic [31:0] ID_VALUE     = 32'h4546_5041;
  localparam logic [31:0] PARAMS_VALUE = {16'(CHAIN_DEPTH), 8'(N_CLUSTERS), 8'(N_TILES)};

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  logic acknowledge;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= 1'b1;
    end
  end

  // The reset level also masks the acknowledge, so no transfer completes at
  // the edge that samples the reset and reg_ack is 0 from time zero.
  assign reg_ack = acknowledge & reset_n;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic write_transfer;
  logic read_transfer;

  assign write_transfer = reg_req & reg_ack & reg_we;
  assign read_transfer  = reg_req & reg_ack & ~reg_we;

  assign control_write  = write_transfer & (reg_addr == CONTROL_ADDRESS);
  assign status_write   = write_transfer & (reg_addr == STATUS_ADDRESS);
  assign frame_write    = write_transfer & (reg_addr == FRAME_DATA_ADDRESS);
  assign readback_start = write_transfer & (reg_addr == READBACK_START_ADDRESS);
  assign readback_read  = read_transfer & (reg_addr == READBACK_DATA_ADDRESS);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ID_ADDRESS:            read_value = ID_VALUE;
      PARAMS_ADDRESS:        read_value = PARAMS_VALUE;
      CONTROL_ADDRESS:       read_value = control_value;
      STATUS_ADDRESS:        read_value = status_value;
      READBACK_DATA_ADDRESS: read_value = readback_word;
      default:               read_value = '0;
    endcase
  end

  assign reg_rdata = read_transfer ? read_value : '0;

endmodule
