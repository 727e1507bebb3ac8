# written by eco/map_spares.py from eco/quiesce/logic.txt on build/flow/final.def
# each gate on the island nearest the drivers of its inputs and the cells that it feeds
take spare_i28_oai22_0  # island spare_i28, 18.4 um from its logic
take spare_i28_inv_0  # island spare_i28, 9.7 um from its logic
take spare_i28_nand2_0  # island spare_i28, 21.0 um from its logic
take spare_i28_nand2_1  # island spare_i28, 18.3 um from its logic
take spare_i28_nor2_0  # island spare_i28, 0.0 um from its logic
take spare_i29_oai22_0  # island spare_i29, 8.7 um from its logic
take spare_i29_inv_0  # island spare_i29, 4.1 um from its logic
take spare_i29_nand2_0  # island spare_i29, 14.1 um from its logic
take spare_i29_nand2_1  # island spare_i29, 9.3 um from its logic
take spare_i29_nor2_0  # island spare_i29, 0.0 um from its logic
take spare_i30_oai22_0  # island spare_i30, 16.9 um from its logic
take spare_i30_inv_0  # island spare_i30, 8.8 um from its logic
take spare_i30_nand2_0  # island spare_i30, 7.7 um from its logic
take spare_i30_nand2_1  # island spare_i30, 16.6 um from its logic
take spare_i30_nor2_0  # island spare_i30, 0.0 um from its logic
take spare_i31_oai22_0  # island spare_i31, 14.9 um from its logic
take spare_i31_inv_0  # island spare_i31, 8.7 um from its logic
take spare_i31_nand2_0  # island spare_i31, 14.2 um from its logic
take spare_i31_nand2_1  # island spare_i31, 13.0 um from its logic
take spare_i31_nor2_0  # island spare_i31, 0.0 um from its logic
take spare_i21_aoi22_0  # island spare_i21, 10.7 um from its logic
take spare_i21_flop_0  # island spare_i21, 0.0 um from its logic
take spare_i21_xor2_0  # island spare_i21, 0.0 um from its logic
take spare_i21_nor2_0  # island spare_i21, 5.5 um from its logic
take spare_i21_inv_0  # island spare_i21, 5.2 um from its logic
take spare_i28_aoi22_0  # island spare_i28, 24.7 um from its logic
take spare_i28_inv_1  # island spare_i28, 0.0 um from its logic
take spare_i28_nor2_1  # island spare_i28, 9.2 um from its logic
take spare_i28_flop_0  # island spare_i28, 0.0 um from its logic
take spare_i28_buf_0  # island spare_i28, 0.0 um from its logic
take spare_i28_buf_1  # island spare_i28, 0.0 um from its logic
take spare_i29_aoi22_0  # island spare_i29, 43.7 um from its logic
take spare_i29_flop_0  # island spare_i29, 0.0 um from its logic
take spare_i28_nor2_2  # island spare_i28, 14.5 um from its logic
take spare_i21_inv_1  # island spare_i21, 24.1 um from its logic
take spare_i14_aoi22_0  # island spare_i14, 40.3 um from its logic
take spare_i14_flop_0  # island spare_i14, 0.0 um from its logic
take spare_i21_nand2_0  # island spare_i21, 16.6 um from its logic
take spare_i21_nor2_1  # island spare_i21, 8.1 um from its logic
take spare_i21_nor2_2  # island spare_i21, 22.3 um from its logic
take spare_i21_nand2_1  # island spare_i21, 0.0 um from its logic
take spare_i21_nand2_2  # island spare_i21, 11.5 um from its logic
take spare_i14_inv_0  # island spare_i14, 24.0 um from its logic
take spare_i28_nand2_2  # island spare_i28, 21.8 um from its logic
take spare_i21_oai22_0  # island spare_i21, 0.1 um from its logic
take spare_i21_flop_1  # island spare_i21, 0.0 um from its logic
take spare_i14_inv_1  # island spare_i14, 24.0 um from its logic
take spare_i14_nor2_0  # island spare_i14, 40.5 um from its logic
take spare_i14_nor2_1  # island spare_i14, 40.2 um from its logic
take spare_i07_aoi22_0  # island spare_i07, 29.8 um from its logic
take spare_i22_inv_0  # island spare_i22, 48.9 um from its logic
take spare_i14_oai22_0  # island spare_i14, 27.1 um from its logic
take spare_i14_nor2_2  # island spare_i14, 42.9 um from its logic
take spare_i22_nor2_0  # island spare_i22, 41.6 um from its logic
take spare_i15_nand2_0  # island spare_i15, 27.3 um from its logic
take spare_i22_nand2_0  # island spare_i22, 26.8 um from its logic
take spare_i26_buf_0  # island spare_i26, 20.5 um from its logic
take spare_i20_buf_0  # island spare_i20, 19.8 um from its logic
take spare_i18_buf_0  # island spare_i18, 9.3 um from its logic
take spare_i18_buf_1  # island spare_i18, 17.5 um from its logic
take spare_i19_nand2_0  # island spare_i19, 15.5 um from its logic
take spare_i18_nand2_0  # island spare_i18, 10.5 um from its logic
take spare_i25_nand2_0  # island spare_i25, 12.4 um from its logic
take spare_i18_nand2_1  # island spare_i18, 10.6 um from its logic
take spare_i25_nand2_1  # island spare_i25, 17.0 um from its logic
take spare_i26_nand2_0  # island spare_i26, 19.2 um from its logic
take spare_i17_nand2_0  # island spare_i17, 10.6 um from its logic
take spare_i25_nand2_2  # island spare_i25, 17.8 um from its logic
take spare_i29_nand2_2  # island spare_i29, 1.9 um from its logic
take spare_i20_nand2_0  # island spare_i20, 25.1 um from its logic
take spare_i30_nand2_2  # island spare_i30, 15.4 um from its logic
take spare_i32_nand2_0  # island spare_i32, 25.5 um from its logic
take spare_i16_nand2_0  # island spare_i16, 14.8 um from its logic
take spare_i19_nor2_0  # island spare_i19, 27.3 um from its logic
take spare_i18_nor2_0  # island spare_i18, 10.2 um from its logic
take spare_i23_nor2_0  # island spare_i23, 0.1 um from its logic
take spare_i24_nand2_0  # island spare_i24, 11.9 um from its logic
take spare_i25_nor2_0  # island spare_i25, 0.0 um from its logic
take spare_i18_nor2_1  # island spare_i18, 0.0 um from its logic
take spare_i19_nor2_1  # island spare_i19, 12.0 um from its logic
take spare_i24_nor2_0  # island spare_i24, 27.3 um from its logic
take spare_i29_nor2_1  # island spare_i29, 15.4 um from its logic
take spare_i26_nor2_0  # island spare_i26, 0.2 um from its logic
take spare_i24_nand2_1  # island spare_i24, 15.4 um from its logic
take spare_i19_nand2_1  # island spare_i19, 12.0 um from its logic
take spare_i18_nand2_2  # island spare_i18, 15.3 um from its logic
take spare_i23_nor2_1  # island spare_i23, 27.3 um from its logic
take spare_i22_nand2_1  # island spare_i22, 27.4 um from its logic
take spare_i18_nor2_2  # island spare_i18, 15.3 um from its logic
take spare_i23_nor2_2  # island spare_i23, 0.1 um from its logic
take spare_i24_nand2_2  # island spare_i24, 11.9 um from its logic
take spare_i24_buf_0  # island spare_i24, 0.0 um from its logic
# register spare_i21_flop_0 u_sync.cfg_hold[8]$_DFFE_PP_
# register spare_i28_flop_0 u_sync.quiesce$_DFFE_PP_
# register spare_i29_flop_0 u_sync.status_hold[34]$_DFFE_PP_
# register spare_i14_flop_0 u_sync.status_idle_copy$_DFFE_PP_
# register spare_i21_flop_1 u_ring.quiesce$_DFFE_PP_
net eco_q_ch0_ready_n
net eco_q_ch0_ready_next
net eco_q_ch0_registers_held
net eco_q_ch0_open
net eco_q_ch0_empty
net eco_q_ch1_ready_n
net eco_q_ch1_ready_next
net eco_q_ch1_registers_held
net eco_q_ch1_open
net eco_q_ch1_empty
net eco_q_ch2_ready_n
net eco_q_ch2_ready_next
net eco_q_ch2_registers_held
net eco_q_ch2_open
net eco_q_ch2_empty
net eco_q_ch3_ready_n
net eco_q_ch3_ready_next
net eco_q_ch3_registers_held
net eco_q_ch3_open
net eco_q_ch3_empty
net eco_q_hold_next
net eco_q_hold_n
net eco_q_hold_differs
net eco_q_compare_n
net eco_q_compare
net eco_q_quiesce_pick
net eco_q_quiesce_pick_n
net eco_q_quiesce_next
net eco_q_quiesce_n
net eco_q_quiesce_west_n
net eco_q_quiesce_east_n
net eco_q_idle_hold_next
net eco_q_idle_hold_n
net eco_q_idle_take
net eco_q_idle_take_n
net eco_q_idle_copy_next
net eco_q_idle_copy_n
net eco_q_addr01_n
net eco_q_addr3
net eco_q_write_access
net eco_q_ctrl_write_n
net eco_q_ctrl_load
net eco_q_ctrl_load_n
net eco_q_ctrl_data_n
net eco_q_ctrl_next
net eco_q_ctrl_n
net eco_q_ctrl
net eco_q_addr01_zero
net eco_q_addr32_eight
net eco_q_bit0_n
net eco_q_old_data0_n
net eco_q_data0_next
net eco_q_status_read
net eco_q_status_idle
net eco_q_idle_read_n
net eco_q_data3_next
net eco_q_queue0_stored
net eco_q_queue1_stored
net eco_q_queue2_stored
net eco_q_queue3_stored
net eco_q_idle_1
net eco_q_idle_2
net eco_q_idle_3
net eco_q_idle_4
net eco_q_idle_5
net eco_q_idle_6
net eco_q_idle_7
net eco_q_idle_8
net eco_q_idle_9
net eco_q_idle_10
net eco_q_idle_11
net eco_q_idle_12
net eco_q_idle_13
net eco_q_idle_14
net eco_q_idle_15
net eco_q_idle_16
net eco_q_idle_17
net eco_q_idle_18
net eco_q_idle_19
net eco_q_idle_20
net eco_q_idle_21
net eco_q_idle_22
net eco_q_idle_23
net eco_q_idle_24
net eco_q_idle_25
net eco_q_idle_26
net eco_q_idle_27
net eco_q_idle_28
net eco_q_idle_29
net eco_q_idle_30
net eco_q_idle_31
net eco_q_idle_n
connect spare_i28_oai22_0 A1 _046070_
connect spare_i28_oai22_0 A2 _046070_
connect spare_i28_oai22_0 B1 eco_q_quiesce_west_n
connect spare_i28_oai22_0 B2 _046076_
connect spare_i28_oai22_0 Y eco_q_ch0_ready_n
connect spare_i28_inv_0 A eco_q_ch0_ready_n
connect spare_i28_inv_0 Y eco_q_ch0_ready_next
connect spare_i28_nand2_0 A _013036_
connect spare_i28_nand2_0 B _013046_
connect spare_i28_nand2_0 Y eco_q_ch0_registers_held
connect spare_i28_nand2_1 A _013318_
connect spare_i28_nand2_1 B _013316_
connect spare_i28_nand2_1 Y eco_q_ch0_open
connect spare_i28_nor2_0 A eco_q_ch0_registers_held
connect spare_i28_nor2_0 B eco_q_ch0_open
connect spare_i28_nor2_0 Y eco_q_ch0_empty
connect spare_i29_oai22_0 A1 _046077_
connect spare_i29_oai22_0 A2 _046077_
connect spare_i29_oai22_0 B1 eco_q_quiesce_west_n
connect spare_i29_oai22_0 B2 _046083_
connect spare_i29_oai22_0 Y eco_q_ch1_ready_n
connect spare_i29_inv_0 A eco_q_ch1_ready_n
connect spare_i29_inv_0 Y eco_q_ch1_ready_next
connect spare_i29_nand2_0 A _013039_
connect spare_i29_nand2_0 B _013047_
connect spare_i29_nand2_0 Y eco_q_ch1_registers_held
connect spare_i29_nand2_1 A _013321_
connect spare_i29_nand2_1 B _013319_
connect spare_i29_nand2_1 Y eco_q_ch1_open
connect spare_i29_nor2_0 A eco_q_ch1_registers_held
connect spare_i29_nor2_0 B eco_q_ch1_open
connect spare_i29_nor2_0 Y eco_q_ch1_empty
connect spare_i30_oai22_0 A1 _046089_
connect spare_i30_oai22_0 A2 _046089_
connect spare_i30_oai22_0 B1 eco_q_quiesce_east_n
connect spare_i30_oai22_0 B2 _046092_
connect spare_i30_oai22_0 Y eco_q_ch2_ready_n
connect spare_i30_inv_0 A eco_q_ch2_ready_n
connect spare_i30_inv_0 Y eco_q_ch2_ready_next
connect spare_i30_nand2_0 A _013042_
connect spare_i30_nand2_0 B _013048_
connect spare_i30_nand2_0 Y eco_q_ch2_registers_held
connect spare_i30_nand2_1 A _013324_
connect spare_i30_nand2_1 B _013322_
connect spare_i30_nand2_1 Y eco_q_ch2_open
connect spare_i30_nor2_0 A eco_q_ch2_registers_held
connect spare_i30_nor2_0 B eco_q_ch2_open
connect spare_i30_nor2_0 Y eco_q_ch2_empty
connect spare_i31_oai22_0 A1 _046063_
connect spare_i31_oai22_0 A2 _046063_
connect spare_i31_oai22_0 B1 eco_q_quiesce_east_n
connect spare_i31_oai22_0 B2 _046069_
connect spare_i31_oai22_0 Y eco_q_ch3_ready_n
connect spare_i31_inv_0 A eco_q_ch3_ready_n
connect spare_i31_inv_0 Y eco_q_ch3_ready_next
connect spare_i31_nand2_0 A _013033_
connect spare_i31_nand2_0 B _013049_
connect spare_i31_nand2_0 Y eco_q_ch3_registers_held
connect spare_i31_nand2_1 A _013315_
connect spare_i31_nand2_1 B _013313_
connect spare_i31_nand2_1 Y eco_q_ch3_open
connect spare_i31_nor2_0 A eco_q_ch3_registers_held
connect spare_i31_nor2_0 B eco_q_ch3_open
connect spare_i31_nor2_0 Y eco_q_ch3_empty
connect spare_i21_aoi22_0 A1 _025791_
connect spare_i21_aoi22_0 A2 eco_q_ctrl_n
connect spare_i21_aoi22_0 B1 _025792_
connect spare_i21_aoi22_0 B2 eco_q_hold_n
connect spare_i21_aoi22_0 Y eco_q_hold_next
connect spare_i21_flop_0 D eco_q_hold_next
connect spare_i21_flop_0 CLK u_sync.cfg_hold[0]$_DFFE_PP_/CLK
connect spare_i21_flop_0 QN eco_q_hold_n
connect spare_i21_xor2_0 A eco_q_ctrl_n
connect spare_i21_xor2_0 B eco_q_hold_n
connect spare_i21_xor2_0 Y eco_q_hold_differs
connect spare_i21_nor2_0 A _025788_
connect spare_i21_nor2_0 B eco_q_hold_differs
connect spare_i21_nor2_0 Y eco_q_compare_n
connect spare_i21_inv_0 A eco_q_compare_n
connect spare_i21_inv_0 Y eco_q_compare
connect spare_i28_aoi22_0 A1 _027457_
connect spare_i28_aoi22_0 A2 eco_q_hold_n
connect spare_i28_aoi22_0 B1 _027458_
connect spare_i28_aoi22_0 B2 eco_q_quiesce_n
connect spare_i28_aoi22_0 Y eco_q_quiesce_pick
connect spare_i28_inv_1 A eco_q_quiesce_pick
connect spare_i28_inv_1 Y eco_q_quiesce_pick_n
connect spare_i28_nor2_1 A eco_q_quiesce_pick_n
connect spare_i28_nor2_1 B _013020_
connect spare_i28_nor2_1 Y eco_q_quiesce_next
connect spare_i28_flop_0 D eco_q_quiesce_next
connect spare_i28_flop_0 QN eco_q_quiesce_n
connect spare_i28_buf_0 A eco_q_quiesce_n
connect spare_i28_buf_0 Y eco_q_quiesce_west_n
connect spare_i28_buf_1 A eco_q_quiesce_n
connect spare_i28_buf_1 Y eco_q_quiesce_east_n
connect spare_i29_aoi22_0 A1 _018787_
connect spare_i29_aoi22_0 A2 eco_q_idle_n
connect spare_i29_aoi22_0 B1 net3946
connect spare_i29_aoi22_0 B2 eco_q_idle_hold_n
connect spare_i29_aoi22_0 Y eco_q_idle_hold_next
connect spare_i29_flop_0 D eco_q_idle_hold_next
connect spare_i29_flop_0 QN eco_q_idle_hold_n
connect spare_i28_nor2_2 A eco_q_idle_hold_n
connect spare_i28_nor2_2 B _013011_
connect spare_i28_nor2_2 Y eco_q_idle_take
connect spare_i21_inv_1 A eco_q_idle_take
connect spare_i21_inv_1 Y eco_q_idle_take_n
connect spare_i14_aoi22_0 A1 _018688_
connect spare_i14_aoi22_0 A2 eco_q_idle_take_n
connect spare_i14_aoi22_0 B1 _018687_
connect spare_i14_aoi22_0 B2 eco_q_idle_copy_n
connect spare_i14_aoi22_0 Y eco_q_idle_copy_next
connect spare_i14_flop_0 D eco_q_idle_copy_next
connect spare_i14_flop_0 CLK u_sync.status_rwd_copy$_DFFE_PP_/CLK
connect spare_i14_flop_0 QN eco_q_idle_copy_n
connect spare_i21_nand2_0 A net10135
connect spare_i21_nand2_0 B net10136
connect spare_i21_nand2_0 Y eco_q_addr01_n
connect spare_i21_nor2_1 A eco_q_addr01_n
connect spare_i21_nor2_1 B _018552_
connect spare_i21_nor2_1 Y eco_q_addr3
connect spare_i21_nor2_2 A _018547_
connect spare_i21_nor2_2 B _000008_
connect spare_i21_nor2_2 Y eco_q_write_access
connect spare_i21_nand2_1 A eco_q_addr3
connect spare_i21_nand2_1 B eco_q_write_access
connect spare_i21_nand2_1 Y eco_q_ctrl_write_n
connect spare_i21_nand2_2 A eco_q_ctrl_write_n
connect spare_i21_nand2_2 B _018542_
connect spare_i21_nand2_2 Y eco_q_ctrl_load
connect spare_i14_inv_0 A eco_q_ctrl_load
connect spare_i14_inv_0 Y eco_q_ctrl_load_n
connect spare_i28_nand2_2 A _018761_
connect spare_i28_nand2_2 B _018542_
connect spare_i28_nand2_2 Y eco_q_ctrl_data_n
connect spare_i21_oai22_0 A1 eco_q_ctrl_load_n
connect spare_i21_oai22_0 A2 eco_q_ctrl_data_n
connect spare_i21_oai22_0 B1 eco_q_ctrl_load
connect spare_i21_oai22_0 B2 eco_q_ctrl_n
connect spare_i21_oai22_0 Y eco_q_ctrl_next
connect spare_i21_flop_1 D eco_q_ctrl_next
connect spare_i21_flop_1 CLK u_ring.out_data[0]$_DFF_P_/CLK
connect spare_i21_flop_1 QN eco_q_ctrl_n
connect spare_i14_inv_1 A eco_q_ctrl_n
connect spare_i14_inv_1 Y eco_q_ctrl
connect spare_i14_nor2_0 A net10135
connect spare_i14_nor2_0 B net10136
connect spare_i14_nor2_0 Y eco_q_addr01_zero
connect spare_i14_nor2_1 A net10137
connect spare_i14_nor2_1 B _000004_
connect spare_i14_nor2_1 Y eco_q_addr32_eight
connect spare_i07_aoi22_0 A1 eco_q_addr3
connect spare_i07_aoi22_0 A2 eco_q_ctrl
connect spare_i07_aoi22_0 B1 eco_q_addr01_zero
connect spare_i07_aoi22_0 B2 eco_q_addr32_eight
connect spare_i07_aoi22_0 Y eco_q_bit0_n
connect spare_i22_inv_0 A _018562_
connect spare_i22_inv_0 Y eco_q_old_data0_n
connect spare_i14_oai22_0 A1 eco_q_old_data0_n
connect spare_i14_oai22_0 A2 eco_q_old_data0_n
connect spare_i14_oai22_0 B1 eco_q_bit0_n
connect spare_i14_oai22_0 B2 _018548_
connect spare_i14_oai22_0 Y eco_q_data0_next
connect spare_i14_nor2_2 A _018548_
connect spare_i14_nor2_2 B _018553_
connect spare_i14_nor2_2 Y eco_q_status_read
connect spare_i22_nor2_0 A eco_q_idle_copy_n
connect spare_i22_nor2_0 B _013011_
connect spare_i22_nor2_0 Y eco_q_status_idle
connect spare_i15_nand2_0 A eco_q_status_read
connect spare_i15_nand2_0 B eco_q_status_idle
connect spare_i15_nand2_0 Y eco_q_idle_read_n
connect spare_i22_nand2_0 A _018573_
connect spare_i22_nand2_0 B eco_q_idle_read_n
connect spare_i22_nand2_0 Y eco_q_data3_next
connect spare_i26_buf_0 A _017891_
connect spare_i26_buf_0 Y eco_q_queue0_stored
connect spare_i20_buf_0 A _017524_
connect spare_i20_buf_0 Y eco_q_queue1_stored
connect spare_i18_buf_0 A _016381_
connect spare_i18_buf_0 Y eco_q_queue2_stored
connect spare_i18_buf_1 A _015876_
connect spare_i18_buf_1 Y eco_q_queue3_stored
connect spare_i19_nand2_0 A _012921_
connect spare_i19_nand2_0 B _012922_
connect spare_i19_nand2_0 Y eco_q_idle_1
connect spare_i18_nand2_0 A _012917_
connect spare_i18_nand2_0 B _012918_
connect spare_i18_nand2_0 Y eco_q_idle_2
connect spare_i25_nand2_0 A _000155_
connect spare_i25_nand2_0 B _000157_
connect spare_i25_nand2_0 Y eco_q_idle_3
connect spare_i18_nand2_1 A _012915_
connect spare_i18_nand2_1 B _012916_
connect spare_i18_nand2_1 Y eco_q_idle_4
connect spare_i25_nand2_1 A _007258_
connect spare_i25_nand2_1 B _013022_
connect spare_i25_nand2_1 Y eco_q_idle_5
connect spare_i26_nand2_0 A _012919_
connect spare_i26_nand2_0 B _012920_
connect spare_i26_nand2_0 Y eco_q_idle_6
connect spare_i17_nand2_0 A _013043_
connect spare_i17_nand2_0 B _018343_
connect spare_i17_nand2_0 Y eco_q_idle_7
connect spare_i25_nand2_2 A _013050_
connect spare_i25_nand2_2 B _000156_
connect spare_i25_nand2_2 Y eco_q_idle_8
connect spare_i29_nand2_2 A eco_q_ch1_empty
connect spare_i29_nand2_2 B _013021_
connect spare_i29_nand2_2 Y eco_q_idle_9
connect spare_i20_nand2_0 A _013053_
connect spare_i20_nand2_0 B _013052_
connect spare_i20_nand2_0 Y eco_q_idle_10
connect spare_i30_nand2_2 A eco_q_ch2_empty
connect spare_i30_nand2_2 B eco_q_ch3_empty
connect spare_i30_nand2_2 Y eco_q_idle_11
connect spare_i32_nand2_0 A _013051_
connect spare_i32_nand2_0 B _013028_
connect spare_i32_nand2_0 Y eco_q_idle_12
connect spare_i16_nand2_0 A eco_q_ch0_empty
connect spare_i16_nand2_0 B _014657_
connect spare_i16_nand2_0 Y eco_q_idle_13
connect spare_i19_nor2_0 A eco_q_queue0_stored
connect spare_i19_nor2_0 B eco_q_queue1_stored
connect spare_i19_nor2_0 Y eco_q_idle_14
connect spare_i18_nor2_0 A eco_q_queue3_stored
connect spare_i18_nor2_0 B _018350_
connect spare_i18_nor2_0 Y eco_q_idle_15
connect spare_i23_nor2_0 A eco_q_queue2_stored
connect spare_i23_nor2_0 B eco_q_quiesce_east_n
connect spare_i23_nor2_0 Y eco_q_idle_16
connect spare_i24_nand2_0 A eco_q_idle_15
connect spare_i24_nand2_0 B eco_q_idle_16
connect spare_i24_nand2_0 Y eco_q_idle_17
connect spare_i25_nor2_0 A eco_q_idle_5
connect spare_i25_nor2_0 B eco_q_idle_8
connect spare_i25_nor2_0 Y eco_q_idle_18
connect spare_i18_nor2_1 A eco_q_idle_2
connect spare_i18_nor2_1 B eco_q_idle_4
connect spare_i18_nor2_1 Y eco_q_idle_19
connect spare_i19_nor2_1 A eco_q_idle_1
connect spare_i19_nor2_1 B eco_q_idle_6
connect spare_i19_nor2_1 Y eco_q_idle_20
connect spare_i24_nor2_0 A eco_q_idle_3
connect spare_i24_nor2_0 B eco_q_idle_7
connect spare_i24_nor2_0 Y eco_q_idle_21
connect spare_i29_nor2_1 A eco_q_idle_9
connect spare_i29_nor2_1 B eco_q_idle_11
connect spare_i29_nor2_1 Y eco_q_idle_22
connect spare_i26_nor2_0 A eco_q_idle_10
connect spare_i26_nor2_0 B eco_q_idle_12
connect spare_i26_nor2_0 Y eco_q_idle_23
connect spare_i24_nand2_1 A eco_q_idle_18
connect spare_i24_nand2_1 B eco_q_idle_21
connect spare_i24_nand2_1 Y eco_q_idle_24
connect spare_i19_nand2_1 A eco_q_idle_20
connect spare_i19_nand2_1 B eco_q_idle_23
connect spare_i19_nand2_1 Y eco_q_idle_25
connect spare_i18_nand2_2 A eco_q_idle_14
connect spare_i18_nand2_2 B eco_q_idle_19
connect spare_i18_nand2_2 Y eco_q_idle_26
connect spare_i23_nor2_1 A eco_q_idle_17
connect spare_i23_nor2_1 B eco_q_idle_13
connect spare_i23_nor2_1 Y eco_q_idle_27
connect spare_i22_nand2_1 A eco_q_idle_22
connect spare_i22_nand2_1 B eco_q_idle_27
connect spare_i22_nand2_1 Y eco_q_idle_28
connect spare_i18_nor2_2 A eco_q_idle_25
connect spare_i18_nor2_2 B eco_q_idle_26
connect spare_i18_nor2_2 Y eco_q_idle_29
connect spare_i23_nor2_2 A eco_q_idle_28
connect spare_i23_nor2_2 B eco_q_idle_24
connect spare_i23_nor2_2 Y eco_q_idle_30
connect spare_i24_nand2_2 A eco_q_idle_29
connect spare_i24_nand2_2 B eco_q_idle_30
connect spare_i24_nand2_2 Y eco_q_idle_31
connect spare_i24_buf_0 A eco_q_idle_31
connect spare_i24_buf_0 Y eco_q_idle_n
connect u_ing0.req_ready$_DFF_P_ D eco_q_ch0_ready_next
connect u_ing1.req_ready$_DFF_P_ D eco_q_ch1_ready_next
connect u_ing2.req_ready$_DFF_P_ D eco_q_ch2_ready_next
connect u_ing3.req_ready$_DFF_P_ D eco_q_ch3_ready_next
connect _058027_ A2 eco_q_compare
connect u_ring.out_data[0]$_DFF_P_ D eco_q_data0_next
connect u_ring.out_data[3]$_DFF_P_ D eco_q_data3_next
