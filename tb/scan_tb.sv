// ==========================================================================
// scan_tb.sv: scan shift through every chain of a netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_tb #(
  parameter bit TOP_LEVEL = 1'b1
);

  localparam int  CHAINS         = 8;
  localparam int  CFG_CHAINS     = 6;
  localparam int  TILES          = 8;
  localparam int  SIDE_BITS      = 128;
  localparam int  STREAM_DEPTH   = 65536;
  localparam int  MARGIN         = 32;
  localparam int  PAUSE_PERIODS  = 24;
  localparam int  REPORT_LIMIT   = 5;
  localparam real PERIOD         = 10.0;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic                 user_clk;
  logic                 cfg_clk;
  logic [CHAINS-1:0]    scan_in;
  logic [CHAINS-1:0]    scan_out;

  // top ports
  logic                 user_rst_n;
  logic                 cfg_rst_n;
  logic [127:0]         user_in;
  logic [127:0]         user_out;
  logic                 reg_req;
  logic                 reg_we;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  // tile ports
  logic                 user_rst;
  logic [31:0]          cfg_frame_in;
  logic [31:0]          cfg_frame_out;
  logic                 carry_in;
  logic                 carry_out;
  logic [31:0]          s_in;
  logic [31:0]          n_in;
  logic [31:0]          s_out;
  logic [31:0]          n_out;
  logic [SIDE_BITS-1:0] w_in;
  logic [SIDE_BITS-1:0] e_in;

  // fabric_live and the edge gates' outputs of every tile
  wire [TILES-1:0]                live_pins;
  wire [TILES-1:0][SIDE_BITS-1:0] west_pins;
  wire [TILES-1:0][SIDE_BITS-1:0] east_pins;
  int                             probed_tiles;

  if (TOP_LEVEL) begin : gen_top
    efpga_top dut (
      .user_clk   (user_clk),
      .cfg_clk    (cfg_clk),
      .user_rst_n (user_rst_n),
      .cfg_rst_n  (cfg_rst_n),
      .user_in    (user_in),
      .user_out   (user_out),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );

    assign live_pins[0] = dut.u_tile_0.fabric_live;
    assign live_pins[1] = dut.u_tile_1.fabric_live;
    assign live_pins[2] = dut.u_tile_2.fabric_live;
    assign live_pins[3] = dut.u_tile_3.fabric_live;
    assign live_pins[4] = dut.u_tile_4.fabric_live;
    assign live_pins[5] = dut.u_tile_5.fabric_live;
    assign live_pins[6] = dut.u_tile_6.fabric_live;
    assign live_pins[7] = dut.u_tile_7.fabric_live;

    assign west_pins[0] = dut.u_tile_0.w_out;
    assign west_pins[1] = dut.u_tile_1.w_out;
    assign west_pins[2] = dut.u_tile_2.w_out;
    assign west_pins[3] = dut.u_tile_3.w_out;
    assign west_pins[4] = dut.u_tile_4.w_out;
    assign west_pins[5] = dut.u_tile_5.w_out;
    assign west_pins[6] = dut.u_tile_6.w_out;
    assign west_pins[7] = dut.u_tile_7.w_out;

    assign east_pins[0] = dut.u_tile_0.e_out;
    assign east_pins[1] = dut.u_tile_1.e_out;
    assign east_pins[2] = dut.u_tile_2.e_out;
    assign east_pins[3] = dut.u_tile_3.e_out;
    assign east_pins[4] = dut.u_tile_4.e_out;
    assign east_pins[5] = dut.u_tile_5.e_out;
    assign east_pins[6] = dut.u_tile_6.e_out;
    assign east_pins[7] = dut.u_tile_7.e_out;

    assign probed_tiles = TILES;
  end else begin : gen_tile
    // The top holds fabric_live low in test mode
    efpga_tile dut (
      .user_clk      (user_clk),
      .cfg_clk       (cfg_clk),
      .user_rst      (user_rst),
      .fabric_live   (1'b0),
      .cfg_frame_in  (cfg_frame_in),
      .cfg_frame_out (cfg_frame_out),
      .carry_in      (carry_in),
      .carry_out     (carry_out),
      .s_in          (s_in),
      .n_in          (n_in),
      .s_out         (s_out),
      .n_out         (n_out),
      .w_in          (w_in),
      .e_in          (e_in),
      .w_out         (west_pins[0]),
      .e_out         (east_pins[0]),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );

    assign live_pins    = '0;
    assign probed_tiles = 1;
  end

  // ========================================================================
  // Chain streams
  // ========================================================================

  // Each chain takes its own stream: zeros, a single marker bit,
  // alternating bits, pairs, then a pseudo-random run, each section one
  // chain long so that every pattern fills the whole chain once.
  int unsigned seed;
  int          progress;
  int          netlist_length [CHAINS];
  int          netlist_invert [CHAINS];
  int          marker_index   [CHAINS];
  int          stream_end     [CHAINS];
  bit          stream_bits    [CHAINS][STREAM_DEPTH];
  int          cfg_end;
  int          user_end;
  int          cfg_pause_at;
  int          user_pause_at;
  bit          ready;

  function automatic bit in_cfg_group(input int chain);
    return chain < CFG_CHAINS;
  endfunction

  initial begin
    int unsigned lfsr;
    int          section;
    int          index;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("progress=%d", progress)) begin
      progress = 0;
    end
    cfg_end = 0;
    user_end = 0;
    cfg_pause_at = 0;
    user_pause_at = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      netlist_length[chain] = 0;
      netlist_invert[chain] = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), netlist_length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), netlist_invert[chain])
          || netlist_length[chain] < 1 || netlist_invert[chain] > 1) begin
        $display("SCAN FAIL chain %0d has no length or polarity from the netlist", chain);
        $finish;
      end

      section = netlist_length[chain] + MARGIN;
      marker_index[chain] = section;
      stream_end[chain] = 5 * section + 1;
      if (stream_end[chain] + PAUSE_PERIODS >= STREAM_DEPTH) begin
        $display("SCAN FAIL chain %0d of %0d flops is longer than the bench allows",
                 chain, netlist_length[chain]);
        $finish;
      end

      for (index = 0; index < STREAM_DEPTH; index++) begin
        stream_bits[chain][index] = 1'b0;
      end
      stream_bits[chain][marker_index[chain]] = 1'b1;
      lfsr = seed * 32'h9E37_79B9 + chain + 1;
      if (lfsr == 0) begin
        lfsr = 1;
      end
      for (index = 1; index <= 3 * section; index++) begin
        case ((index - 1) / section)
          0: stream_bits[chain][section + index] = 1'((index + chain) % 2);
          1: stream_bits[chain][section + index] = 1'(((index + chain) / 2) % 2);
          default: begin
            lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
            stream_bits[chain][section + index] = lfsr[0];
          end
        endcase
      end

      // each clock stops once with its chains full of alternating bits
      if (in_cfg_group(chain)) begin
        cfg_end = (stream_end[chain] > cfg_end) ? stream_end[chain] : cfg_end;
        cfg_pause_at = (2 * section > cfg_pause_at) ? 2 * section : cfg_pause_at;
      end else begin
        user_end = (stream_end[chain] > user_end) ? stream_end[chain] : user_end;
        user_pause_at = (2 * section > user_pause_at) ? 2 * section : user_pause_at;
      end
    end
    ready = 1'b1;
  end

  // ========================================================================
  // Clocks
  // ========================================================================

  // Both clocks run at 10 ns, user_clk a quarter period ahead of cfg_clk.
  // A memory bit that took a user_clk edge would shift early and shorten
  // its chain, and each clock stops for a while as the other runs on.
  int  cfg_rises;
  int  user_rises;
  bit  cfg_done;
  bit  user_done;

  initial begin
    cfg_clk = 1'b0;
    cfg_rises = 0;
    wait (ready);
    #(PERIOD / 2.0);
    forever begin
      if (cfg_rises == cfg_pause_at) begin
        #(PAUSE_PERIODS * PERIOD);
      end
      cfg_clk = 1'b1;
      cfg_rises++;
      #(PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    user_clk = 1'b0;
    user_rises = 0;
    wait (ready);
    #(PERIOD / 4.0);
    forever begin
      if (user_rises == user_pause_at) begin
        #(PAUSE_PERIODS * PERIOD);
      end
      user_clk = 1'b1;
      user_rises++;
      #(PERIOD / 2.0);
      user_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // ========================================================================
  // Shift and compare
  // ========================================================================

  int  measured_length [CHAINS];
  bit  measured_invert [CHAINS];
  bit  marker_seen     [CHAINS];
  bit  unknown_start   [CHAINS];
  int  mismatches      [CHAINS];
  int  compared        [CHAINS];
  int  gate_errors;
  int  gate_checks;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = 0;
      measured_invert[chain] = 1'b0;
      marker_seen[chain] = 1'b0;
      unknown_start[chain] = 1'b0;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    gate_errors = 0;
    gate_checks = 0;
    scan_in = '0;
  end

  // After rising edge number `rise` (counted from 1), scan_out holds the bit
  // that entered at rise - length + 1, inverted once for each inversion.
  task automatic observe(input int chain, input int rise);
    int   edge_index;
    int   source;
    logic value;
    logic expected;

    edge_index = rise - 1;
    value = scan_out[chain];

    if (edge_index == marker_index[chain] - 1) begin
      measured_invert[chain] = value;
      unknown_start[chain] = $isunknown(value);
    end else if (edge_index >= marker_index[chain] && !marker_seen[chain]) begin
      if (value !== logic'(measured_invert[chain])) begin
        marker_seen[chain] = 1'b1;
        measured_length[chain] = edge_index - marker_index[chain] + 1;
      end
    end

    source = edge_index + 1 - netlist_length[chain];
    if (edge_index >= marker_index[chain] - 1 && source < STREAM_DEPTH) begin
      expected = stream_bits[chain][source] ^ netlist_invert[chain][0];
      compared[chain]++;
      if (value !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT) begin
          $display("MISMATCH %0.1f ns: scan_out[%0d] after edge %0d is %b, expected %b",
                   $realtime, chain, rise, value, expected);
        end
      end
    end

    if (edge_index + 1 < STREAM_DEPTH) begin
      scan_in[chain] = stream_bits[chain][edge_index + 1];
    end
  endtask

  task automatic check_gates();
    for (int tile = 0; tile < probed_tiles; tile++) begin
      gate_checks++;
      if (live_pins[tile] !== 1'b0 || west_pins[tile] !== '0 || east_pins[tile] !== '0) begin
        gate_errors++;
        if (gate_errors <= REPORT_LIMIT) begin
          $display("MISMATCH %0.1f ns: tile %0d fabric_live %b, w_out %h, e_out %h in test mode",
                   $realtime, tile, live_pins[tile], west_pins[tile], east_pins[tile]);
        end
      end
    end
  endtask

  always @(negedge cfg_clk) begin
    if (progress > 0 && cfg_rises % progress == 0) begin
      $display("PROGRESS cfg_clk edge %0d of %0d at %0.1f ns", cfg_rises, cfg_end, $realtime);
    end
    if (cfg_rises > 0) begin
      for (int chain = 0; chain < CFG_CHAINS; chain++) begin
        observe(chain, cfg_rises);
      end
      check_gates();
      cfg_frame_in = $urandom;
      reg_req      = 1'($urandom);
      reg_we       = 1'($urandom);
      reg_addr     = 16'($urandom);
      reg_wdata    = $urandom;
      cfg_rst_n    = 1'($urandom);
      cfg_done     = cfg_rises >= cfg_end;
    end
  end

  always @(negedge user_clk) begin
    if (user_rises > 0) begin
      for (int chain = CFG_CHAINS; chain < CHAINS; chain++) begin
        observe(chain, user_rises);
      end
      check_gates();
      user_in    = {$urandom, $urandom, $urandom, $urandom};
      user_rst_n = 1'($urandom);
      user_rst   = 1'($urandom);
      carry_in   = 1'($urandom);
      s_in       = $urandom;
      n_in       = $urandom;
      w_in       = {$urandom, $urandom, $urandom, $urandom};
      e_in       = {$urandom, $urandom, $urandom, $urandom};
      user_done  = user_rises >= user_end;
    end
  end

  // ========================================================================
  // Verdict
  // ========================================================================

  initial begin
    bit failed;

    cfg_frame_in = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    cfg_rst_n    = 1'b0;
    user_in      = '0;
    user_rst_n   = 1'b0;
    user_rst     = 1'b1;
    carry_in     = 1'b0;
    s_in         = '0;
    n_in         = '0;
    w_in         = '0;
    e_in         = '0;
    cfg_done     = 1'b0;
    user_done    = 1'b0;

    wait (ready);
    $display("RUN scan shift of %s: user_clk and cfg_clk at %0.1f ns, seed %0d",
             TOP_LEVEL ? "efpga_top" : "efpga_tile", PERIOD, seed);
    wait (cfg_done && user_done);
    #(PERIOD);

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: netlist %0d flops, measured %0d, inversion %0d measured %0d, %0d of %0d bits wrong",
               chain, in_cfg_group(chain) ? "cfg_clk " : "user_clk", netlist_length[chain],
               measured_length[chain], netlist_invert[chain], measured_invert[chain],
               mismatches[chain], compared[chain]);
      if (unknown_start[chain]) begin
        $display("chain %0d: scan_out unknown after the leading zeros", chain);
        failed = 1'b1;
      end
      if (!marker_seen[chain] || measured_length[chain] != netlist_length[chain]
          || measured_invert[chain] != netlist_invert[chain][0] || mismatches[chain] != 0
          || compared[chain] == 0) begin
        failed = 1'b1;
      end
    end
    $display("gates: %0d tile samples, %0d with fabric_live or an edge gate open", gate_checks, gate_errors);
    if (gate_errors != 0 || gate_checks == 0) begin
      failed = 1'b1;
    end
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  initial begin
    wait (ready);
    #((2 * (cfg_end + user_end) + 4 * PAUSE_PERIODS) * PERIOD);
    $display("SCAN FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
