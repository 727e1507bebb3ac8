# frame error bit of the ring node (STATUS bit 3), mapped by hand from the changed RTL onto the nets
# of the base netlist; a flop's QN holds the complement of the value that it stores
#   _018548_  not (ring reset released, node matches, command bit 7 clear)
#   _018553_  not (register address is STATUS)
#   _018537_  data byte judged good
#   _018543_  in_valid
#   _013010_  not skip
#   _018546_  ring reset released and the byte forwarded
#   _013007_  ring reset asserted
#   _018573_  not (old next value of out_data[3])
gate nor2 A=_018548_ B=_018553_ Y=eco_status_hit
gate nand2 A=_018537_ B=eco_status_hit Y=eco_status_read_n
gate oai22 A1=_018573_ A2=_018573_ B1=eco_status_read_n B2=eco_frame_error_n Y=eco_out_data3_next
gate nand2 A=_018543_ B=_013010_ Y=eco_byte_taken_n
gate nor2 A=eco_byte_taken_n B=_018546_ Y=eco_frame_error_set
gate inv A=eco_frame_error_n Y=eco_frame_error
gate aoi22 A1=eco_frame_error A2=eco_status_read_n B1=eco_frame_error_set B2=eco_frame_error_set Y=eco_frame_error_next_n
gate nor2 A=_013007_ B=eco_frame_error_next_n Y=eco_frame_error_next
# on the ring clock leaf of the input stage; SE and SI stay tied low, so the bit is not scanned
gate flop D=eco_frame_error_next CLK=u_ring.in_valid$_SDFF_PP0_/CLK QN=eco_frame_error_n
# the RTL register that the flop stands for, which equivalence pairs it with
register u_ring.frame_error$_DFFE_PP_
move u_ring.out_data[3]$_DFF_P_ D eco_out_data3_next
