// ==========================================================================
// efpga_top.sv: array of eight tiles with configuration top
// ==========================================================================

module efpga_top
  import efpga_pkg::*;
(
  input  logic                   user_clk,
  input  logic                   cfg_clk,
  input  logic                   user_rst_n,
  input  logic                   cfg_rst_n,

  // User ports
  input  logic [127:0]           user_in,
  output logic [127:0]           user_out,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_TILES = N_TILES / 2;
  localparam int SIDE_BITS = TRACKS * N_CLUSTERS;

  // --------------------------------------------------------------------------
  // Register port and controller
  // --------------------------------------------------------------------------

  logic                               control_write;
  logic                               status_write;
  logic                               frame_write;
  logic                               readback_start;
  logic                               readback_read;
  logic [31:0]                        control_value;
  logic [31:0]                        status_value;
  logic [31:0]                        readback_word;
  logic                               user_request;
  logic [N_TILES-1:0]                 tile_enable_request;
  logic                               live;
  logic                               shift_enable;
  logic [N_TILES-1:0][FRAME_BITS-1:0] frame_in;
  logic [N_TILES-1:0][FRAME_BITS-1:0] frame_out;

  efpga_regport u_regport (
    .clock          (cfg_clk),
    .reset_n        (cfg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .control_write  (control_write),
    .status_write   (status_write),
    .frame_write    (frame_write),
    .readback_start (readback_start),
    .readback_read  (readback_read),
    .control_value  (control_value),
    .status_value   (status_value),
    .readback_word  (readback_word)
  );

  efpga_cfg_ctrl u_cfg_ctrl (
    .clock               (cfg_clk),
    .reset_n             (cfg_rst_n),
    .control_write       (control_write),
    .status_write        (status_write),
    .frame_write         (frame_write),
    .readback_start      (readback_start),
    .readback_read       (readback_read),
    .write_data          (reg_wdata),
    .control_value       (control_value),
    .status_value        (status_value),
    .readback_word       (readback_word),
    .user_request        (user_request),
    .tile_enable_request (tile_enable_request),
    .live                (live),
    .shift_enable        (shift_enable),
    .frame_in            (frame_in),
    .frame_out           (frame_out)
  );

  // --------------------------------------------------------------------------
  // Clock roots and I/O blocks
  // --------------------------------------------------------------------------

  logic [N_TILES-1:0] tile_user_clk;
  logic [N_TILES-1:0] tile_cfg_clk;
  logic               user_rst;
  logic               fabric_live;
  logic               output_clear;
  logic [127:0]       south_in;
  logic [127:0]       south_out;

  efpga_clk_root u_clk_root (
    .user_clk            (user_clk),
    .cfg_clk             (cfg_clk),
    .user_rst_n          (user_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .test_mode           (test_mode),
    .user_request        (user_request),
    .tile_enable_request (tile_enable_request),
    .live                (live),
    .shift_enable        (shift_enable),
    .tile_user_clk       (tile_user_clk),
    .tile_cfg_clk        (tile_cfg_clk),
    .user_rst            (user_rst),
    .fabric_live         (fabric_live),
    .output_clear        (output_clear)
  );

  efpga_iob u_iob (
    .clock        (user_clk),
    .user_rst_n   (user_rst_n),
    .output_clear (output_clear),
    .user_in      (user_in),
    .user_out     (user_out),
    .south_in     (south_in),
    .south_out    (south_out)
  );

  // --------------------------------------------------------------------------
  // Tile edges
  // --------------------------------------------------------------------------

  logic [TRACKS-1:0]      tile_south_in  [N_TILES];
  logic [TRACKS-1:0]      tile_south_out [N_TILES];
  logic [TRACKS-1:0]      tile_north_in  [N_TILES];
  logic [TRACKS-1:0]      tile_north_out [N_TILES];
  logic [SIDE_BITS-1:0]   tile_west_in   [N_TILES];
  logic [SIDE_BITS-1:0]   tile_west_out  [N_TILES];
  logic [SIDE_BITS-1:0]   tile_east_in   [N_TILES];
  logic [SIDE_BITS-1:0]   tile_east_out  [N_TILES];
  logic                   tile_carry_in  [N_TILES];
  logic                   tile_carry_out [N_TILES];
  logic [SCAN_CHAINS-1:0] scan_link      [N_TILES + 1];

  // The outgoing wires on the outer edges and the carry-out of the top row
  // are left open.
  for (genvar tile = 0; tile < N_TILES; tile++) begin : gen_edge
    if (tile < ROW_TILES) begin : gen_bottom_row
      assign tile_south_in[tile]              = south_in[TRACKS*tile +: TRACKS];
      assign south_out[TRACKS*tile +: TRACKS] = tile_south_out[tile];
      assign tile_north_in[tile]              = tile_south_out[tile + ROW_TILES];
      assign tile_carry_in[tile]              = 1'b0;
    end else begin : gen_top_row
      assign tile_south_in[tile] = tile_north_out[tile - ROW_TILES];
      assign tile_north_in[tile] = '0;
      assign tile_carry_in[tile] = tile_carry_out[tile - ROW_TILES];
    end

    if (tile % ROW_TILES == 0) begin : gen_west_edge
      assign tile_west_in[tile] = '0;
    end else begin : gen_west_link
      assign tile_west_in[tile] = tile_east_out[tile - 1];
    end

    if (tile % ROW_TILES == ROW_TILES - 1) begin : gen_east_edge
      assign tile_east_in[tile] = '0;
    end else begin : gen_east_link
      assign tile_east_in[tile] = tile_west_out[tile + 1];
    end
  end

  // Scan chains run through tiles 0 to 7. The top's own flops are stitched
  // in by the flow.
  assign scan_link[0] = scan_in;
  assign scan_out     = scan_link[N_TILES];

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  efpga_tile u_tile_0 (
    .user_clk      (tile_user_clk[0]),
    .cfg_clk       (tile_cfg_clk[0]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[0]),
    .cfg_frame_out (frame_out[0]),
    .carry_in      (tile_carry_in[0]),
    .carry_out     (tile_carry_out[0]),
    .s_in          (tile_south_in[0]),
    .n_in          (tile_north_in[0]),
    .s_out         (tile_south_out[0]),
    .n_out         (tile_north_out[0]),
    .w_in          (tile_west_in[0]),
    .e_in          (tile_east_in[0]),
    .w_out         (tile_west_out[0]),
    .e_out         (tile_east_out[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1])
  );

  efpga_tile u_tile_1 (
    .user_clk      (tile_user_clk[1]),
    .cfg_clk       (tile_cfg_clk[1]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[1]),
    .cfg_frame_out (frame_out[1]),
    .carry_in      (tile_carry_in[1]),
    .carry_out     (tile_carry_out[1]),
    .s_in          (tile_south_in[1]),
    .n_in          (tile_north_in[1]),
    .s_out         (tile_south_out[1]),
    .n_out         (tile_north_out[1]),
    .w_in          (tile_west_in[1]),
    .e_in          (tile_east_in[1]),
    .w_out         (tile_west_out[1]),
    .e_out         (tile_east_out[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2])
  );

  efpga_tile u_tile_2 (
    .user_clk      (tile_user_clk[2]),
    .cfg_clk       (tile_cfg_clk[2]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[2]),
    .cfg_frame_out (frame_out[2]),
    .carry_in      (tile_carry_in[2]),
    .carry_out     (tile_carry_out[2]),
    .s_in          (tile_south_in[2]),
    .n_in          (tile_north_in[2]),
    .s_out         (tile_south_out[2]),
    .n_out         (tile_north_out[2]),
    .w_in          (tile_west_in[2]),
    .e_in          (tile_east_in[2]),
    .w_out         (tile_west_out[2]),
    .e_out         (tile_east_out[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_link[3])
  );

  efpga_tile u_tile_3 (
    .user_clk      (tile_user_clk[3]),
    .cfg_clk       (tile_cfg_clk[3]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[3]),
    .cfg_frame_out (frame_out[3]),
    .carry_in      (tile_carry_in[3]),
    .carry_out     (tile_carry_out[3]),
    .s_in          (tile_south_in[3]),
    .n_in          (tile_north_in[3]),
    .s_out         (tile_south_out[3]),
    .n_out         (tile_north_out[3]),
    .w_in          (tile_west_in[3]),
    .e_in          (tile_east_in[3]),
    .w_out         (tile_west_out[3]),
    .e_out         (tile_east_out[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[3]),
    .scan_out      (scan_link[4])
  );

  efpga_tile u_tile_4 (
    .user_clk      (tile_user_clk[4]),
    .cfg_clk       (tile_cfg_clk[4]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[4]),
    .cfg_frame_out (frame_out[4]),
    .carry_in      (tile_carry_in[4]),
    .carry_out     (tile_carry_out[4]),
    .s_in          (tile_south_in[4]),
    .n_in          (tile_north_in[4]),
    .s_out         (tile_south_out[4]),
    .n_out         (tile_north_out[4]),
    .w_in          (tile_west_in[4]),
    .e_in          (tile_east_in[4]),
    .w_out         (tile_west_out[4]),
    .e_out         (tile_east_out[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[4]),
    .scan_out      (scan_link[5])
  );

  efpga_tile u_tile_5 (
    .user_clk      (tile_user_clk[5]),
    .cfg_clk       (tile_cfg_clk[5]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[5]),
    .cfg_frame_out (frame_out[5]),
    .carry_in      (tile_carry_in[5]),
    .carry_out     (tile_carry_out[5]),
    .s_in          (tile_south_in[5]),
    .n_in          (tile_north_in[5]),
    .s_out         (tile_south_out[5]),
    .n_out         (tile_north_out[5]),
    .w_in          (tile_west_in[5]),
    .e_in          (tile_east_in[5]),
    .w_out         (tile_west_out[5]),
    .e_out         (tile_east_out[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[5]),
    .scan_out      (scan_link[6])
  );

  efpga_tile u_tile_6 (
    .user_clk      (tile_user_clk[6]),
    .cfg_clk       (tile_cfg_clk[6]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[6]),
    .cfg_frame_out (frame_out[6]),
    .carry_in      (tile_carry_in[6]),
    .carry_out     (tile_carry_out[6]),
    .s_in          (tile_south_in[6]),
    .n_in          (tile_north_in[6]),
    .s_out         (tile_south_out[6]),
    .n_out         (tile_north_out[6]),
    .w_in          (tile_west_in[6]),
    .e_in          (tile_east_in[6]),
    .w_out         (tile_west_out[6]),
    .e_out         (tile_east_out[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[6]),
    .scan_out      (scan_link[7])
  );

  efpga_tile u_tile_7 (
    .user_clk      (tile_user_clk[7]),
    .cfg_clk       (tile_cfg_clk[7]),
    .user_rst      (user_rst),
    .fabric_live   (fabric_live),
    .cfg_frame_in  (frame_in[7]),
    .cfg_frame_out (frame_out[7]),
    .carry_in      (tile_carry_in[7]),
    .carry_out     (tile_carry_out[7]),
    .s_in          (tile_south_in[7]),
    .n_in          (tile_north_in[7]),
    .s_out         (tile_south_out[7]),
    .n_out         (tile_north_out[7]),
    .w_in          (tile_west_in[7]),
    .e_in          (tile_east_in[7]),
    .w_out         (tile_west_out[7]),
    .e_out         (tile_east_out[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[7]),
    .scan_out      (scan_link[8])
  );

endmodule
