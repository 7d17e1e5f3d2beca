# efpga_tile_user.sdc: hand-off view written by make views
# libraries: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -corner SS, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -corner SS, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -corner SS, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -corner SS, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz -corner SS, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz -corner SS, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib -corner SS, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz -corner FF, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib -corner FF, asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz -corner FF, asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib -corner FF, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz -corner FF, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz -corner FF, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib -corner FF
###############################################################################
# Created by write_sdc
###############################################################################
current_design efpga_tile
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name user_clk -period 869.0000 [get_ports {user_clk}]
set_clock_uncertainty -setup 30.0000 user_clk
set_clock_uncertainty -hold 8.0000 user_clk
set_propagated_clock [get_clocks {user_clk}]
create_clock -name cfg_clk -period 4000.0000 
set_clock_uncertainty -setup 30.0000 cfg_clk
set_clock_uncertainty -hold 8.0000 cfg_clk
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {carry_in}]
set_input_delay 521.4000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {carry_in}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[0]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[10]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[11]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[12]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[13]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[14]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[15]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[16]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[17]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[18]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[19]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[1]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[20]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[21]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[22]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[23]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[24]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[25]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[26]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[27]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[28]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[29]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[2]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[30]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[31]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[3]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[4]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[5]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[6]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[7]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[8]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_in[9]}]
set_input_delay 2000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[0]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[100]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[100]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[101]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[101]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[102]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[102]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[103]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[103]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[104]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[104]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[105]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[105]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[106]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[106]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[107]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[107]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[108]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[108]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[109]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[109]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[10]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[110]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[110]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[111]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[111]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[112]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[112]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[113]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[113]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[114]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[114]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[115]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[115]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[116]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[116]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[117]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[117]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[118]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[118]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[119]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[119]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[11]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[120]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[120]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[121]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[121]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[122]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[122]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[123]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[123]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[124]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[124]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[125]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[125]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[126]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[126]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[127]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[127]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[12]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[13]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[14]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[15]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[16]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[17]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[18]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[19]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[1]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[20]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[21]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[22]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[23]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[24]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[25]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[26]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[27]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[28]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[29]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[2]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[30]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[31]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[32]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[33]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[34]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[35]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[36]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[37]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[38]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[39]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[3]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[40]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[40]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[41]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[41]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[42]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[42]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[43]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[43]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[44]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[44]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[45]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[45]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[46]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[46]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[47]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[47]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[48]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[48]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[49]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[49]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[4]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[50]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[50]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[51]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[51]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[52]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[52]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[53]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[53]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[54]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[54]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[55]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[55]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[56]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[56]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[57]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[57]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[58]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[58]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[59]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[59]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[5]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[60]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[60]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[61]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[61]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[62]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[62]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[63]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[63]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[64]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[64]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[65]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[65]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[66]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[66]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[67]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[67]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[68]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[68]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[69]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[69]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[6]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[70]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[70]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[71]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[71]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[72]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[72]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[73]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[73]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[74]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[74]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[75]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[75]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[76]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[76]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[77]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[77]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[78]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[78]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[79]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[79]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[7]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[80]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[80]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[81]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[81]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[82]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[82]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[83]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[83]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[84]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[84]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[85]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[85]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[86]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[86]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[87]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[87]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[88]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[88]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[89]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[89]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[8]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[90]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[90]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[91]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[91]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[92]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[92]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[93]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[93]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[94]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[94]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[95]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[95]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[96]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[96]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[97]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[97]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[98]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[98]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[99]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[99]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[9]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {fabric_live}]
set_input_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {fabric_live}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[0]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[10]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[11]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[12]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[13]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[14]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[15]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[16]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[17]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[18]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[19]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[1]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[20]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[21]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[22]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[23]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[24]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[25]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[26]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[27]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[28]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[29]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[2]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[30]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[31]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[3]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[4]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[5]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[6]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[7]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[8]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[9]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[0]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[10]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[11]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[12]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[13]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[14]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[15]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[16]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[17]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[18]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[19]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[1]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[20]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[21]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[22]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[23]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[24]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[25]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[26]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[27]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[28]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[29]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[2]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[30]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[31]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[3]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[4]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[5]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[6]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[7]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[8]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[9]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[2]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[3]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[4]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_in[5]}]
set_input_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {user_rst}]
set_input_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {user_rst}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[0]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[100]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[100]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[101]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[101]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[102]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[102]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[103]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[103]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[104]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[104]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[105]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[105]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[106]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[106]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[107]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[107]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[108]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[108]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[109]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[109]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[10]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[110]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[110]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[111]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[111]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[112]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[112]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[113]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[113]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[114]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[114]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[115]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[115]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[116]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[116]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[117]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[117]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[118]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[118]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[119]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[119]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[11]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[120]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[120]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[121]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[121]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[122]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[122]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[123]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[123]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[124]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[124]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[125]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[125]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[126]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[126]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[127]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[127]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[12]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[13]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[14]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[15]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[16]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[17]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[18]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[19]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[1]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[20]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[21]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[22]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[23]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[24]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[25]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[26]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[27]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[28]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[29]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[2]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[30]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[31]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[32]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[33]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[34]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[35]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[36]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[37]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[38]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[39]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[3]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[40]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[40]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[41]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[41]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[42]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[42]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[43]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[43]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[44]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[44]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[45]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[45]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[46]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[46]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[47]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[47]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[48]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[48]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[49]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[49]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[4]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[50]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[50]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[51]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[51]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[52]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[52]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[53]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[53]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[54]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[54]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[55]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[55]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[56]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[56]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[57]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[57]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[58]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[58]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[59]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[59]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[5]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[60]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[60]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[61]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[61]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[62]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[62]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[63]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[63]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[64]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[64]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[65]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[65]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[66]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[66]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[67]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[67]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[68]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[68]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[69]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[69]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[6]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[70]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[70]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[71]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[71]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[72]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[72]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[73]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[73]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[74]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[74]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[75]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[75]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[76]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[76]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[77]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[77]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[78]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[78]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[79]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[79]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[7]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[80]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[80]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[81]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[81]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[82]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[82]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[83]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[83]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[84]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[84]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[85]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[85]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[86]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[86]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[87]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[87]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[88]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[88]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[89]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[89]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[8]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[90]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[90]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[91]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[91]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[92]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[92]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[93]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[93]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[94]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[94]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[95]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[95]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[96]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[96]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[97]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[97]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[98]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[98]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[99]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[99]}]
set_input_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[9]}]
set_input_delay 356.2900 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {carry_out}]
set_output_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {carry_out}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[0]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[10]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[11]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[12]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[13]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[14]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[15]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[16]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[17]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[18]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[19]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[1]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[20]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[21]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[22]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[23]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[24]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[25]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[26]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[27]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[28]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[29]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[2]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[30]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[31]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[3]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[4]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[5]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[6]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[7]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[8]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {cfg_frame_out[9]}]
set_output_delay 2400.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {cfg_frame_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[0]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[100]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[100]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[101]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[101]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[102]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[102]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[103]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[103]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[104]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[104]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[105]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[105]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[106]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[106]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[107]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[107]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[108]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[108]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[109]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[109]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[10]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[110]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[110]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[111]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[111]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[112]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[112]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[113]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[113]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[114]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[114]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[115]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[115]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[116]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[116]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[117]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[117]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[118]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[118]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[119]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[119]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[11]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[120]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[120]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[121]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[121]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[122]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[122]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[123]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[123]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[124]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[124]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[125]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[125]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[126]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[126]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[127]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[127]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[12]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[13]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[14]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[15]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[16]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[17]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[18]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[19]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[1]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[20]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[21]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[22]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[23]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[24]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[25]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[26]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[27]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[28]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[29]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[2]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[30]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[31]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[32]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[33]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[34]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[35]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[36]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[37]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[38]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[39]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[3]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[40]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[40]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[41]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[41]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[42]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[42]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[43]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[43]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[44]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[44]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[45]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[45]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[46]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[46]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[47]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[47]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[48]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[48]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[49]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[49]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[4]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[50]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[50]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[51]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[51]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[52]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[52]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[53]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[53]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[54]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[54]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[55]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[55]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[56]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[56]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[57]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[57]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[58]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[58]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[59]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[59]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[5]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[60]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[60]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[61]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[61]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[62]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[62]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[63]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[63]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[64]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[64]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[65]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[65]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[66]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[66]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[67]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[67]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[68]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[68]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[69]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[69]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[6]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[70]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[70]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[71]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[71]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[72]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[72]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[73]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[73]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[74]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[74]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[75]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[75]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[76]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[76]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[77]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[77]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[78]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[78]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[79]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[79]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[7]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[80]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[80]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[81]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[81]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[82]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[82]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[83]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[83]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[84]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[84]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[85]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[85]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[86]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[86]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[87]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[87]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[88]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[88]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[89]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[89]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[8]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[90]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[90]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[91]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[91]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[92]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[92]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[93]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[93]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[94]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[94]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[95]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[95]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[96]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[96]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[97]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[97]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[98]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[98]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[99]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[99]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[9]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {e_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[0]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[10]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[11]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[12]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[13]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[14]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[15]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[16]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[17]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[18]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[19]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[1]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[20]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[21]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[22]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[23]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[24]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[25]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[26]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[27]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[28]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[29]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[2]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[30]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[31]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[3]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[4]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[5]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[6]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[7]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[8]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[9]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {n_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[0]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[10]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[11]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[12]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[13]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[14]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[15]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[16]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[17]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[18]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[19]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[1]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[20]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[21]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[22]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[23]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[24]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[25]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[26]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[27]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[28]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[29]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[2]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[30]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[31]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[3]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[4]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[5]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[6]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[7]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[8]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[9]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {s_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[2]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[3]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[4]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay [get_ports {scan_out[5]}]
set_output_delay 1600.0000 -clock [get_clocks {cfg_clk}] -max -add_delay [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 347.6000 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[0]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[100]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[100]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[101]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[101]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[102]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[102]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[103]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[103]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[104]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[104]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[105]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[105]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[106]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[106]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[107]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[107]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[108]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[108]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[109]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[109]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[10]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[110]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[110]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[111]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[111]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[112]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[112]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[113]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[113]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[114]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[114]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[115]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[115]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[116]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[116]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[117]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[117]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[118]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[118]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[119]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[119]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[11]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[120]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[120]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[121]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[121]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[122]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[122]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[123]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[123]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[124]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[124]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[125]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[125]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[126]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[126]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[127]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[127]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[12]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[13]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[14]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[15]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[16]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[17]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[18]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[19]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[1]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[20]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[21]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[22]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[23]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[24]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[25]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[26]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[27]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[28]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[29]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[2]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[30]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[31]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[32]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[33]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[34]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[35]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[36]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[37]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[38]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[39]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[3]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[40]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[40]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[41]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[41]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[42]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[42]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[43]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[43]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[44]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[44]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[45]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[45]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[46]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[46]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[47]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[47]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[48]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[48]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[49]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[49]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[4]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[50]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[50]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[51]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[51]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[52]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[52]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[53]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[53]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[54]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[54]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[55]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[55]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[56]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[56]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[57]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[57]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[58]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[58]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[59]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[59]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[5]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[60]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[60]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[61]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[61]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[62]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[62]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[63]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[63]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[64]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[64]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[65]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[65]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[66]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[66]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[67]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[67]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[68]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[68]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[69]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[69]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[6]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[70]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[70]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[71]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[71]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[72]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[72]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[73]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[73]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[74]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[74]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[75]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[75]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[76]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[76]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[77]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[77]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[78]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[78]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[79]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[79]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[7]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[80]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[80]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[81]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[81]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[82]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[82]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[83]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[83]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[84]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[84]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[85]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[85]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[86]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[86]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[87]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[87]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[88]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[88]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[89]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[89]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[8]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[90]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[90]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[91]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[91]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[92]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[92]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[93]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[93]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[94]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[94]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[95]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[95]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[96]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[96]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[97]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[97]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[98]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[98]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[99]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[99]}]
set_output_delay 0.0000 -clock [get_clocks {user_clk}] -min -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[9]}]
set_output_delay 512.7100 -clock [get_clocks {user_clk}] -max -add_delay -reference_pin [get_pins {gen_cluster[0].u_cluster.gen_slice[0].u_slice.table_stored[102]$_DFF_P_/CLK}] [get_ports {w_out[9]}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[0].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[0].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[10].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[10].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[11].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[11].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[12].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[12].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[13].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[13].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[14].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[14].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[15].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[15].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[16].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[16].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[17].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[17].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[18].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[18].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[19].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[19].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[1].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[1].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[20].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[20].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[21].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[21].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[22].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[22].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[23].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[23].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[24].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[24].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[25].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[25].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[26].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[26].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[27].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[27].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[28].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[28].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[29].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[29].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[2].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[2].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[30].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[30].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[31].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[31].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[3].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[3].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[4].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[4].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[5].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[5].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[6].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[6].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[7].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[7].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[8].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[8].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[9].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].gen_edge[9].u_west_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[0].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[0].u_cluster.gen_slice[1].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[0].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[10].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[11].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[12].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[13].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[14].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[15].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[16].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[17].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[18].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[19].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[1].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[20].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[21].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[22].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[23].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[2].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[35].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[36].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[37].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[38].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[39].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[3].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[40].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[41].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[42].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[43].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[44].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[45].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[46].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[47].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[48].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[49].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[4].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[50].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[51].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[52].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[53].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[54].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[55].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[56].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[57].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[58].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[5].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[6].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[7].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[8].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[0].u_cluster.u_xbar.gen_output[9].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[0].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[0].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[10].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[10].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[11].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[11].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[12].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[12].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[13].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[13].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[14].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[14].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[15].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[15].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[16].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[16].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[17].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[17].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[18].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[18].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[19].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[19].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[1].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[1].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[20].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[20].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[21].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[21].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[22].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[22].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[23].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[23].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[24].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[24].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[25].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[25].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[26].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[26].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[27].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[27].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[28].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[28].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[29].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[29].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[2].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[2].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[30].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[30].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[31].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[31].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[3].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[3].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[4].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[4].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[5].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[5].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[6].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[6].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[7].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[7].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[8].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[8].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[9].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].gen_edge[9].u_west_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[0].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[1].u_cluster.gen_slice[1].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[0].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[10].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[11].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[12].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[13].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[14].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[15].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[16].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[17].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[18].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[19].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[1].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[20].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[21].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[22].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[23].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[2].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[35].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[36].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[37].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[38].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[39].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[3].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[40].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[41].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[42].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[43].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[44].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[45].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[46].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[47].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[48].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[49].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[4].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[50].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[51].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[52].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[53].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[54].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[55].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[56].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[57].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[58].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[5].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[6].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[7].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[8].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[1].u_cluster.u_xbar.gen_output[9].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[0].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[0].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[10].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[10].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[11].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[11].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[12].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[12].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[13].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[13].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[14].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[14].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[15].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[15].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[16].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[16].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[17].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[17].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[18].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[18].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[19].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[19].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[1].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[1].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[20].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[20].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[21].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[21].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[22].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[22].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[23].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[23].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[24].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[24].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[25].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[25].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[26].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[26].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[27].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[27].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[28].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[28].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[29].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[29].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[2].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[2].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[30].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[30].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[31].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[31].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[3].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[3].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[4].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[4].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[5].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[5].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[6].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[6].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[7].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[7].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[8].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[8].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[9].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].gen_edge[9].u_west_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[0].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[2].u_cluster.gen_slice[1].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[0].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[10].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[11].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[12].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[13].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[14].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[15].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[16].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[17].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[18].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[19].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[1].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[20].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[21].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[22].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[23].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[2].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[35].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[36].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[37].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[38].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[39].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[3].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[40].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[41].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[42].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[43].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[44].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[45].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[46].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[47].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[48].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[49].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[4].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[50].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[51].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[52].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[53].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[54].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[55].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[56].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[57].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[58].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[5].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[6].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[7].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[8].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[2].u_cluster.u_xbar.gen_output[9].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[0].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[0].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[10].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[10].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[11].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[11].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[12].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[12].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[13].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[13].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[14].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[14].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[15].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[15].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[16].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[16].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[17].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[17].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[18].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[18].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[19].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[19].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[1].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[1].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[20].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[20].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[21].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[21].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[22].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[22].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[23].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[23].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[24].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[24].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[25].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[25].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[26].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[26].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[27].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[27].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[28].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[28].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[29].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[29].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[2].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[2].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[30].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[30].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[31].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[31].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[3].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[3].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[4].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[4].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[5].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[5].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[6].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[6].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[7].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[7].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[8].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[8].u_west_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[9].u_east_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].gen_edge[9].u_west_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[0].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[0].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[1].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[2].u_hold_gate.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {B} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.gen_output[3].u_hold_gate.u_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {gen_cluster[3].u_cluster.gen_slice[1].u_slice.u_carry_select.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[0].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[10].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[11].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[12].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[13].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[14].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[15].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[16].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[17].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[18].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[19].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[1].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[20].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[21].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[22].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[23].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[2].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[35].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[36].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[37].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[38].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[39].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[3].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[40].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[41].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[42].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[43].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[44].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[45].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[46].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[47].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[48].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[49].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[4].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[50].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[51].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[52].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[53].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[54].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[55].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[56].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[57].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[58].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[5].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[6].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[7].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[8].gen_join.u_lut_join.u_cell}]
set_disable_timing -from {A} -to {Y} [get_cells {gen_cluster[3].u_cluster.u_xbar.gen_output[9].gen_join.u_lut_join.u_cell}]
set_min_delay\
    -from [list [get_ports {e_in[0]}]\
           [get_ports {e_in[100]}]\
           [get_ports {e_in[101]}]\
           [get_ports {e_in[102]}]\
           [get_ports {e_in[103]}]\
           [get_ports {e_in[104]}]\
           [get_ports {e_in[105]}]\
           [get_ports {e_in[106]}]\
           [get_ports {e_in[107]}]\
           [get_ports {e_in[108]}]\
           [get_ports {e_in[109]}]\
           [get_ports {e_in[10]}]\
           [get_ports {e_in[110]}]\
           [get_ports {e_in[111]}]\
           [get_ports {e_in[112]}]\
           [get_ports {e_in[113]}]\
           [get_ports {e_in[114]}]\
           [get_ports {e_in[115]}]\
           [get_ports {e_in[116]}]\
           [get_ports {e_in[117]}]\
           [get_ports {e_in[118]}]\
           [get_ports {e_in[119]}]\
           [get_ports {e_in[11]}]\
           [get_ports {e_in[120]}]\
           [get_ports {e_in[121]}]\
           [get_ports {e_in[122]}]\
           [get_ports {e_in[123]}]\
           [get_ports {e_in[124]}]\
           [get_ports {e_in[125]}]\
           [get_ports {e_in[126]}]\
           [get_ports {e_in[127]}]\
           [get_ports {e_in[12]}]\
           [get_ports {e_in[13]}]\
           [get_ports {e_in[14]}]\
           [get_ports {e_in[15]}]\
           [get_ports {e_in[16]}]\
           [get_ports {e_in[17]}]\
           [get_ports {e_in[18]}]\
           [get_ports {e_in[19]}]\
           [get_ports {e_in[1]}]\
           [get_ports {e_in[20]}]\
           [get_ports {e_in[21]}]\
           [get_ports {e_in[22]}]\
           [get_ports {e_in[23]}]\
           [get_ports {e_in[24]}]\
           [get_ports {e_in[25]}]\
           [get_ports {e_in[26]}]\
           [get_ports {e_in[27]}]\
           [get_ports {e_in[28]}]\
           [get_ports {e_in[29]}]\
           [get_ports {e_in[2]}]\
           [get_ports {e_in[30]}]\
           [get_ports {e_in[31]}]\
           [get_ports {e_in[32]}]\
           [get_ports {e_in[33]}]\
           [get_ports {e_in[34]}]\
           [get_ports {e_in[35]}]\
           [get_ports {e_in[36]}]\
           [get_ports {e_in[37]}]\
           [get_ports {e_in[38]}]\
           [get_ports {e_in[39]}]\
           [get_ports {e_in[3]}]\
           [get_ports {e_in[40]}]\
           [get_ports {e_in[41]}]\
           [get_ports {e_in[42]}]\
           [get_ports {e_in[43]}]\
           [get_ports {e_in[44]}]\
           [get_ports {e_in[45]}]\
           [get_ports {e_in[46]}]\
           [get_ports {e_in[47]}]\
           [get_ports {e_in[48]}]\
           [get_ports {e_in[49]}]\
           [get_ports {e_in[4]}]\
           [get_ports {e_in[50]}]\
           [get_ports {e_in[51]}]\
           [get_ports {e_in[52]}]\
           [get_ports {e_in[53]}]\
           [get_ports {e_in[54]}]\
           [get_ports {e_in[55]}]\
           [get_ports {e_in[56]}]\
           [get_ports {e_in[57]}]\
           [get_ports {e_in[58]}]\
           [get_ports {e_in[59]}]\
           [get_ports {e_in[5]}]\
           [get_ports {e_in[60]}]\
           [get_ports {e_in[61]}]\
           [get_ports {e_in[62]}]\
           [get_ports {e_in[63]}]\
           [get_ports {e_in[64]}]\
           [get_ports {e_in[65]}]\
           [get_ports {e_in[66]}]\
           [get_ports {e_in[67]}]\
           [get_ports {e_in[68]}]\
           [get_ports {e_in[69]}]\
           [get_ports {e_in[6]}]\
           [get_ports {e_in[70]}]\
           [get_ports {e_in[71]}]\
           [get_ports {e_in[72]}]\
           [get_ports {e_in[73]}]\
           [get_ports {e_in[74]}]\
           [get_ports {e_in[75]}]\
           [get_ports {e_in[76]}]\
           [get_ports {e_in[77]}]\
           [get_ports {e_in[78]}]\
           [get_ports {e_in[79]}]\
           [get_ports {e_in[7]}]\
           [get_ports {e_in[80]}]\
           [get_ports {e_in[81]}]\
           [get_ports {e_in[82]}]\
           [get_ports {e_in[83]}]\
           [get_ports {e_in[84]}]\
           [get_ports {e_in[85]}]\
           [get_ports {e_in[86]}]\
           [get_ports {e_in[87]}]\
           [get_ports {e_in[88]}]\
           [get_ports {e_in[89]}]\
           [get_ports {e_in[8]}]\
           [get_ports {e_in[90]}]\
           [get_ports {e_in[91]}]\
           [get_ports {e_in[92]}]\
           [get_ports {e_in[93]}]\
           [get_ports {e_in[94]}]\
           [get_ports {e_in[95]}]\
           [get_ports {e_in[96]}]\
           [get_ports {e_in[97]}]\
           [get_ports {e_in[98]}]\
           [get_ports {e_in[99]}]\
           [get_ports {e_in[9]}]\
           [get_ports {n_in[0]}]\
           [get_ports {n_in[10]}]\
           [get_ports {n_in[11]}]\
           [get_ports {n_in[12]}]\
           [get_ports {n_in[13]}]\
           [get_ports {n_in[14]}]\
           [get_ports {n_in[15]}]\
           [get_ports {n_in[16]}]\
           [get_ports {n_in[17]}]\
           [get_ports {n_in[18]}]\
           [get_ports {n_in[19]}]\
           [get_ports {n_in[1]}]\
           [get_ports {n_in[20]}]\
           [get_ports {n_in[21]}]\
           [get_ports {n_in[22]}]\
           [get_ports {n_in[23]}]\
           [get_ports {n_in[24]}]\
           [get_ports {n_in[25]}]\
           [get_ports {n_in[26]}]\
           [get_ports {n_in[27]}]\
           [get_ports {n_in[28]}]\
           [get_ports {n_in[29]}]\
           [get_ports {n_in[2]}]\
           [get_ports {n_in[30]}]\
           [get_ports {n_in[31]}]\
           [get_ports {n_in[3]}]\
           [get_ports {n_in[4]}]\
           [get_ports {n_in[5]}]\
           [get_ports {n_in[6]}]\
           [get_ports {n_in[7]}]\
           [get_ports {n_in[8]}]\
           [get_ports {n_in[9]}]\
           [get_ports {s_in[0]}]\
           [get_ports {s_in[10]}]\
           [get_ports {s_in[11]}]\
           [get_ports {s_in[12]}]\
           [get_ports {s_in[13]}]\
           [get_ports {s_in[14]}]\
           [get_ports {s_in[15]}]\
           [get_ports {s_in[16]}]\
           [get_ports {s_in[17]}]\
           [get_ports {s_in[18]}]\
           [get_ports {s_in[19]}]\
           [get_ports {s_in[1]}]\
           [get_ports {s_in[20]}]\
           [get_ports {s_in[21]}]\
           [get_ports {s_in[22]}]\
           [get_ports {s_in[23]}]\
           [get_ports {s_in[24]}]\
           [get_ports {s_in[25]}]\
           [get_ports {s_in[26]}]\
           [get_ports {s_in[27]}]\
           [get_ports {s_in[28]}]\
           [get_ports {s_in[29]}]\
           [get_ports {s_in[2]}]\
           [get_ports {s_in[30]}]\
           [get_ports {s_in[31]}]\
           [get_ports {s_in[3]}]\
           [get_ports {s_in[4]}]\
           [get_ports {s_in[5]}]\
           [get_ports {s_in[6]}]\
           [get_ports {s_in[7]}]\
           [get_ports {s_in[8]}]\
           [get_ports {s_in[9]}]\
           [get_ports {w_in[0]}]\
           [get_ports {w_in[100]}]\
           [get_ports {w_in[101]}]\
           [get_ports {w_in[102]}]\
           [get_ports {w_in[103]}]\
           [get_ports {w_in[104]}]\
           [get_ports {w_in[105]}]\
           [get_ports {w_in[106]}]\
           [get_ports {w_in[107]}]\
           [get_ports {w_in[108]}]\
           [get_ports {w_in[109]}]\
           [get_ports {w_in[10]}]\
           [get_ports {w_in[110]}]\
           [get_ports {w_in[111]}]\
           [get_ports {w_in[112]}]\
           [get_ports {w_in[113]}]\
           [get_ports {w_in[114]}]\
           [get_ports {w_in[115]}]\
           [get_ports {w_in[116]}]\
           [get_ports {w_in[117]}]\
           [get_ports {w_in[118]}]\
           [get_ports {w_in[119]}]\
           [get_ports {w_in[11]}]\
           [get_ports {w_in[120]}]\
           [get_ports {w_in[121]}]\
           [get_ports {w_in[122]}]\
           [get_ports {w_in[123]}]\
           [get_ports {w_in[124]}]\
           [get_ports {w_in[125]}]\
           [get_ports {w_in[126]}]\
           [get_ports {w_in[127]}]\
           [get_ports {w_in[12]}]\
           [get_ports {w_in[13]}]\
           [get_ports {w_in[14]}]\
           [get_ports {w_in[15]}]\
           [get_ports {w_in[16]}]\
           [get_ports {w_in[17]}]\
           [get_ports {w_in[18]}]\
           [get_ports {w_in[19]}]\
           [get_ports {w_in[1]}]\
           [get_ports {w_in[20]}]\
           [get_ports {w_in[21]}]\
           [get_ports {w_in[22]}]\
           [get_ports {w_in[23]}]\
           [get_ports {w_in[24]}]\
           [get_ports {w_in[25]}]\
           [get_ports {w_in[26]}]\
           [get_ports {w_in[27]}]\
           [get_ports {w_in[28]}]\
           [get_ports {w_in[29]}]\
           [get_ports {w_in[2]}]\
           [get_ports {w_in[30]}]\
           [get_ports {w_in[31]}]\
           [get_ports {w_in[32]}]\
           [get_ports {w_in[33]}]\
           [get_ports {w_in[34]}]\
           [get_ports {w_in[35]}]\
           [get_ports {w_in[36]}]\
           [get_ports {w_in[37]}]\
           [get_ports {w_in[38]}]\
           [get_ports {w_in[39]}]\
           [get_ports {w_in[3]}]\
           [get_ports {w_in[40]}]\
           [get_ports {w_in[41]}]\
           [get_ports {w_in[42]}]\
           [get_ports {w_in[43]}]\
           [get_ports {w_in[44]}]\
           [get_ports {w_in[45]}]\
           [get_ports {w_in[46]}]\
           [get_ports {w_in[47]}]\
           [get_ports {w_in[48]}]\
           [get_ports {w_in[49]}]\
           [get_ports {w_in[4]}]\
           [get_ports {w_in[50]}]\
           [get_ports {w_in[51]}]\
           [get_ports {w_in[52]}]\
           [get_ports {w_in[53]}]\
           [get_ports {w_in[54]}]\
           [get_ports {w_in[55]}]\
           [get_ports {w_in[56]}]\
           [get_ports {w_in[57]}]\
           [get_ports {w_in[58]}]\
           [get_ports {w_in[59]}]\
           [get_ports {w_in[5]}]\
           [get_ports {w_in[60]}]\
           [get_ports {w_in[61]}]\
           [get_ports {w_in[62]}]\
           [get_ports {w_in[63]}]\
           [get_ports {w_in[64]}]\
           [get_ports {w_in[65]}]\
           [get_ports {w_in[66]}]\
           [get_ports {w_in[67]}]\
           [get_ports {w_in[68]}]\
           [get_ports {w_in[69]}]\
           [get_ports {w_in[6]}]\
           [get_ports {w_in[70]}]\
           [get_ports {w_in[71]}]\
           [get_ports {w_in[72]}]\
           [get_ports {w_in[73]}]\
           [get_ports {w_in[74]}]\
           [get_ports {w_in[75]}]\
           [get_ports {w_in[76]}]\
           [get_ports {w_in[77]}]\
           [get_ports {w_in[78]}]\
           [get_ports {w_in[79]}]\
           [get_ports {w_in[7]}]\
           [get_ports {w_in[80]}]\
           [get_ports {w_in[81]}]\
           [get_ports {w_in[82]}]\
           [get_ports {w_in[83]}]\
           [get_ports {w_in[84]}]\
           [get_ports {w_in[85]}]\
           [get_ports {w_in[86]}]\
           [get_ports {w_in[87]}]\
           [get_ports {w_in[88]}]\
           [get_ports {w_in[89]}]\
           [get_ports {w_in[8]}]\
           [get_ports {w_in[90]}]\
           [get_ports {w_in[91]}]\
           [get_ports {w_in[92]}]\
           [get_ports {w_in[93]}]\
           [get_ports {w_in[94]}]\
           [get_ports {w_in[95]}]\
           [get_ports {w_in[96]}]\
           [get_ports {w_in[97]}]\
           [get_ports {w_in[98]}]\
           [get_ports {w_in[99]}]\
           [get_ports {w_in[9]}]]\
    -to [list [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]] 0.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {cfg_clk}]\
    -to [get_clocks {user_clk}] 4000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {user_clk}]\
    -to [get_clocks {cfg_clk}] 4000.0000
