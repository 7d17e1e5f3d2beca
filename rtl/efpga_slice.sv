// ==========================================================================
// efpga_slice.sv: logic slice with LUTs, carry chain and flops
// ==========================================================================

module efpga_slice
  import efpga_pkg::*;
#(
  parameter bit MEM        = 1'b0,
  parameter int CHAIN_BASE = 0
) (
  input  logic                  cfg_clk,
  input  logic                  user_clock,
  input  logic                  table_clock,
  input  logic                  user_rst,
  input  logic                  fabric_live,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            memory_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SLICE_BITS-1:0] config_next,
  output logic [SLICE_BITS-1:0] config_bits,
  input  logic [3:0][5:0]       lut_inputs,
  input  logic [7:0]            bypass,
  input  logic                  clock_enable,
  input  logic                  set_reset,
  input  logic                  routed_carry_in,
  input  logic                  chain_carry_in,
  output logic                  carry_out,
  output logic [7:0]            registered,
  output logic [1:0][7:0]       registered_feedback,
  output logic [3:0]            combinational
);

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  localparam int TABLE_BITS   = 256;
  localparam int CONTROL_BITS = SLICE_BITS - TABLE_BITS;

  // The chain stores the bits of odd frames inverted (efpga_pkg): the
  // flops hold the stored form, config_bits passes it on to the chain, and
  // the logic reads the true value.
  localparam logic [CHAIN_BITS-1:0]   INVERTED         = stored_inverted(CHAIN_BASE);
  localparam logic [TABLE_BITS-1:0]   TABLE_INVERTED   = INVERTED[TABLE_BITS-1:0];
  localparam logic [CONTROL_BITS-1:0] CONTROL_INVERTED = INVERTED[SLICE_BITS-1:TABLE_BITS];

  logic [3:0][63:0]        truth_table;
  logic [CONTROL_BITS-1:0] control;
  logic [TABLE_BITS-1:0]   table_stored;
  logic [TABLE_BITS-1:0]   table_stored_next;
  logic [CONTROL_BITS-1:0] control_stored;

  always_ff @(posedge cfg_clk) begin
    control_stored <= config_next[SLICE_BITS-1:TABLE_BITS];
  end

  always_ff @(posedge table_clock) begin
    table_stored <= table_stored_next;
  end

  assign config_bits = {control_stored, table_stored};
  assign control     = control_stored ^ CONTROL_INVERTED;
  assign truth_table = table_stored ^ TABLE_INVERTED;

  logic [7:0][1:0] data_select;
  logic [7:0]      initial_value;
  logic [3:0][1:0] out_select;
  logic            ce_used;
  logic            sr_used;
  logic            cin_select;

  for (genvar j = 0; j < 8; j++) begin : gen_flop_field
    assign data_select[j]   = control[3*j +: 2];
    assign initial_value[j] = control[3*j + 2];
  end

  assign out_select = control[31:24];
  assign ce_used    = control[32];
  assign sr_used    = control[33];
  assign cin_select = control[34];

  // ==========================================================================
  // Truth table storage
  // ==========================================================================

  logic srl_mode;

  if (MEM) begin : gen_memory
    logic             ram_mode;
    logic [63:0]      write_select;
    logic [3:0][63:0] ram_next;
    logic [3:0][63:0] srl_next;
    logic [3:0][63:0] user_next;

    // The write address is gated by the mode, so that its decode hangs on
    // gates of its own and not on the LUT D inputs of the fixed paths
    (* keep *) logic [5:0] write_address;

    assign ram_mode      = memory_mode == 2'd1;
    assign srl_mode      = memory_mode == 2'd2;
    assign write_address = lut_inputs[3] & {6{ram_mode}};
    assign write_select  = 64'd1 << write_address;

    for (genvar k = 0; k < 4; k++) begin : gen_lut
      assign ram_next[k]  = (truth_table[k] & ~write_select) | ({64{bypass[2*k]}} & write_select);
      assign srl_next[k]  = {truth_table[k][63:32], truth_table[k][30:0], bypass[2*k]};
      assign user_next[k] = ram_mode ? ram_next[k] : (srl_mode ? srl_next[k] : truth_table[k]);
    end

    // The table clock runs on cfg_clk only while user_rst is high, and for a
    // user write only while it is low, so user_rst alone picks the data.
    // fabric_live would also do, but it comes from a port late in the cycle.
    // The chain's data is already in the stored form; a user write or shift
    // takes the true value into it.
    assign table_stored_next = user_rst ? config_next[TABLE_BITS-1:0] : user_next ^ TABLE_INVERTED;
  end else begin : gen_table
    assign srl_mode          = 1'b0;
    assign table_stored_next = config_next[TABLE_BITS-1:0];
  end

  // ==========================================================================
  // LUT read
  // ==========================================================================

  // Each LUT is an AND-OR under one-hot lines of inputs 1 to 3 (low) and
  // 4 to 6 (high): first along each row of eight table bits, then across
  // the rows. No LUT input then drives more than a few gates, where a mux
  // tree loads the input at its leaves with 32. Lines, rows and outputs
  // are kept, so that synthesis does not rebuild the read as a chain.
  (* keep *) logic [3:0] lut;

  for (genvar k = 0; k < 4; k++) begin : gen_read
    logic [5:0] read_index;

    (* keep *) logic [7:0] low_line;
    (* keep *) logic [7:0] high_line;
    (* keep *) logic [7:0] row;

    // SRL32 reads bits 0 to 31 only
    assign read_index = {lut_inputs[k][5] & ~srl_mode, lut_inputs[k][4:0]};
    assign low_line   = 8'd1 << read_index[2:0];
    assign high_line  = 8'd1 << read_index[5:3];

    for (genvar r = 0; r < 8; r++) begin : gen_row
      assign row[r] = |(truth_table[k][8*r +: 8] & low_line);
    end

    assign lut[k] = |(row & high_line);
  end

  // ==========================================================================
  // Wide-function muxes
  // ==========================================================================

  logic       f7_ab;
  logic       f7_cd;
  logic       f8;
  logic [3:0] wide;

  assign f7_ab = bypass[1] ? lut[1] : lut[0];
  assign f7_cd = bypass[5] ? lut[3] : lut[2];
  assign f8    = bypass[3] ? f7_cd : f7_ab;
  assign wide  = {f8, f7_cd, f8, f7_ab};

  // LUTs that reach the wide result of each position
  logic [3:0][3:0] wide_route;

  assign wide_route[0] = {2'b00, bypass[1], ~bypass[1]};
  assign wide_route[2] = {bypass[5], ~bypass[5], 2'b00};
  assign wide_route[1] = {bypass[3] & bypass[5], bypass[3] & ~bypass[5],
                          ~bypass[3] & bypass[1], ~bypass[3] & ~bypass[1]};
  assign wide_route[3] = wide_route[1];

  // ==========================================================================
  // Carry lookahead and select
  // ==========================================================================

  logic [3:0] propagate;
  logic [3:0] generate_bit;
  logic [3:0] transmit;
  logic [4:0] carry_zero;
  logic [4:0] carry_one;
  logic [3:0] sum_zero;
  logic [3:0] sum_one;
  logic [3:0] sum;

  // Kept so that carry-in reaches the carry-out only through pin A1 of the
  // select cell, whose arc is disabled
  (* keep *) logic carry_in;
  (* keep *) logic carry_out_zero;
  (* keep *) logic carry_out_one;

  // The lookahead takes a | b in place of a ^ b. It gives the same carries
  // and keeps the XOR off the carry path.
  for (genvar k = 0; k < 4; k++) begin : gen_operand
    assign propagate[k]    = lut_inputs[k][0] ^ lut_inputs[k][1];
    assign generate_bit[k] = lut_inputs[k][0] & lut_inputs[k][1];
    assign transmit[k]     = lut_inputs[k][0] | lut_inputs[k][1];
  end

  // Two-level lookahead over the bit pairs 3:2 and 1:0, with the pairs'
  // terms kept so that synthesis builds no ripple chain
  (* keep *) logic high_generate;
  (* keep *) logic high_transmit;
  (* keep *) logic low_generate_zero;
  (* keep *) logic low_generate_one;

  assign high_generate     = generate_bit[3] | (transmit[3] & generate_bit[2]);
  assign high_transmit     = transmit[3] & transmit[2];
  assign low_generate_zero = generate_bit[1] | (transmit[1] & generate_bit[0]);
  assign low_generate_one  = generate_bit[1] | (transmit[1] & transmit[0]);

  assign carry_zero[0] = 1'b0;
  assign carry_zero[1] = generate_bit[0];
  assign carry_zero[2] = low_generate_zero;
  assign carry_zero[3] = generate_bit[2] | (transmit[2] & low_generate_zero);
  assign carry_zero[4] = high_generate | (high_transmit & low_generate_zero);

  assign carry_one[0] = 1'b1;
  assign carry_one[1] = transmit[0];
  assign carry_one[2] = low_generate_one;
  assign carry_one[3] = generate_bit[2] | (transmit[2] & low_generate_one);
  assign carry_one[4] = high_generate | (high_transmit & low_generate_one);

  assign carry_in = cin_select ? routed_carry_in : chain_carry_in;

  assign sum_zero = propagate ^ carry_zero[3:0];
  assign sum_one  = propagate ^ carry_one[3:0];
  assign sum      = carry_in ? sum_one : sum_zero;

  assign carry_out_zero = carry_zero[4];
  assign carry_out_one  = carry_one[4];

  efpga_carry_select u_carry_select (
    .carry_in   (carry_in),
    .carry_one  (carry_out_one),
    .carry_zero (carry_out_zero),
    .carry_out  (carry_out)
  );

  // ==========================================================================
  // Combinational outputs
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : gen_output
    logic selected;

    always_comb begin
      case (out_select[k])
        2'd0:    selected = lut[k];
        2'd1:    selected = wide[k];
        2'd2:    selected = sum[k];
        default: selected = carry_out;
      endcase
    end

    efpga_hold_gate u_hold_gate (
      .data        (selected),
      .fabric_live (fabric_live),
      .held        (combinational[k])
    );
  end

  // ==========================================================================
  // Flops
  // ==========================================================================

  // Controls
  logic load_initial;
  logic load_data;
  logic hold_value;

  assign load_initial = user_rst | (sr_used & set_reset);
  assign load_data    = ~load_initial & (~ce_used | clock_enable);
  assign hold_value   = ~load_initial & ce_used & ~clock_enable;

  // The LUT outputs and carry-in come last, so F7, F8, the data select
  // and the controls are folded into kept enables, and the late signals
  // meet a short AND-OR in front of the flop.
  //
  // The kit's flops have only QN, so every flop stores the complement and
  // its QN pin gives the true value with no inverter behind it. Each flop
  // has three copies to share out the load of its cluster output: copy 0
  // feeds the switch box, copies 1 and 2 the crossbar outputs of slices 0
  // and 1. Every copy holds its own value, so that each has its own gate
  // in front of it. Synthesis keeps every register (set_keep_registers),
  // so the copies stay apart without a keep on the stored value, which
  // would make synthesis build that value from QN with an inverter.
  localparam int COPIES = 3;

  logic [COPIES-1:0][7:0] registered_inverted;

  for (genvar j = 0; j < 8; j++) begin : gen_flop
    localparam int POSITION = j / 2;

    (* keep *) logic [3:0] lut_enable;
    (* keep *) logic       lut_term;
    (* keep *) logic       sum_one_term;
    (* keep *) logic       sum_zero_term;
    (* keep *) logic       sum_term;
    logic [3:0]            pick;
    logic                  bypass_term;

    assign pick = 4'd1 << data_select[j];

    for (genvar m = 0; m < 4; m++) begin : gen_lut_enable
      assign lut_enable[m] = load_data & ((pick[0] & (m == POSITION)) | (pick[1] & wide_route[POSITION][m]));
    end

    assign lut_term      = |(lut & lut_enable);
    assign sum_one_term  = load_data & pick[2] & sum_one[POSITION];
    assign sum_zero_term = load_data & pick[2] & sum_zero[POSITION];
    assign sum_term      = (carry_in & sum_one_term) | (~carry_in & sum_zero_term);
    assign bypass_term   = load_data & pick[3] & bypass[j];

    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
      (* keep *) logic rest_term;
      logic            next;

      assign rest_term = bypass_term
                       | (load_initial & initial_value[j])
                       | (hold_value & ~registered_inverted[c][j]);
      assign next      = lut_term | sum_term | rest_term;

      always_ff @(posedge user_clock) begin
        registered_inverted[c][j] <= ~next;
      end
    end
  end

  assign registered = ~registered_inverted[0];

  for (genvar c = 1; c < COPIES; c++) begin : gen_feedback
    assign registered_feedback[c-1] = ~registered_inverted[c];
  end

endmodule
