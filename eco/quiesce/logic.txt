# port quiesce, CTRL, REVISION and STATUS bit 3 (release 1.2), mapped from eco/quiesce/rtl.patch onto the
# nets of the released netlist; written by eco/quiesce/logic.py, which holds the meaning of every old net

# channels: ready closes while QUIESCE holds, unless the write's second transfer is still due
#   per channel: req_ready's old next value, expect_beat1's next value, then the complements of
#   req_ready, port_valid, skid_valid and expect_beat1
gate oai22 A1=_046070_ A2=_046070_ B1=eco_q_quiesce_west_n B2=_046076_ Y=eco_q_ch0_ready_n
gate inv A=eco_q_ch0_ready_n Y=eco_q_ch0_ready_next
move u_ing0.req_ready$_DFF_P_ D eco_q_ch0_ready_next
gate nand2 A=_013036_ B=_013046_ Y=eco_q_ch0_registers_held
gate nand2 A=_013318_ B=_013316_ Y=eco_q_ch0_open
gate nor2 A=eco_q_ch0_registers_held B=eco_q_ch0_open Y=eco_q_ch0_empty
gate oai22 A1=_046077_ A2=_046077_ B1=eco_q_quiesce_west_n B2=_046083_ Y=eco_q_ch1_ready_n
gate inv A=eco_q_ch1_ready_n Y=eco_q_ch1_ready_next
move u_ing1.req_ready$_DFF_P_ D eco_q_ch1_ready_next
gate nand2 A=_013039_ B=_013047_ Y=eco_q_ch1_registers_held
gate nand2 A=_013321_ B=_013319_ Y=eco_q_ch1_open
gate nor2 A=eco_q_ch1_registers_held B=eco_q_ch1_open Y=eco_q_ch1_empty
gate oai22 A1=_046089_ A2=_046089_ B1=eco_q_quiesce_east_n B2=_046092_ Y=eco_q_ch2_ready_n
gate inv A=eco_q_ch2_ready_n Y=eco_q_ch2_ready_next
move u_ing2.req_ready$_DFF_P_ D eco_q_ch2_ready_next
gate nand2 A=_013042_ B=_013048_ Y=eco_q_ch2_registers_held
gate nand2 A=_013324_ B=_013322_ Y=eco_q_ch2_open
gate nor2 A=eco_q_ch2_registers_held B=eco_q_ch2_open Y=eco_q_ch2_empty
gate oai22 A1=_046063_ A2=_046063_ B1=eco_q_quiesce_east_n B2=_046069_ Y=eco_q_ch3_ready_n
gate inv A=eco_q_ch3_ready_n Y=eco_q_ch3_ready_next
move u_ing3.req_ready$_DFF_P_ D eco_q_ch3_ready_next
gate nand2 A=_013033_ B=_013049_ Y=eco_q_ch3_registers_held
gate nand2 A=_013315_ B=_013313_ Y=eco_q_ch3_open
gate nor2 A=eco_q_ch3_registers_held B=eco_q_ch3_open Y=eco_q_ch3_empty

# configuration handshake, ring side: QUIESCE joins the held value and its compare
#   _025791_ _025792_  send, and its complement
#   _025788_  part of the held value's compare, into the send gate's A2
gate aoi22 A1=_025791_ A2=eco_q_ctrl_n B1=_025792_ B2=eco_q_hold_n Y=eco_q_hold_next
gate flop D=eco_q_hold_next CLK=u_sync.cfg_hold[0]$_DFFE_PP_/CLK QN=eco_q_hold_n
register u_sync.cfg_hold[8]$_DFFE_PP_
gate xor2 A=eco_q_ctrl_n B=eco_q_hold_n Y=eco_q_hold_differs
gate nor2 A=_025788_ B=eco_q_hold_differs Y=eco_q_compare_n
gate inv A=eco_q_compare_n Y=eco_q_compare
move _058027_ A2 eco_q_compare

# configuration handshake, core side: the core's copy of QUIESCE, on the spare's own clk leaf
#   _027457_ _027458_  toggle changed or core reset, and its complement
#   _013020_  core reset asserted
gate aoi22 A1=_027457_ A2=eco_q_hold_n B1=_027458_ B2=eco_q_quiesce_n Y=eco_q_quiesce_pick
gate inv A=eco_q_quiesce_pick Y=eco_q_quiesce_pick_n
gate nor2 A=eco_q_quiesce_pick_n B=_013020_ Y=eco_q_quiesce_next
gate flop D=eco_q_quiesce_next QN=eco_q_quiesce_n
register u_sync.quiesce$_DFFE_PP_
gate buf A=eco_q_quiesce_n Y=eco_q_quiesce_west_n
gate buf A=eco_q_quiesce_n Y=eco_q_quiesce_east_n