set_max_delay\
    -from [list [get_ports {e_in[0]}]\
           [get_ports {e_in[100]}]\
           [get_ports {e_in[101]}]\
           [get_ports {e_in[102]}]\
           [get_ports {e_in[103]}]\
           [get_ports {e_in[104]}]\
           [get_ports {e_in[105]}]\
           [get_ports {e_in[106]}]\
           [get_ports {e_in[107]}]\
           [get_ports {e_in[108]}]\
           [get_ports {e_in[109]}]\
           [get_ports {e_in[10]}]\
           [get_ports {e_in[110]}]\
           [get_ports {e_in[111]}]\
           [get_ports {e_in[112]}]\
           [get_ports {e_in[113]}]\
           [get_ports {e_in[114]}]\
           [get_ports {e_in[115]}]\
           [get_ports {e_in[116]}]\
           [get_ports {e_in[117]}]\
           [get_ports {e_in[118]}]\
           [get_ports {e_in[119]}]\
           [get_ports {e_in[11]}]\
           [get_ports {e_in[120]}]\
           [get_ports {e_in[121]}]\
           [get_ports {e_in[122]}]\
           [get_ports {e_in[123]}]\
           [get_ports {e_in[124]}]\
           [get_ports {e_in[125]}]\
           [get_ports {e_in[126]}]\
           [get_ports {e_in[127]}]\
           [get_ports {e_in[12]}]\
           [get_ports {e_in[13]}]\
           [get_ports {e_in[14]}]\
           [get_ports {e_in[15]}]\
           [get_ports {e_in[16]}]\
           [get_ports {e_in[17]}]\
           [get_ports {e_in[18]}]\
           [get_ports {e_in[19]}]\
           [get_ports {e_in[1]}]\
           [get_ports {e_in[20]}]\
           [get_ports {e_in[21]}]\
           [get_ports {e_in[22]}]\
           [get_ports {e_in[23]}]\
           [get_ports {e_in[24]}]\
           [get_ports {e_in[25]}]\
           [get_ports {e_in[26]}]\
           [get_ports {e_in[27]}]\
           [get_ports {e_in[28]}]\
           [get_ports {e_in[29]}]\
           [get_ports {e_in[2]}]\
           [get_ports {e_in[30]}]\
           [get_ports {e_in[31]}]\
           [get_ports {e_in[32]}]\
           [get_ports {e_in[33]}]\
           [get_ports {e_in[34]}]\
           [get_ports {e_in[35]}]\
           [get_ports {e_in[36]}]\
           [get_ports {e_in[37]}]\
           [get_ports {e_in[38]}]\
           [get_ports {e_in[39]}]\
           [get_ports {e_in[3]}]\
           [get_ports {e_in[40]}]\
           [get_ports {e_in[41]}]\
           [get_ports {e_in[42]}]\
           [get_ports {e_in[43]}]\
           [get_ports {e_in[44]}]\
           [get_ports {e_in[45]}]\
           [get_ports {e_in[46]}]\
           [get_ports {e_in[47]}]\
           [get_ports {e_in[48]}]\
           [get_ports {e_in[49]}]\
           [get_ports {e_in[4]}]\
           [get_ports {e_in[50]}]\
           [get_ports {e_in[51]}]\
           [get_ports {e_in[52]}]\
           [get_ports {e_in[53]}]\
           [get_ports {e_in[54]}]\
           [get_ports {e_in[55]}]\
           [get_ports {e_in[56]}]\
           [get_ports {e_in[57]}]\
           [get_ports {e_in[58]}]\
           [get_ports {e_in[59]}]\
           [get_ports {e_in[5]}]\
           [get_ports {e_in[60]}]\
           [get_ports {e_in[61]}]\
           [get_ports {e_in[62]}]\
           [get_ports {e_in[63]}]\
           [get_ports {e_in[64]}]\
           [get_ports {e_in[65]}]\
           [get_ports {e_in[66]}]\
           [get_ports {e_in[67]}]\
           [get_ports {e_in[68]}]\
           [get_ports {e_in[69]}]\
           [get_ports {e_in[6]}]\
           [get_ports {e_in[70]}]\
           [get_ports {e_in[71]}]\
           [get_ports {e_in[72]}]\
           [get_ports {e_in[73]}]\
           [get_ports {e_in[74]}]\
           [get_ports {e_in[75]}]\
           [get_ports {e_in[76]}]\
           [get_ports {e_in[77]}]\
           [get_ports {e_in[78]}]\
           [get_ports {e_in[79]}]\
           [get_ports {e_in[7]}]\
           [get_ports {e_in[80]}]\
           [get_ports {e_in[81]}]\
           [get_ports {e_in[82]}]\
           [get_ports {e_in[83]}]\
           [get_ports {e_in[84]}]\
           [get_ports {e_in[85]}]\
           [get_ports {e_in[86]}]\
           [get_ports {e_in[87]}]\
           [get_ports {e_in[88]}]\
           [get_ports {e_in[89]}]\
           [get_ports {e_in[8]}]\
           [get_ports {e_in[90]}]\
           [get_ports {e_in[91]}]\
           [get_ports {e_in[92]}]\
           [get_ports {e_in[93]}]\
           [get_ports {e_in[94]}]\
           [get_ports {e_in[95]}]\
           [get_ports {e_in[96]}]\
           [get_ports {e_in[97]}]\
           [get_ports {e_in[98]}]\
           [get_ports {e_in[99]}]\
           [get_ports {e_in[9]}]\
           [get_ports {n_in[0]}]\
           [get_ports {n_in[10]}]\
           [get_ports {n_in[11]}]\
           [get_ports {n_in[12]}]\
           [get_ports {n_in[13]}]\
           [get_ports {n_in[14]}]\
           [get_ports {n_in[15]}]\
           [get_ports {n_in[16]}]\
           [get_ports {n_in[17]}]\
           [get_ports {n_in[18]}]\
           [get_ports {n_in[19]}]\
           [get_ports {n_in[1]}]\
           [get_ports {n_in[20]}]\
           [get_ports {n_in[21]}]\
           [get_ports {n_in[22]}]\
           [get_ports {n_in[23]}]\
           [get_ports {n_in[24]}]\
           [get_ports {n_in[25]}]\
           [get_ports {n_in[26]}]\
           [get_ports {n_in[27]}]\
           [get_ports {n_in[28]}]\
           [get_ports {n_in[29]}]\
           [get_ports {n_in[2]}]\
           [get_ports {n_in[30]}]\
           [get_ports {n_in[31]}]\
           [get_ports {n_in[3]}]\
           [get_ports {n_in[4]}]\
           [get_ports {n_in[5]}]\
           [get_ports {n_in[6]}]\
           [get_ports {n_in[7]}]\
           [get_ports {n_in[8]}]\
           [get_ports {n_in[9]}]\
           [get_ports {s_in[0]}]\
           [get_ports {s_in[10]}]\
           [get_ports {s_in[11]}]\
           [get_ports {s_in[12]}]\
           [get_ports {s_in[13]}]\
           [get_ports {s_in[14]}]\
           [get_ports {s_in[15]}]\
           [get_ports {s_in[16]}]\
           [get_ports {s_in[17]}]\
           [get_ports {s_in[18]}]\
           [get_ports {s_in[19]}]\
           [get_ports {s_in[1]}]\
           [get_ports {s_in[20]}]\
           [get_ports {s_in[21]}]\
           [get_ports {s_in[22]}]\
           [get_ports {s_in[23]}]\
           [get_ports {s_in[24]}]\
           [get_ports {s_in[25]}]\
           [get_ports {s_in[26]}]\
           [get_ports {s_in[27]}]\
           [get_ports {s_in[28]}]\
           [get_ports {s_in[29]}]\
           [get_ports {s_in[2]}]\
           [get_ports {s_in[30]}]\
           [get_ports {s_in[31]}]\
           [get_ports {s_in[3]}]\
           [get_ports {s_in[4]}]\
           [get_ports {s_in[5]}]\
           [get_ports {s_in[6]}]\
           [get_ports {s_in[7]}]\
           [get_ports {s_in[8]}]\
           [get_ports {s_in[9]}]\
           [get_ports {w_in[0]}]\
           [get_ports {w_in[100]}]\
           [get_ports {w_in[101]}]\
           [get_ports {w_in[102]}]\
           [get_ports {w_in[103]}]\
           [get_ports {w_in[104]}]\
           [get_ports {w_in[105]}]\
           [get_ports {w_in[106]}]\
           [get_ports {w_in[107]}]\
           [get_ports {w_in[108]}]\
           [get_ports {w_in[109]}]\
           [get_ports {w_in[10]}]\
           [get_ports {w_in[110]}]\
           [get_ports {w_in[111]}]\
           [get_ports {w_in[112]}]\
           [get_ports {w_in[113]}]\
           [get_ports {w_in[114]}]\
           [get_ports {w_in[115]}]\
           [get_ports {w_in[116]}]\
           [get_ports {w_in[117]}]\
           [get_ports {w_in[118]}]\
           [get_ports {w_in[119]}]\
           [get_ports {w_in[11]}]\
           [get_ports {w_in[120]}]\
           [get_ports {w_in[121]}]\
           [get_ports {w_in[122]}]\
           [get_ports {w_in[123]}]\
           [get_ports {w_in[124]}]\
           [get_ports {w_in[125]}]\
           [get_ports {w_in[126]}]\
           [get_ports {w_in[127]}]\
           [get_ports {w_in[12]}]\
           [get_ports {w_in[13]}]\
           [get_ports {w_in[14]}]\
           [get_ports {w_in[15]}]\
           [get_ports {w_in[16]}]\
           [get_ports {w_in[17]}]\
           [get_ports {w_in[18]}]\
           [get_ports {w_in[19]}]\
           [get_ports {w_in[1]}]\
           [get_ports {w_in[20]}]\
           [get_ports {w_in[21]}]\
           [get_ports {w_in[22]}]\
           [get_ports {w_in[23]}]\
           [get_ports {w_in[24]}]\
           [get_ports {w_in[25]}]\
           [get_ports {w_in[26]}]\
           [get_ports {w_in[27]}]\
           [get_ports {w_in[28]}]\
           [get_ports {w_in[29]}]\
           [get_ports {w_in[2]}]\
           [get_ports {w_in[30]}]\
           [get_ports {w_in[31]}]\
           [get_ports {w_in[32]}]\
           [get_ports {w_in[33]}]\
           [get_ports {w_in[34]}]\
           [get_ports {w_in[35]}]\
           [get_ports {w_in[36]}]\
           [get_ports {w_in[37]}]\
           [get_ports {w_in[38]}]\
           [get_ports {w_in[39]}]\
           [get_ports {w_in[3]}]\
           [get_ports {w_in[40]}]\
           [get_ports {w_in[41]}]\
           [get_ports {w_in[42]}]\
           [get_ports {w_in[43]}]\
           [get_ports {w_in[44]}]\
           [get_ports {w_in[45]}]\
           [get_ports {w_in[46]}]\
           [get_ports {w_in[47]}]\
           [get_ports {w_in[48]}]\
           [get_ports {w_in[49]}]\
           [get_ports {w_in[4]}]\
           [get_ports {w_in[50]}]\
           [get_ports {w_in[51]}]\
           [get_ports {w_in[52]}]\
           [get_ports {w_in[53]}]\
           [get_ports {w_in[54]}]\
           [get_ports {w_in[55]}]\
           [get_ports {w_in[56]}]\
           [get_ports {w_in[57]}]\
           [get_ports {w_in[58]}]\
           [get_ports {w_in[59]}]\
           [get_ports {w_in[5]}]\
           [get_ports {w_in[60]}]\
           [get_ports {w_in[61]}]\
           [get_ports {w_in[62]}]\
           [get_ports {w_in[63]}]\
           [get_ports {w_in[64]}]\
           [get_ports {w_in[65]}]\
           [get_ports {w_in[66]}]\
           [get_ports {w_in[67]}]\
           [get_ports {w_in[68]}]\
           [get_ports {w_in[69]}]\
           [get_ports {w_in[6]}]\
           [get_ports {w_in[70]}]\
           [get_ports {w_in[71]}]\
           [get_ports {w_in[72]}]\
           [get_ports {w_in[73]}]\
           [get_ports {w_in[74]}]\
           [get_ports {w_in[75]}]\
           [get_ports {w_in[76]}]\
           [get_ports {w_in[77]}]\
           [get_ports {w_in[78]}]\
           [get_ports {w_in[79]}]\
           [get_ports {w_in[7]}]\
           [get_ports {w_in[80]}]\
           [get_ports {w_in[81]}]\
           [get_ports {w_in[82]}]\
           [get_ports {w_in[83]}]\
           [get_ports {w_in[84]}]\
           [get_ports {w_in[85]}]\
           [get_ports {w_in[86]}]\
           [get_ports {w_in[87]}]\
           [get_ports {w_in[88]}]\
           [get_ports {w_in[89]}]\
           [get_ports {w_in[8]}]\
           [get_ports {w_in[90]}]\
           [get_ports {w_in[91]}]\
           [get_ports {w_in[92]}]\
           [get_ports {w_in[93]}]\
           [get_ports {w_in[94]}]\
           [get_ports {w_in[95]}]\
           [get_ports {w_in[96]}]\
           [get_ports {w_in[97]}]\
           [get_ports {w_in[98]}]\
           [get_ports {w_in[99]}]\
           [get_ports {w_in[9]}]]\
    -to [list [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[0].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[1].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[2].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[0].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[1].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[2].gen_wire[9].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[0].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[10].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[11].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[12].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[13].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[14].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[15].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[16].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[17].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[18].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[19].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[1].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[20].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[21].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[22].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[23].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[24].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[25].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[26].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[27].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[28].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[29].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[2].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[30].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[31].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[3].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[4].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[5].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[6].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[7].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[8].u_sbox_join.u_cell/A}]\
           [get_pins {gen_cluster[3].u_cluster.u_sbox.gen_side[3].gen_wire[9].u_sbox_join.u_cell/A}]] 869.0000
