// ==========================================================================
// efpga_slice.sv: logic slice with LUTs, carry chain and flops
// ==========================================================================

module efpga_slice
  import efpga_pkg::*;
#(
  parameter bit MEM = 1'b0
) (
  input  logic                  cfg_clk,
  input  logic                  user_clock,
  input  logic                  table_clock,
  input  logic                  user_rst,
  input  logic                  fabric_live,
  input  logic [1:0]            memory_mode,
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
  output logic [3:0]            combinational
);

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  localparam int TABLE_BITS   = 256;
  localparam int CONTROL_BITS = SLICE_BITS - TABLE_BITS;

  logic [3:0][63:0]        truth_table;
  logic [3:0][63:0]        table_next;
  logic [CONTROL_BITS-1:0] control;

  always_ff @(posedge cfg_clk) begin
    control <= config_next[SLICE_BITS-1:TABLE_BITS];
  end

  always_ff @(posedge table_clock) begin
    truth_table <= table_next;
  end

  assign config_bits = {control, truth_table};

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

    assign ram_mode     = memory_mode == 2'd1;
    assign srl_mode     = memory_mode == 2'd2;
    assign write_select = 64'd1 << lut_inputs[3];

    for (genvar k = 0; k < 4; k++) begin : gen_lut
      assign ram_next[k]  = (truth_table[k] & ~write_select) | ({64{bypass[2*k]}} & write_select);
      assign srl_next[k]  = {truth_table[k][63:32], truth_table[k][30:0], bypass[2*k]};
      assign user_next[k] = ram_mode ? ram_next[k] : (srl_mode ? srl_next[k] : truth_table[k]);
    end

    // The table clock runs on cfg_clk only while user_rst is high, and for a
    // user write only while it is low, so user_rst alone picks the data.
    // fabric_live would also do, but it comes from a port late in the cycle.
    assign table_next = user_rst ? config_next[TABLE_BITS-1:0] : user_next;
  end else begin : gen_table
    assign srl_mode   = 1'b0;
    assign table_next = config_next[TABLE_BITS-1:0];
  end

  // ==========================================================================
  // LUT read
  // ==========================================================================

  // Input 1 switches the leaf muxes and input 6 the root mux, so the last
  // inputs have the shortest path to the F7 and F8 muxes.
  function automatic logic read_lut(input logic [63:0] contents, input logic [5:0] index);
    logic [63:0] node;
    node = contents;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        node[i] = index[level] ? node[2*i + 1] : node[2*i];
      end
    end
    return node[0];
  endfunction

  logic [3:0] lut;

  for (genvar k = 0; k < 4; k++) begin : gen_read
    logic [5:0] read_index;

    // SRL32 reads bits 0 to 31 only
    assign read_index = {lut_inputs[k][5] & ~srl_mode, lut_inputs[k][4:0]};
    assign lut[k]     = read_lut(truth_table[k], read_index);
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

  // ==========================================================================
  // Carry lookahead and select
  // ==========================================================================

  logic [3:0] propagate;
  logic [3:0] generate_bit;
  logic [4:0] carry_zero;
  logic [4:0] carry_one;
  logic [3:0] sum;

  // Kept so that carry-in reaches the carry-out only through pin A1 of the
  // select cell, whose arc is disabled
  (* keep *) logic carry_in;
  (* keep *) logic carry_out_zero;
  (* keep *) logic carry_out_one;

  for (genvar k = 0; k < 4; k++) begin : gen_operand
    assign propagate[k]    = lut_inputs[k][0] ^ lut_inputs[k][1];
    assign generate_bit[k] = lut_inputs[k][0] & lut_inputs[k][1];
  end

  assign carry_zero[0] = 1'b0;
  assign carry_zero[1] = generate_bit[0];
  assign carry_zero[2] = generate_bit[1]
                       | (propagate[1] & generate_bit[0]);
  assign carry_zero[3] = generate_bit[2]
                       | (propagate[2] & generate_bit[1])
                       | (&propagate[2:1] & generate_bit[0]);
  assign carry_zero[4] = generate_bit[3]
                       | (propagate[3] & generate_bit[2])
                       | (&propagate[3:2] & generate_bit[1])
                       | (&propagate[3:1] & generate_bit[0]);

  assign carry_one[0] = 1'b1;
  assign carry_one[1] = carry_zero[1] | propagate[0];
  assign carry_one[2] = carry_zero[2] | (&propagate[1:0]);
  assign carry_one[3] = carry_zero[3] | (&propagate[2:0]);
  assign carry_one[4] = carry_zero[4] | (&propagate[3:0]);

  assign carry_in = cin_select ? routed_carry_in : chain_carry_in;

  for (genvar k = 0; k < 4; k++) begin : gen_sum
    assign sum[k] = carry_in ? (propagate[k] ^ carry_one[k]) : (propagate[k] ^ carry_zero[k]);
  end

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

  logic [7:0] flop_data;

  for (genvar j = 0; j < 8; j++) begin : gen_flop_data
    always_comb begin
      case (data_select[j])
        2'd0:    flop_data[j] = lut[j / 2];
        2'd1:    flop_data[j] = wide[j / 2];
        2'd2:    flop_data[j] = sum[j / 2];
        default: flop_data[j] = bypass[j];
      endcase
    end
  end

  always_ff @(posedge user_clock) begin
    if (user_rst || (sr_used && set_reset)) begin
      registered <= initial_value;
    end else if (!ce_used || clock_enable) begin
      registered <= flop_data;
    end
  end

endmodule
