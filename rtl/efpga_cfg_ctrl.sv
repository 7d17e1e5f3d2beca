// ==========================================================================
// efpga_cfg_ctrl.sv: frame staging, shift sequencing and readback
// ==========================================================================

module efpga_cfg_ctrl
  import efpga_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,

  // Register strobes
  input  logic                                control_write,
  input  logic                                status_write,
  input  logic                                frame_write,
  input  logic                                readback_start,
  input  logic                                readback_read,
  input  logic [31:0]                         write_data,

  // Register contents
  output logic [31:0]                         control_value,
  output logic [31:0]                         status_value,
  output logic [31:0]                         readback_word,

  // Mode handshake
  output logic                                user_request,
  output logic [N_TILES-1:0]                  tile_enable_request,
  input  logic                                live,

  // Tile frames
  output logic                                shift_enable,
  output logic [N_TILES-1:0][FRAME_BITS-1:0]  frame_in,
  input  logic [N_TILES-1:0][FRAME_BITS-1:0]  frame_out
);

  localparam int WORD_INDEX_BITS  = $clog2(N_TILES);
  localparam int FRAME_INDEX_BITS = $clog2(CHAIN_DEPTH);

  localparam logic [WORD_INDEX_BITS-1:0]  LAST_WORD  = WORD_INDEX_BITS'(N_TILES - 1);
  localparam logic [FRAME_INDEX_BITS-1:0] LAST_FRAME = FRAME_INDEX_BITS'(CHAIN_DEPTH - 1);

  // --------------------------------------------------------------------------
  // Control and mode
  // --------------------------------------------------------------------------

  logic acknowledge;
  logic configuration_mode;
  logic user_mode;
  logic user_mode_next;
  logic user_entry;
  logic aligned;
  logic start_waiting;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      user_mode           <= 1'b0;
      tile_enable_request <= '0;
    end else if (control_write) begin
      user_mode           <= write_data[0];
      tile_enable_request <= write_data[15:8];
    end
  end

  assign user_mode_next = control_write ? write_data[0] : user_mode;
  assign user_entry     = control_write & write_data[0];

  // The request rises only once the chains stand as loaded, so the tiles
  // never start on a configuration that a readback left rotated.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      user_request <= 1'b0;
    end else begin
      user_request <= user_mode_next & aligned;
    end
  end

  efpga_sync u_sync_acknowledge (
    .clock    (clock),
    .data_in  (live),
    .data_out (acknowledge)
  );

  assign configuration_mode = ~user_mode & ~acknowledge & ~start_waiting;

  // --------------------------------------------------------------------------
  // Transfer qualification
  // --------------------------------------------------------------------------

  logic                        frame_accepted;
  logic                        start_accepted;
  logic                        refused;
  logic [WORD_INDEX_BITS-1:0]  load_word;
  logic [WORD_INDEX_BITS-1:0]  readback_word_index;
  logic [FRAME_INDEX_BITS-1:0] readback_frame;
  logic                        readback_active;
  logic                        load_request;
  logic                        eighth_read;
  logic                        readback_advance;
  logic                        readback_finish;
  logic                        at_last_word;

  assign frame_accepted = frame_write & configuration_mode;
  assign start_accepted = readback_start & configuration_mode;
  assign refused        = (frame_write | readback_start) & ~configuration_mode;

  assign load_request = frame_accepted & (load_word == LAST_WORD);

  // The eighth read of a frame acts on the readback only in configuration
  // mode, because no shift can happen outside it.
  assign at_last_word     = readback_word_index == LAST_WORD;
  assign eighth_read      = readback_read & at_last_word & readback_active & configuration_mode;
  assign readback_advance = eighth_read & (readback_frame != LAST_FRAME);
  assign readback_finish  = eighth_read & (readback_frame == LAST_FRAME);

  // --------------------------------------------------------------------------
  // Staging frame
  // --------------------------------------------------------------------------

  logic [N_TILES-1:0][FRAME_BITS-1:0] staging;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_word <= '0;
    end else if (start_accepted | load_request) begin
      load_word <= '0;
    end else if (frame_accepted) begin
      load_word <= load_word + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staging <= '0;
    end else if (frame_accepted) begin
      staging[load_word] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Shift sequencing
  // --------------------------------------------------------------------------

  logic shift_pending;
  logic recirculate;
  logic user_waiting;
  logic realign_request;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      shift_pending <= 1'b0;
      recirculate   <= 1'b0;
    end else begin
      shift_pending <= load_request | start_accepted | readback_advance | realign_request;
      recirculate   <= start_accepted | readback_advance | realign_request;
    end
  end

  // The reset level closes the gates at once, so a shift pending at the
  // edge that samples the reset does not run.
  assign shift_enable = shift_pending & reset_n;

  for (genvar tile = 0; tile < N_TILES; tile++) begin : gen_frame
    assign frame_in[tile] = recirculate ? frame_out[tile] : staging[tile];
  end

  // --------------------------------------------------------------------------
  // Chain rotation
  // --------------------------------------------------------------------------

  // Recirculating shifts since the last load shift, modulo CHAIN_DEPTH. The
  // count has no reset, so that it survives a configuration reset in
  // mid-readback. Values beyond the last frame from power-up wrap through
  // the register's range and reach 0 like any other.
  logic [FRAME_INDEX_BITS-1:0] rotation;
  logic [FRAME_INDEX_BITS-1:0] rotation_next;
  logic [FRAME_INDEX_BITS-1:0] rotation_step;

  assign rotation_step = (rotation == LAST_FRAME) ? '0 : rotation + 1'b1;

  always_comb begin
    rotation_next = rotation;
    if (shift_enable & ~recirculate) begin
      rotation_next = '0;
    end else if (shift_enable) begin
      rotation_next = rotation_step;
    end
  end

  always_ff @(posedge clock) begin
    rotation <= rotation_next;
  end

  assign aligned = rotation_next == '0;

  // Returning shifts, one per cycle until the chains stand as loaded, with
  // MODE_BUSY high. A START's own shift follows the last of them. A USER
  // write cancels a waiting START, so that no shift follows the request.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= (start_accepted | start_waiting) & ~aligned & ~user_mode_next;
    end
  end

  assign user_waiting    = user_mode_next & ~acknowledge & ~aligned;
  assign realign_request = (start_waiting & ~user_mode_next) | user_waiting;

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------

  logic [N_TILES-1:0][FRAME_BITS-1:0] readback_buffer;
  logic [FRAME_BITS-1:0]              buffer_word;
  logic [FRAME_BITS-1:0]              leaving_word;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      readback_buffer <= '0;
    end else if (shift_pending) begin
      readback_buffer <= frame_out;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      readback_active <= 1'b0;
    end else if (start_accepted) begin
      readback_active <= 1'b1;
    end else if (frame_accepted | readback_finish | user_entry) begin
      readback_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      readback_frame <= '0;
    end else if (start_accepted) begin
      readback_frame <= '0;
    end else if (readback_advance) begin
      readback_frame <= readback_frame + 1'b1;
    end
  end

  // A load shift clears the index when it is asked for, so the next read
  // already addresses tile 0 of the frame that shift captures.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      readback_word_index <= '0;
    end else if (start_accepted | start_waiting | load_request) begin
      readback_word_index <= '0;
    end else if (readback_read & at_last_word) begin
      readback_word_index <= '0;
    end else if (readback_read) begin
      readback_word_index <= readback_word_index + 1'b1;
    end
  end

  // While a shift is pending the buffer is one frame behind, so the read
  // takes the word that the shift will capture.
  assign buffer_word   = readback_buffer[readback_word_index];
  assign leaving_word  = frame_out[readback_word_index];
  assign readback_word = shift_pending ? leaving_word : buffer_word;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic        error;
  logic        mode_busy;
  logic [15:0] frame_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error <= 1'b0;
    end else if (refused) begin
      error <= 1'b1;
    end else if (status_write & write_data[3]) begin
      error <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (load_request) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  assign control_value = {16'h0000, tile_enable_request, 7'h00, user_mode};
  assign mode_busy     = (user_mode ^ acknowledge) | start_waiting;
  assign status_value  = {frame_count, 12'h000, error, readback_active, mode_busy, acknowledge};

endmodule