# status handshake: IDLE joins the held value on the core side (on the spare's own clk leaf) and gets a
# copy on the ring side
#   _018787_ net3946  status send, and its complement
#   _018687_ _018688_  ring copies keep their value (and no core reset), and its complement
#   _013011_  core reset in the ring domain
gate aoi22 A1=_018787_ A2=eco_q_idle_n B1=net3946 B2=eco_q_idle_hold_n Y=eco_q_idle_hold_next
gate flop D=eco_q_idle_hold_next QN=eco_q_idle_hold_n
register u_sync.status_hold[34]$_DFFE_PP_
gate nor2 A=eco_q_idle_hold_n B=_013011_ Y=eco_q_idle_take
gate inv A=eco_q_idle_take Y=eco_q_idle_take_n
gate aoi22 A1=_018688_ A2=eco_q_idle_take_n B1=_018687_ B2=eco_q_idle_copy_n Y=eco_q_idle_copy_next
gate flop D=eco_q_idle_copy_next CLK=u_sync.status_rwd_copy$_DFFE_PP_/CLK QN=eco_q_idle_copy_n
register u_sync.status_idle_copy$_DFFE_PP_

# ring node: CTRL at address 3 (write and read), REVISION at address 8, IDLE in STATUS bit 3
#   net10135 net10136 net10137 net10138  address bits 0 to 3 of the command byte in the output stage
#   _000004_ _000008_  address bit 3 and command bit 7, inverted
#   _018552_  address bit 2 or bit 3
#   _018547_  no access (data byte judged, node matches)
#   _018548_  no read access of this node, or ring reset
#   _018553_  address is not STATUS
#   _013007_ _018542_  ring reset asserted, released
#   _018761_ _000073_  bit 0 of the data byte, and its complement
#   _018562_  old next value of out_data[0]
#   _018573_  complement of the old next value of out_data[3]
gate nand2 A=net10135 B=net10136 Y=eco_q_addr01_n
gate nor2 A=eco_q_addr01_n B=_018552_ Y=eco_q_addr3
gate nor2 A=_018547_ B=_000008_ Y=eco_q_write_access
gate nand2 A=eco_q_addr3 B=eco_q_write_access Y=eco_q_ctrl_write_n
gate nand2 A=eco_q_ctrl_write_n B=_018542_ Y=eco_q_ctrl_load
gate inv A=eco_q_ctrl_load Y=eco_q_ctrl_load_n
gate nand2 A=_018761_ B=_018542_ Y=eco_q_ctrl_data_n
gate oai22 A1=eco_q_ctrl_load_n A2=eco_q_ctrl_data_n B1=eco_q_ctrl_load B2=eco_q_ctrl_n Y=eco_q_ctrl_next
gate flop D=eco_q_ctrl_next CLK=u_ring.out_data[0]$_DFF_P_/CLK QN=eco_q_ctrl_n
register u_ring.quiesce$_DFFE_PP_
gate inv A=eco_q_ctrl_n Y=eco_q_ctrl
gate nor2 A=net10135 B=net10136 Y=eco_q_addr01_zero
gate nor2 A=net10137 B=_000004_ Y=eco_q_addr32_eight
gate aoi22 A1=eco_q_addr3 A2=eco_q_ctrl B1=eco_q_addr01_zero B2=eco_q_addr32_eight Y=eco_q_bit0_n
gate inv A=_018562_ Y=eco_q_old_data0_n
gate oai22 A1=eco_q_old_data0_n A2=eco_q_old_data0_n B1=eco_q_bit0_n B2=_018548_ Y=eco_q_data0_next
move u_ring.out_data[0]$_DFF_P_ D eco_q_data0_next
gate nor2 A=_018548_ B=_018553_ Y=eco_q_status_read
gate nor2 A=eco_q_idle_copy_n B=_013011_ Y=eco_q_status_idle
gate nand2 A=eco_q_status_read B=eco_q_status_idle Y=eco_q_idle_read_n
gate nand2 A=_018573_ B=eco_q_idle_read_n Y=eco_q_data3_next
move u_ring.out_data[3]$_DFF_P_ D eco_q_data3_next

