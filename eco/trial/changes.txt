# written by eco/map_spares.py (make eco_trial_changes) from eco/trial/logic.txt on build/flow/final.def
# centre of the logic joined: 6.9 96.9 um
take spare_i21_nor2_0  # island spare_i21, 20.9 um from the centre
take spare_i21_nand2_0  # island spare_i21, 20.9 um from the centre
take spare_i21_oai22_0  # island spare_i21, 20.9 um from the centre
take spare_i21_nand2_1  # island spare_i21, 20.9 um from the centre
take spare_i21_nor2_1  # island spare_i21, 20.9 um from the centre
take spare_i21_inv_0  # island spare_i21, 20.9 um from the centre
take spare_i21_aoi22_0  # island spare_i21, 20.9 um from the centre
take spare_i21_nor2_2  # island spare_i21, 20.9 um from the centre
take spare_i21_flop_0  # island spare_i21, 20.9 um from the centre
# register spare_i21_flop_0 u_ring.frame_error$_DFFE_PP_
net eco_status_hit
net eco_status_read_n
net eco_out_data3_next
net eco_byte_taken_n
net eco_frame_error_set
net eco_frame_error
net eco_frame_error_next_n
net eco_frame_error_next
net eco_frame_error_n
connect spare_i21_nor2_0 A _018548_
connect spare_i21_nor2_0 B _018553_
connect spare_i21_nor2_0 Y eco_status_hit
connect spare_i21_nand2_0 A _018537_
connect spare_i21_nand2_0 B eco_status_hit
connect spare_i21_nand2_0 Y eco_status_read_n
connect spare_i21_oai22_0 A1 _018573_
connect spare_i21_oai22_0 A2 _018573_
connect spare_i21_oai22_0 B1 eco_status_read_n
connect spare_i21_oai22_0 B2 eco_frame_error_n
connect spare_i21_oai22_0 Y eco_out_data3_next
connect spare_i21_nand2_1 A _018543_
connect spare_i21_nand2_1 B _013010_
connect spare_i21_nand2_1 Y eco_byte_taken_n
connect spare_i21_nor2_1 A eco_byte_taken_n
connect spare_i21_nor2_1 B _018546_
connect spare_i21_nor2_1 Y eco_frame_error_set
connect spare_i21_inv_0 A eco_frame_error_n
connect spare_i21_inv_0 Y eco_frame_error
connect spare_i21_aoi22_0 A1 eco_frame_error
connect spare_i21_aoi22_0 A2 eco_status_read_n
connect spare_i21_aoi22_0 B1 eco_frame_error_set
connect spare_i21_aoi22_0 B2 eco_frame_error_set
connect spare_i21_aoi22_0 Y eco_frame_error_next_n
connect spare_i21_nor2_2 A _013007_
connect spare_i21_nor2_2 B eco_frame_error_next_n
connect spare_i21_nor2_2 Y eco_frame_error_next
connect spare_i21_flop_0 D eco_frame_error_next
connect spare_i21_flop_0 CLK u_ring.in_valid$_SDFF_PP0_/CLK
connect spare_i21_flop_0 QN eco_frame_error_n
connect u_ring.out_data[3]$_DFF_P_ D eco_out_data3_next