set_false_path -hold\
    -from [get_clocks {cfg_clk}]\
    -to [get_clocks {user_clk}]
set_false_path -hold\
    -from [get_clocks {user_clk}]\
    -to [get_clocks {cfg_clk}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 3.0000 [get_ports {carry_out}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[31]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[30]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[29]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[28]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[27]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[26]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[25]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[24]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[23]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[22]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[21]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[20]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[19]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[18]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[17]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[16]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[15]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[14]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[13]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[12]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[11]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[10]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[9]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[8]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[7]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[6]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[5]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[4]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[3]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[2]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[1]}]
set_load -pin_load 3.0000 [get_ports {cfg_frame_out[0]}]
set_load -pin_load 3.0000 [get_ports {e_out[127]}]
set_load -pin_load 3.0000 [get_ports {e_out[126]}]
set_load -pin_load 3.0000 [get_ports {e_out[125]}]
set_load -pin_load 3.0000 [get_ports {e_out[124]}]
set_load -pin_load 3.0000 [get_ports {e_out[123]}]
set_load -pin_load 3.0000 [get_ports {e_out[122]}]
set_load -pin_load 3.0000 [get_ports {e_out[121]}]
set_load -pin_load 3.0000 [get_ports {e_out[120]}]
set_load -pin_load 3.0000 [get_ports {e_out[119]}]
set_load -pin_load 3.0000 [get_ports {e_out[118]}]
set_load -pin_load 3.0000 [get_ports {e_out[117]}]
set_load -pin_load 3.0000 [get_ports {e_out[116]}]
set_load -pin_load 3.0000 [get_ports {e_out[115]}]
set_load -pin_load 3.0000 [get_ports {e_out[114]}]
set_load -pin_load 3.0000 [get_ports {e_out[113]}]
set_load -pin_load 3.0000 [get_ports {e_out[112]}]
set_load -pin_load 3.0000 [get_ports {e_out[111]}]
set_load -pin_load 3.0000 [get_ports {e_out[110]}]
set_load -pin_load 3.0000 [get_ports {e_out[109]}]
set_load -pin_load 3.0000 [get_ports {e_out[108]}]
set_load -pin_load 3.0000 [get_ports {e_out[107]}]
set_load -pin_load 3.0000 [get_ports {e_out[106]}]
set_load -pin_load 3.0000 [get_ports {e_out[105]}]
set_load -pin_load 3.0000 [get_ports {e_out[104]}]
set_load -pin_load 3.0000 [get_ports {e_out[103]}]
set_load -pin_load 3.0000 [get_ports {e_out[102]}]
set_load -pin_load 3.0000 [get_ports {e_out[101]}]
set_load -pin_load 3.0000 [get_ports {e_out[100]}]
set_load -pin_load 3.0000 [get_ports {e_out[99]}]
set_load -pin_load 3.0000 [get_ports {e_out[98]}]
set_load -pin_load 3.0000 [get_ports {e_out[97]}]
set_load -pin_load 3.0000 [get_ports {e_out[96]}]
set_load -pin_load 3.0000 [get_ports {e_out[95]}]
set_load -pin_load 3.0000 [get_ports {e_out[94]}]
set_load -pin_load 3.0000 [get_ports {e_out[93]}]
set_load -pin_load 3.0000 [get_ports {e_out[92]}]
set_load -pin_load 3.0000 [get_ports {e_out[91]}]
set_load -pin_load 3.0000 [get_ports {e_out[90]}]
set_load -pin_load 3.0000 [get_ports {e_out[89]}]
set_load -pin_load 3.0000 [get_ports {e_out[88]}]
set_load -pin_load 3.0000 [get_ports {e_out[87]}]
set_load -pin_load 3.0000 [get_ports {e_out[86]}]
set_load -pin_load 3.0000 [get_ports {e_out[85]}]
set_load -pin_load 3.0000 [get_ports {e_out[84]}]
set_load -pin_load 3.0000 [get_ports {e_out[83]}]
set_load -pin_load 3.0000 [get_ports {e_out[82]}]
set_load -pin_load 3.0000 [get_ports {e_out[81]}]
set_load -pin_load 3.0000 [get_ports {e_out[80]}]
set_load -pin_load 3.0000 [get_ports {e_out[79]}]
set_load -pin_load 3.0000 [get_ports {e_out[78]}]
set_load -pin_load 3.0000 [get_ports {e_out[77]}]
set_load -pin_load 3.0000 [get_ports {e_out[76]}]
set_load -pin_load 3.0000 [get_ports {e_out[75]}]
set_load -pin_load 3.0000 [get_ports {e_out[74]}]
set_load -pin_load 3.0000 [get_ports {e_out[73]}]
set_load -pin_load 3.0000 [get_ports {e_out[72]}]
set_load -pin_load 3.0000 [get_ports {e_out[71]}]
set_load -pin_load 3.0000 [get_ports {e_out[70]}]
set_load -pin_load 3.0000 [get_ports {e_out[69]}]
set_load -pin_load 3.0000 [get_ports {e_out[68]}]
set_load -pin_load 3.0000 [get_ports {e_out[67]}]
set_load -pin_load 3.0000 [get_ports {e_out[66]}]
set_load -pin_load 3.0000 [get_ports {e_out[65]}]
set_load -pin_load 3.0000 [get_ports {e_out[64]}]
set_load -pin_load 3.0000 [get_ports {e_out[63]}]
set_load -pin_load 3.0000 [get_ports {e_out[62]}]
set_load -pin_load 3.0000 [get_ports {e_out[61]}]
set_load -pin_load 3.0000 [get_ports {e_out[60]}]
set_load -pin_load 3.0000 [get_ports {e_out[59]}]
set_load -pin_load 3.0000 [get_ports {e_out[58]}]
set_load -pin_load 3.0000 [get_ports {e_out[57]}]
set_load -pin_load 3.0000 [get_ports {e_out[56]}]
set_load -pin_load 3.0000 [get_ports {e_out[55]}]
set_load -pin_load 3.0000 [get_ports {e_out[54]}]
set_load -pin_load 3.0000 [get_ports {e_out[53]}]
set_load -pin_load 3.0000 [get_ports {e_out[52]}]
set_load -pin_load 3.0000 [get_ports {e_out[51]}]
set_load -pin_load 3.0000 [get_ports {e_out[50]}]
set_load -pin_load 3.0000 [get_ports {e_out[49]}]
set_load -pin_load 3.0000 [get_ports {e_out[48]}]
set_load -pin_load 3.0000 [get_ports {e_out[47]}]
set_load -pin_load 3.0000 [get_ports {e_out[46]}]
set_load -pin_load 3.0000 [get_ports {e_out[45]}]
set_load -pin_load 3.0000 [get_ports {e_out[44]}]
set_load -pin_load 3.0000 [get_ports {e_out[43]}]
set_load -pin_load 3.0000 [get_ports {e_out[42]}]
set_load -pin_load 3.0000 [get_ports {e_out[41]}]
set_load -pin_load 3.0000 [get_ports {e_out[40]}]
set_load -pin_load 3.0000 [get_ports {e_out[39]}]
set_load -pin_load 3.0000 [get_ports {e_out[38]}]
set_load -pin_load 3.0000 [get_ports {e_out[37]}]
set_load -pin_load 3.0000 [get_ports {e_out[36]}]
set_load -pin_load 3.0000 [get_ports {e_out[35]}]
set_load -pin_load 3.0000 [get_ports {e_out[34]}]
set_load -pin_load 3.0000 [get_ports {e_out[33]}]
set_load -pin_load 3.0000 [get_ports {e_out[32]}]
set_load -pin_load 3.0000 [get_ports {e_out[31]}]
set_load -pin_load 3.0000 [get_ports {e_out[30]}]
set_load -pin_load 3.0000 [get_ports {e_out[29]}]
set_load -pin_load 3.0000 [get_ports {e_out[28]}]
set_load -pin_load 3.0000 [get_ports {e_out[27]}]
set_load -pin_load 3.0000 [get_ports {e_out[26]}]
set_load -pin_load 3.0000 [get_ports {e_out[25]}]
set_load -pin_load 3.0000 [get_ports {e_out[24]}]
set_load -pin_load 3.0000 [get_ports {e_out[23]}]
set_load -pin_load 3.0000 [get_ports {e_out[22]}]
set_load -pin_load 3.0000 [get_ports {e_out[21]}]
set_load -pin_load 3.0000 [get_ports {e_out[20]}]
set_load -pin_load 3.0000 [get_ports {e_out[19]}]
set_load -pin_load 3.0000 [get_ports {e_out[18]}]
set_load -pin_load 3.0000 [get_ports {e_out[17]}]
set_load -pin_load 3.0000 [get_ports {e_out[16]}]
set_load -pin_load 3.0000 [get_ports {e_out[15]}]
set_load -pin_load 3.0000 [get_ports {e_out[14]}]
set_load -pin_load 3.0000 [get_ports {e_out[13]}]
set_load -pin_load 3.0000 [get_ports {e_out[12]}]
set_load -pin_load 3.0000 [get_ports {e_out[11]}]
set_load -pin_load 3.0000 [get_ports {e_out[10]}]
set_load -pin_load 3.0000 [get_ports {e_out[9]}]
set_load -pin_load 3.0000 [get_ports {e_out[8]}]
set_load -pin_load 3.0000 [get_ports {e_out[7]}]
set_load -pin_load 3.0000 [get_ports {e_out[6]}]
set_load -pin_load 3.0000 [get_ports {e_out[5]}]
set_load -pin_load 3.0000 [get_ports {e_out[4]}]
set_load -pin_load 3.0000 [get_ports {e_out[3]}]
set_load -pin_load 3.0000 [get_ports {e_out[2]}]
set_load -pin_load 3.0000 [get_ports {e_out[1]}]
set_load -pin_load 3.0000 [get_ports {e_out[0]}]
set_load -pin_load 3.0000 [get_ports {n_out[31]}]
set_load -pin_load 3.0000 [get_ports {n_out[30]}]
set_load -pin_load 3.0000 [get_ports {n_out[29]}]
set_load -pin_load 3.0000 [get_ports {n_out[28]}]
set_load -pin_load 3.0000 [get_ports {n_out[27]}]
set_load -pin_load 3.0000 [get_ports {n_out[26]}]
set_load -pin_load 3.0000 [get_ports {n_out[25]}]
set_load -pin_load 3.0000 [get_ports {n_out[24]}]
set_load -pin_load 3.0000 [get_ports {n_out[23]}]
set_load -pin_load 3.0000 [get_ports {n_out[22]}]
set_load -pin_load 3.0000 [get_ports {n_out[21]}]
set_load -pin_load 3.0000 [get_ports {n_out[20]}]
set_load -pin_load 3.0000 [get_ports {n_out[19]}]
set_load -pin_load 3.0000 [get_ports {n_out[18]}]
set_load -pin_load 3.0000 [get_ports {n_out[17]}]
set_load -pin_load 3.0000 [get_ports {n_out[16]}]
set_load -pin_load 3.0000 [get_ports {n_out[15]}]
set_load -pin_load 3.0000 [get_ports {n_out[14]}]
set_load -pin_load 3.0000 [get_ports {n_out[13]}]
set_load -pin_load 3.0000 [get_ports {n_out[12]}]
set_load -pin_load 3.0000 [get_ports {n_out[11]}]
set_load -pin_load 3.0000 [get_ports {n_out[10]}]
set_load -pin_load 3.0000 [get_ports {n_out[9]}]
set_load -pin_load 3.0000 [get_ports {n_out[8]}]
set_load -pin_load 3.0000 [get_ports {n_out[7]}]
set_load -pin_load 3.0000 [get_ports {n_out[6]}]
set_load -pin_load 3.0000 [get_ports {n_out[5]}]
set_load -pin_load 3.0000 [get_ports {n_out[4]}]
set_load -pin_load 3.0000 [get_ports {n_out[3]}]
set_load -pin_load 3.0000 [get_ports {n_out[2]}]
set_load -pin_load 3.0000 [get_ports {n_out[1]}]
set_load -pin_load 3.0000 [get_ports {n_out[0]}]
set_load -pin_load 3.0000 [get_ports {s_out[31]}]
set_load -pin_load 3.0000 [get_ports {s_out[30]}]
set_load -pin_load 3.0000 [get_ports {s_out[29]}]
set_load -pin_load 3.0000 [get_ports {s_out[28]}]
set_load -pin_load 3.0000 [get_ports {s_out[27]}]
set_load -pin_load 3.0000 [get_ports {s_out[26]}]
set_load -pin_load 3.0000 [get_ports {s_out[25]}]
set_load -pin_load 3.0000 [get_ports {s_out[24]}]
set_load -pin_load 3.0000 [get_ports {s_out[23]}]
set_load -pin_load 3.0000 [get_ports {s_out[22]}]
set_load -pin_load 3.0000 [get_ports {s_out[21]}]
set_load -pin_load 3.0000 [get_ports {s_out[20]}]
set_load -pin_load 3.0000 [get_ports {s_out[19]}]
set_load -pin_load 3.0000 [get_ports {s_out[18]}]
set_load -pin_load 3.0000 [get_ports {s_out[17]}]
set_load -pin_load 3.0000 [get_ports {s_out[16]}]
set_load -pin_load 3.0000 [get_ports {s_out[15]}]
set_load -pin_load 3.0000 [get_ports {s_out[14]}]
set_load -pin_load 3.0000 [get_ports {s_out[13]}]
set_load -pin_load 3.0000 [get_ports {s_out[12]}]
set_load -pin_load 3.0000 [get_ports {s_out[11]}]
set_load -pin_load 3.0000 [get_ports {s_out[10]}]
set_load -pin_load 3.0000 [get_ports {s_out[9]}]
set_load -pin_load 3.0000 [get_ports {s_out[8]}]
set_load -pin_load 3.0000 [get_ports {s_out[7]}]
set_load -pin_load 3.0000 [get_ports {s_out[6]}]
set_load -pin_load 3.0000 [get_ports {s_out[5]}]
set_load -pin_load 3.0000 [get_ports {s_out[4]}]
set_load -pin_load 3.0000 [get_ports {s_out[3]}]
set_load -pin_load 3.0000 [get_ports {s_out[2]}]
set_load -pin_load 3.0000 [get_ports {s_out[1]}]
set_load -pin_load 3.0000 [get_ports {s_out[0]}]
set_load -pin_load 3.0000 [get_ports {scan_out[7]}]
set_load -pin_load 3.0000 [get_ports {scan_out[6]}]
set_load -pin_load 3.0000 [get_ports {scan_out[5]}]
set_load -pin_load 3.0000 [get_ports {scan_out[4]}]
set_load -pin_load 3.0000 [get_ports {scan_out[3]}]
set_load -pin_load 3.0000 [get_ports {scan_out[2]}]
set_load -pin_load 3.0000 [get_ports {scan_out[1]}]
set_load -pin_load 3.0000 [get_ports {scan_out[0]}]
set_load -pin_load 3.0000 [get_ports {w_out[127]}]
set_load -pin_load 3.0000 [get_ports {w_out[126]}]
set_load -pin_load 3.0000 [get_ports {w_out[125]}]
set_load -pin_load 3.0000 [get_ports {w_out[124]}]
set_load -pin_load 3.0000 [get_ports {w_out[123]}]
set_load -pin_load 3.0000 [get_ports {w_out[122]}]
set_load -pin_load 3.0000 [get_ports {w_out[121]}]
set_load -pin_load 3.0000 [get_ports {w_out[120]}]
set_load -pin_load 3.0000 [get_ports {w_out[119]}]
set_load -pin_load 3.0000 [get_ports {w_out[118]}]
set_load -pin_load 3.0000 [get_ports {w_out[117]}]
set_load -pin_load 3.0000 [get_ports {w_out[116]}]
set_load -pin_load 3.0000 [get_ports {w_out[115]}]
set_load -pin_load 3.0000 [get_ports {w_out[114]}]
set_load -pin_load 3.0000 [get_ports {w_out[113]}]
set_load -pin_load 3.0000 [get_ports {w_out[112]}]
set_load -pin_load 3.0000 [get_ports {w_out[111]}]
set_load -pin_load 3.0000 [get_ports {w_out[110]}]
set_load -pin_load 3.0000 [get_ports {w_out[109]}]
set_load -pin_load 3.0000 [get_ports {w_out[108]}]
set_load -pin_load 3.0000 [get_ports {w_out[107]}]
set_load -pin_load 3.0000 [get_ports {w_out[106]}]
set_load -pin_load 3.0000 [get_ports {w_out[105]}]
set_load -pin_load 3.0000 [get_ports {w_out[104]}]
set_load -pin_load 3.0000 [get_ports {w_out[103]}]
set_load -pin_load 3.0000 [get_ports {w_out[102]}]
set_load -pin_load 3.0000 [get_ports {w_out[101]}]
set_load -pin_load 3.0000 [get_ports {w_out[100]}]
set_load -pin_load 3.0000 [get_ports {w_out[99]}]
set_load -pin_load 3.0000 [get_ports {w_out[98]}]
set_load -pin_load 3.0000 [get_ports {w_out[97]}]
set_load -pin_load 3.0000 [get_ports {w_out[96]}]
set_load -pin_load 3.0000 [get_ports {w_out[95]}]
set_load -pin_load 3.0000 [get_ports {w_out[94]}]
set_load -pin_load 3.0000 [get_ports {w_out[93]}]
set_load -pin_load 3.0000 [get_ports {w_out[92]}]
set_load -pin_load 3.0000 [get_ports {w_out[91]}]
set_load -pin_load 3.0000 [get_ports {w_out[90]}]
set_load -pin_load 3.0000 [get_ports {w_out[89]}]
set_load -pin_load 3.0000 [get_ports {w_out[88]}]
set_load -pin_load 3.0000 [get_ports {w_out[87]}]
set_load -pin_load 3.0000 [get_ports {w_out[86]}]
set_load -pin_load 3.0000 [get_ports {w_out[85]}]
set_load -pin_load 3.0000 [get_ports {w_out[84]}]
set_load -pin_load 3.0000 [get_ports {w_out[83]}]
set_load -pin_load 3.0000 [get_ports {w_out[82]}]
set_load -pin_load 3.0000 [get_ports {w_out[81]}]
set_load -pin_load 3.0000 [get_ports {w_out[80]}]
set_load -pin_load 3.0000 [get_ports {w_out[79]}]
set_load -pin_load 3.0000 [get_ports {w_out[78]}]
set_load -pin_load 3.0000 [get_ports {w_out[77]}]
set_load -pin_load 3.0000 [get_ports {w_out[76]}]
set_load -pin_load 3.0000 [get_ports {w_out[75]}]
set_load -pin_load 3.0000 [get_ports {w_out[74]}]
set_load -pin_load 3.0000 [get_ports {w_out[73]}]
set_load -pin_load 3.0000 [get_ports {w_out[72]}]
set_load -pin_load 3.0000 [get_ports {w_out[71]}]
set_load -pin_load 3.0000 [get_ports {w_out[70]}]
set_load -pin_load 3.0000 [get_ports {w_out[69]}]
set_load -pin_load 3.0000 [get_ports {w_out[68]}]
set_load -pin_load 3.0000 [get_ports {w_out[67]}]
set_load -pin_load 3.0000 [get_ports {w_out[66]}]
set_load -pin_load 3.0000 [get_ports {w_out[65]}]
set_load -pin_load 3.0000 [get_ports {w_out[64]}]
set_load -pin_load 3.0000 [get_ports {w_out[63]}]
set_load -pin_load 3.0000 [get_ports {w_out[62]}]
set_load -pin_load 3.0000 [get_ports {w_out[61]}]
set_load -pin_load 3.0000 [get_ports {w_out[60]}]
set_load -pin_load 3.0000 [get_ports {w_out[59]}]
set_load -pin_load 3.0000 [get_ports {w_out[58]}]
set_load -pin_load 3.0000 [get_ports {w_out[57]}]
set_load -pin_load 3.0000 [get_ports {w_out[56]}]
set_load -pin_load 3.0000 [get_ports {w_out[55]}]
set_load -pin_load 3.0000 [get_ports {w_out[54]}]
set_load -pin_load 3.0000 [get_ports {w_out[53]}]
set_load -pin_load 3.0000 [get_ports {w_out[52]}]
set_load -pin_load 3.0000 [get_ports {w_out[51]}]
set_load -pin_load 3.0000 [get_ports {w_out[50]}]
set_load -pin_load 3.0000 [get_ports {w_out[49]}]
set_load -pin_load 3.0000 [get_ports {w_out[48]}]
set_load -pin_load 3.0000 [get_ports {w_out[47]}]
set_load -pin_load 3.0000 [get_ports {w_out[46]}]
set_load -pin_load 3.0000 [get_ports {w_out[45]}]
set_load -pin_load 3.0000 [get_ports {w_out[44]}]
set_load -pin_load 3.0000 [get_ports {w_out[43]}]
set_load -pin_load 3.0000 [get_ports {w_out[42]}]
set_load -pin_load 3.0000 [get_ports {w_out[41]}]
set_load -pin_load 3.0000 [get_ports {w_out[40]}]
set_load -pin_load 3.0000 [get_ports {w_out[39]}]
set_load -pin_load 3.0000 [get_ports {w_out[38]}]
set_load -pin_load 3.0000 [get_ports {w_out[37]}]
set_load -pin_load 3.0000 [get_ports {w_out[36]}]
set_load -pin_load 3.0000 [get_ports {w_out[35]}]
set_load -pin_load 3.0000 [get_ports {w_out[34]}]
set_load -pin_load 3.0000 [get_ports {w_out[33]}]
set_load -pin_load 3.0000 [get_ports {w_out[32]}]
set_load -pin_load 3.0000 [get_ports {w_out[31]}]
set_load -pin_load 3.0000 [get_ports {w_out[30]}]
set_load -pin_load 3.0000 [get_ports {w_out[29]}]
set_load -pin_load 3.0000 [get_ports {w_out[28]}]
set_load -pin_load 3.0000 [get_ports {w_out[27]}]
set_load -pin_load 3.0000 [get_ports {w_out[26]}]
set_load -pin_load 3.0000 [get_ports {w_out[25]}]
set_load -pin_load 3.0000 [get_ports {w_out[24]}]
set_load -pin_load 3.0000 [get_ports {w_out[23]}]
set_load -pin_load 3.0000 [get_ports {w_out[22]}]
set_load -pin_load 3.0000 [get_ports {w_out[21]}]
set_load -pin_load 3.0000 [get_ports {w_out[20]}]
set_load -pin_load 3.0000 [get_ports {w_out[19]}]
set_load -pin_load 3.0000 [get_ports {w_out[18]}]
set_load -pin_load 3.0000 [get_ports {w_out[17]}]
set_load -pin_load 3.0000 [get_ports {w_out[16]}]
set_load -pin_load 3.0000 [get_ports {w_out[15]}]
set_load -pin_load 3.0000 [get_ports {w_out[14]}]
set_load -pin_load 3.0000 [get_ports {w_out[13]}]
set_load -pin_load 3.0000 [get_ports {w_out[12]}]
set_load -pin_load 3.0000 [get_ports {w_out[11]}]
set_load -pin_load 3.0000 [get_ports {w_out[10]}]
set_load -pin_load 3.0000 [get_ports {w_out[9]}]
set_load -pin_load 3.0000 [get_ports {w_out[8]}]
set_load -pin_load 3.0000 [get_ports {w_out[7]}]
set_load -pin_load 3.0000 [get_ports {w_out[6]}]
set_load -pin_load 3.0000 [get_ports {w_out[5]}]
set_load -pin_load 3.0000 [get_ports {w_out[4]}]
set_load -pin_load 3.0000 [get_ports {w_out[3]}]
set_load -pin_load 3.0000 [get_ports {w_out[2]}]
set_load -pin_load 3.0000 [get_ports {w_out[1]}]
set_load -pin_load 3.0000 [get_ports {w_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {carry_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fabric_live}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {user_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {user_rst}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_frame_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {n_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_in[0]}]
set_case_analysis 0 [get_ports {cfg_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