# IDLE: QUIESCE in the core and every term empty; a class queue is empty when it stores nothing,
# its head buffer is empty and no read is in flight
#   per queue: entries stored, then the complements of both buffered bits and of inflight
#   the stored-count compare of each queue is a weak gate with loads of its own, so it is buffered
gate buf A=_017891_ Y=eco_q_queue0_stored
gate buf A=_017524_ Y=eco_q_queue1_stored
gate buf A=_016381_ Y=eco_q_queue2_stored
gate buf A=_015876_ Y=eco_q_queue3_stored
#   _013028_  flit register empty
#   _013021_  the last flit sent is counted
#   _014657_  no line waits for its pool read
#   _013043_  no pool read in flight
#   _018343_  data buffer empty
#   _000155_  open flit count bit 0 clear
#   _000156_  open flit count bit 1 clear
#   _000157_  open flit count bit 2 clear
#   _018350_  owed data flits bit 0 or 1 set
#   _007258_  owed data flits bit 2 clear
#   _013022_  grant register empty
gate nand2 A=_012921_ B=_012922_ Y=eco_q_idle_1
gate nand2 A=_012917_ B=_012918_ Y=eco_q_idle_2
gate nand2 A=_000155_ B=_000157_ Y=eco_q_idle_3
gate nand2 A=_012915_ B=_012916_ Y=eco_q_idle_4
gate nand2 A=_007258_ B=_013022_ Y=eco_q_idle_5
gate nand2 A=_012919_ B=_012920_ Y=eco_q_idle_6
gate nand2 A=_013043_ B=_018343_ Y=eco_q_idle_7
gate nand2 A=_013050_ B=_000156_ Y=eco_q_idle_8
gate nand2 A=eco_q_ch1_empty B=_013021_ Y=eco_q_idle_9
gate nand2 A=_013053_ B=_013052_ Y=eco_q_idle_10
gate nand2 A=eco_q_ch2_empty B=eco_q_ch3_empty Y=eco_q_idle_11
gate nand2 A=_013051_ B=_013028_ Y=eco_q_idle_12
gate nand2 A=eco_q_ch0_empty B=_014657_ Y=eco_q_idle_13
gate nor2 A=eco_q_queue0_stored B=eco_q_queue1_stored Y=eco_q_idle_14
gate nor2 A=eco_q_queue3_stored B=_018350_ Y=eco_q_idle_15
gate nor2 A=eco_q_queue2_stored B=eco_q_quiesce_east_n Y=eco_q_idle_16
gate nand2 A=eco_q_idle_15 B=eco_q_idle_16 Y=eco_q_idle_17
gate nor2 A=eco_q_idle_5 B=eco_q_idle_8 Y=eco_q_idle_18
gate nor2 A=eco_q_idle_2 B=eco_q_idle_4 Y=eco_q_idle_19
gate nor2 A=eco_q_idle_1 B=eco_q_idle_6 Y=eco_q_idle_20
gate nor2 A=eco_q_idle_3 B=eco_q_idle_7 Y=eco_q_idle_21
gate nor2 A=eco_q_idle_9 B=eco_q_idle_11 Y=eco_q_idle_22
gate nor2 A=eco_q_idle_10 B=eco_q_idle_12 Y=eco_q_idle_23
gate nand2 A=eco_q_idle_18 B=eco_q_idle_21 Y=eco_q_idle_24
gate nand2 A=eco_q_idle_20 B=eco_q_idle_23 Y=eco_q_idle_25
gate nand2 A=eco_q_idle_14 B=eco_q_idle_19 Y=eco_q_idle_26
gate nor2 A=eco_q_idle_17 B=eco_q_idle_13 Y=eco_q_idle_27
gate nand2 A=eco_q_idle_22 B=eco_q_idle_27 Y=eco_q_idle_28
gate nor2 A=eco_q_idle_25 B=eco_q_idle_26 Y=eco_q_idle_29
gate nor2 A=eco_q_idle_28 B=eco_q_idle_24 Y=eco_q_idle_30
gate nand2 A=eco_q_idle_29 B=eco_q_idle_30 Y=eco_q_idle_31
gate buf A=eco_q_idle_31 Y=eco_q_idle_n
