// ==========================================================================
// efpga_tb.sv: self-checking array testbench driven by generated cases
// ==========================================================================

`timescale 1ns / 1ps

module efpga_tb;

  import efpga_pkg::*;

  // ========================================================================
  // Case memories
  // ========================================================================

  localparam int COMMAND_DEPTH = 16384;
  localparam int VECTOR_DEPTH  = 8192;
  localparam int WORD_DEPTH    = 65536;
  localparam int TEXT_DEPTH    = 16384;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_IDLE       = 8'h03;
  localparam logic [7:0] OP_POLL       = 8'h04;
  localparam logic [7:0] OP_CFG_RESET  = 8'h05;
  localparam logic [7:0] OP_USER_RESET = 8'h06;
  localparam logic [7:0] OP_START      = 8'h07;
  localparam logic [7:0] OP_STOP       = 8'h08;
  localparam logic [7:0] OP_WAIT       = 8'h09;
  localparam logic [7:0] OP_LOAD       = 8'h0A;
  localparam logic [7:0] OP_READBACK   = 8'h0B;
  localparam logic [7:0] OP_FIGURE     = 8'h0C;
  localparam logic [7:0] OP_NOTE       = 8'h0D;
  localparam logic [7:0] OP_USER_CHECK = 8'h0E;
  localparam logic [7:0] OP_WATCHDOG   = 8'h0F;

  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0002;
  localparam logic [15:0] ADDRESS_FRAME_DATA    = 16'h0010;
  localparam logic [15:0] ADDRESS_READBACK_DATA = 16'h0012;

  logic [127:0] command_memory [0:COMMAND_DEPTH-1];
  logic [391:0] vector_memory  [0:VECTOR_DEPTH-1];
  logic [31:0]  word_memory    [0:WORD_DEPTH-1];
  logic [7:0]   text_memory    [0:TEXT_DEPTH-1];

  // ========================================================================
  // Design under test
  // ========================================================================

  logic                   user_clk;
  logic                   cfg_clk;
  logic                   user_rst_n;
  logic                   cfg_rst_n;
  logic [127:0]           user_in;
  logic [127:0]           user_out;
  logic                   reg_req;
  logic                   reg_we;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ========================================================================
  // Run state
  // ========================================================================

  string test_name;
  real   user_period;
  real   watchdog_ns;
  int    errors;
  int    reported;
  bit    finished;

  int    reads_checked;
  int    words_checked;
  int    outputs_checked;
  int    zero_checked;
  int    ack_checked;
  int    stall_cycles;
  int    cfg_cycles;

  bit                 outputs_settled;
  logic [N_TILES-1:0] tiles_started;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) begin
      $display("MISMATCH %0.3f ns: %s", $realtime, message);
      reported++;
    end
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================

  // The configuration clock runs at an odd picosecond offset so that no edge
  // of it ever meets a user clock edge or a stimulus time of the user side.
  initial begin
    cfg_clk = 1'b0;
    #0.301;
    forever begin
      #2.0 cfg_clk = ~cfg_clk;
    end
  end

  // Bulk loads and readbacks may stop the user clock low, since the user
  // domain is idle in configuration mode and its edges cost most of the
  // simulation time there. It restarts one cycle after the last transfer.
  bit user_clock_paused;

  initial begin
    user_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", user_period)) begin
      user_period = 0.952;
    end
    forever begin
      #(user_period / 2.0) user_clk = ~user_clk;
      if (!user_clk && user_clock_paused) begin
        wait (!user_clock_paused);
      end
    end
  end

  // ========================================================================
  // User side
  // ========================================================================

  localparam int PHASE_ZERO = 0;
  localparam int PHASE_FREE = 1;

  int      user_phase;
  bit      stream_armed;
  realtime stream_time;
  int      stream_base;
  int      stream_count;
  int      stream_edges;
  int      stream_entry;
  bit      stop_armed;
  realtime stop_time;
  int      stop_edges;
  int      user_reset_request;
  int      user_reset_left;
  logic    stream_reset_n;

  initial begin
    logic [391:0] entry;
    logic [127:0] expected;
    logic [127:0] mask;
    logic [127:0] drive_in;
    logic         drive_reset_n;
    int           index;
    bit           compare;

    user_in = '0;
    user_rst_n = 1'b0;
    user_reset_left = 1000000;
    drive_in = '0;
    drive_reset_n = 1'b1;
    forever begin
      @(posedge user_clk);
      if (stream_armed && $realtime > stream_time) begin
        stream_edges++;
      end
      if (stop_armed && $realtime > stop_time) begin
        stop_edges++;
      end

      // user mode ends on the third edge after the request falls
      if (stop_armed && stop_edges >= 3) begin
        stop_armed = 1'b0;
        stream_armed = 1'b0;
        user_phase = PHASE_ZERO;
      end

      compare = 1'b0;
      expected = '0;
      mask = '1;
      if (stream_armed && stream_edges > 0) begin
        index = stream_edges - 3;
        if (index < 0) begin
          entry = vector_memory[stream_base];
          drive_in = entry[383:256];
          drive_reset_n = entry[384];
          compare = 1'b1;
        end else if (index < stream_count) begin
          entry = vector_memory[stream_base + index];
          stream_entry = index;
          expected = entry[255:128];
          mask = entry[127:0];
          drive_in = entry[383:256];
          drive_reset_n = entry[384];
          compare = 1'b1;
        end else begin
          stream_entry = stream_count;
          user_phase = PHASE_FREE;
        end
      end else if (user_phase == PHASE_ZERO) begin
        compare = 1'b1;
      end

      if (user_reset_request > 0) begin
        user_reset_left = user_reset_request;
        user_reset_request = 0;
      end

      #(user_period / 4.0);
      user_in = drive_in;
      if (user_reset_left > 0) begin
        user_rst_n = 1'b0;
        user_reset_left--;
      end else begin
        user_rst_n = drive_reset_n;
      end

      #(user_period / 4.0);
      if (compare) begin
        if (((user_out ^ expected) & mask) !== '0) begin
          fail($sformatf("user_out %h expected %h mask %h (stream entry %0d)",
                         user_out, expected, mask, stream_edges - 3));
        end else if (mask == '1 && expected == '0) begin
          zero_checked++;
        end else begin
          outputs_checked++;
        end
      end
    end
  end

  // ========================================================================
  // Configuration side
  // ========================================================================

  localparam int ARM_NONE   = 0;
  localparam int ARM_STREAM = 1;
  localparam int ARM_STOP   = 2;

  int arm;
  bit reset_asserted;
  bit reset_first;
  bit ack_known;

  // every cycle: reg_ack after reset, reg_rdata outside reads
  always @(negedge cfg_clk) begin
    if (ack_known && !reset_first) begin
      if (reset_asserted) begin
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high during the configuration reset");
        end
      end else if (reg_ack !== 1'b1) begin
        fail("reg_ack low outside the configuration reset");
      end
      ack_checked++;
      if (!(reg_req && !reg_we && reg_ack) && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h outside a read", reg_rdata));
      end
    end
  end

  task automatic next_cycle();
    @(posedge cfg_clk);
    cfg_cycles++;
    #1.0;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output realtime done);
    int waited;
    waited = 0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      stall_cycles++;
      if (waited > 64) begin
        fail("transfer not acknowledged");
        break;
      end
      next_cycle();
    end
    read_data = reg_rdata;
    @(posedge cfg_clk);
    cfg_cycles++;
    done = $realtime;

    // arm the user side on the completing edge itself
    if (arm == ARM_STREAM) begin
      stream_time = done;
      stream_edges = 0;
      stream_entry = -1;
      stream_armed = 1'b1;
      user_phase = PHASE_FREE;
    end else if (arm == ARM_STOP && !stop_armed) begin
      stop_time = done;
      stop_edges = 0;
      stop_armed = 1'b1;
    end
    arm = ARM_NONE;
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    realtime     done;
    transfer(1'b0, address, 32'h0, value, done);
    if (((value ^ expected) & mask) !== 32'h0) begin
      fail($sformatf("%s read %04h gave %h expected %h mask %h", what, address, value, expected, mask));
    end
    reads_checked++;
  endtask

  task automatic print_note(input int offset);
    string text;
    text = "";
    for (int index = offset; index < TEXT_DEPTH && text_memory[index] != 8'h00; index++) begin
      text = $sformatf("%s%c", text, text_memory[index]);
    end
    $display("%s", text);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("CHECKED %s: %0d register reads, %0d readback and load words, %0d user_out cycles compared, %0d zero cycles, %0d ack cycles",
             test_name, reads_checked, words_checked, outputs_checked, zero_checked, ack_checked);
    $display("FIGURE cycles %0d", cfg_cycles);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("mismatches in run %s", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ========================================================================
  // Sequencer
  // ========================================================================

  initial begin
    logic [127:0] command;
    logic [7:0]   operation;
    logic [23:0]  argument;
    logic [31:0]  data;
    logic [31:0]  expected;
    logic [31:0]  mask;
    logic [31:0]  value;
    realtime      done;
    int           pointer;
    int           count;
    bit           matched;

    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_rst_n = 1'b0;
    user_phase = PHASE_FREE;
    watchdog_ns = 100000.0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $error("no +test given");
      $finish;
    end
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      command_memory[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, "_cmd.hex"}, command_memory);
    $readmemh({"tests/cases/", test_name, "_vec.hex"}, vector_memory);
    $readmemh({"tests/cases/", test_name, "_word.hex"}, word_memory);
    $readmemh({"tests/cases/", test_name, "_text.hex"}, text_memory);
    if (command_memory[0][127:120] != OP_WATCHDOG) begin
      $display("BENCH FAIL case files for %s missing or unreadable", test_name);
      $error("case files missing");
      $finish;
    end
    $display("RUN %s with user_clk %0.3f ns, cfg_clk 4.000 ns", test_name, user_period);

    pointer = 0;
    next_cycle();
    forever begin
      command = command_memory[pointer];
      pointer++;
      operation = command[127:120];
      argument = command[119:96];
      data = command[95:64];
      expected = command[63:32];
      mask = command[31:0];
      case (operation)
        OP_END: begin
          finish_run();
          forever begin
            next_cycle();
          end
        end

        OP_WATCHDOG: begin
          watchdog_ns = real'(argument) * 1000.0;
        end

        OP_NOTE: begin
          print_note(int'(argument));
        end

        OP_WRITE: begin
          transfer(1'b1, argument[15:0], data, value, done);
        end

        OP_READ: begin
          check_read(argument[15:0], expected, mask, "register");
        end

        OP_IDLE: begin
          for (int index = 0; index < int'(argument); index++) begin
            next_cycle();
          end
        end

        OP_POLL: begin
          matched = 1'b0;
          for (int index = 0; index < int'(data) && !matched; index++) begin
            transfer(1'b0, argument[15:0], 32'h0, value, done);
            matched = ((value ^ expected) & mask) === 32'h0;
          end
          if (!matched) begin
            fail($sformatf("poll of %04h never gave %h mask %h (last %h)", argument[15:0], expected, mask, value));
          end
          reads_checked++;
        end

        OP_CFG_RESET: begin
          // the request is dropped in the first reset cycle, whose edge is
          // where the reset takes effect
          cfg_rst_n = 1'b0;
          reset_first = 1'b1;
          @(posedge cfg_clk);
          cfg_cycles++;
          reset_first = 1'b0;
          reset_asserted = 1'b1;
          ack_known = 1'b1;
          if ((stream_armed || user_phase == PHASE_FREE) && !stop_armed) begin
            stop_time = $realtime;
            stop_edges = 0;
            stop_armed = 1'b1;
          end
          #1.0;
          for (int index = 1; index < int'(argument); index++) begin
            if (data[0]) begin
              reg_req = 1'b1;
              reg_we = index[0];
              reg_addr = index[0] ? ADDRESS_CONTROL : ADDRESS_READBACK_DATA;
              reg_wdata = 32'h0000_FF01;
            end
            next_cycle();
          end
          reg_req = 1'b0;
          reg_we = 1'b0;
          reg_addr = '0;
          reg_wdata = '0;
          cfg_rst_n = 1'b1;
          @(posedge cfg_clk);
          cfg_cycles++;
          reset_asserted = 1'b0;
          outputs_settled = 1'b1;
          #1.0;
        end

        OP_USER_RESET: begin
          user_reset_request = int'(argument);
        end

        OP_START: begin
          stream_base = int'(expected);
          stream_count = int'(mask);
          arm = ARM_STREAM;
          transfer(1'b1, ADDRESS_CONTROL, data, value, done);
          tiles_started |= data[15:8];
        end

        OP_STOP: begin
          arm = ARM_STOP;
          transfer(1'b1, ADDRESS_CONTROL, data, value, done);
        end

        OP_WAIT: begin
          count = 0;
          while (stream_armed && stream_entry < int'(argument)) begin
            next_cycle();
            count++;
            if (count > 100000) begin
              fail("stream never reached its entry");
              break;
            end
          end
        end

        OP_USER_CHECK: begin
          user_phase = int'(argument);
          if (argument == 0) begin
            stream_armed = 1'b0;
          end
        end

        OP_LOAD: begin
          user_clock_paused = mask[0];
          stall_cycles = 0;
          for (int index = 0; index < int'(argument); index++) begin
            transfer(1'b1, ADDRESS_FRAME_DATA, word_memory[int'(data) + index], value, done);
          end
          words_checked += int'(argument);
          user_clock_paused = 1'b0;
        end

        OP_READBACK: begin
          user_clock_paused = mask[0];
          for (int index = 0; index < int'(argument); index++) begin
            transfer(1'b0, ADDRESS_READBACK_DATA, 32'h0, value, done);
            if (value !== word_memory[int'(data) + index]) begin
              fail($sformatf("readback word %0d (frame %0d tile %0d) gave %h expected %h",
                             index, index / 8, index % 8, value, word_memory[int'(data) + index]));
            end
          end
          words_checked += int'(argument);
          user_clock_paused = 1'b0;
        end

        OP_FIGURE: begin
          case (argument)
            24'd1: $display("FIGURE virus_start_ns %0.3f", $realtime);
            24'd2: $display("FIGURE virus_end_ns %0.3f", $realtime);
            24'd3: $display("FIGURE idle_start_ns %0.3f", $realtime);
            24'd4: $display("FIGURE idle_end_ns %0.3f", $realtime);
            24'd5: $display("FIGURE cfg_stall_cycles %0d", stall_cycles);
            default: fail("unknown figure");
          endcase
        end

        default: begin
          fail($sformatf("unknown command %h at %0d", operation, pointer - 1));
          finish_run();
        end
      endcase
    end
  end

  // ========================================================================
  // Unknown outputs
  // ========================================================================

  // From the end of the power-up reset the register port may never be x or
  // z, in reset or out of it, and user_out only where the tiles behind it
  // are known. Only a four-state simulator can fail this check.
  //
  // A tile whose user clock has never run keeps the power-up state of its
  // slice flops, so user_out is exempt in user mode until every tile has
  // run once. scan_out is left out: in a netlist it is the last register of
  // its chain, such as a readback buffer word that holds the chains'
  // power-up contents, and it is judged in the scan shift simulation.
  initial begin
    tiles_started = '0;
  end

  always @(negedge cfg_clk) begin
    if (outputs_settled && $isunknown({reg_ack, reg_rdata})) begin
      fail($sformatf("unknown output: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  always @(negedge user_clk) begin
    if (outputs_settled && (user_phase == PHASE_ZERO || tiles_started == '1) && $isunknown(user_out)) begin
      fail($sformatf("unknown output: user_out %h", user_out));
    end
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  initial begin
    #1000.0;
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    if (!finished) begin
      $display("BENCH FAIL watchdog at %0.3f ns in run %s", $realtime, test_name);
      $error("watchdog");
      $finish;
    end
  end

endmodule
