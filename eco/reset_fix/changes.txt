# The reset fix of release 2.5 as a change to release 2.4's routed layout, read by the reset ECO stage
# (flow/13_reset_eco.tcl). Instance and net names are those of release 2.4's layout, which the flow rebuilds
# from the sources of eco/reset_fix/base.patch; new flops take the names that synthesis gives the same
# registers of the current sources.
#
#   cell NAME MASTER near INST       a new cell, set down at INST's place and legalized beside it
#   replace OLD NEW MASTER           NEW takes OLD's place and its nets on the pins that both have; OLD goes
#   net NAME                         a new net
#   connect INST PIN NET             a pin onto a net, given by name or as INST/PIN of a pin already on it
#   scan INST                        a scan flop joins the chain of the nearest scan flop on its clock net,
#                                    straight ahead of it, and takes that flop's scan enable
#   repeat_short_bits                each long bit of a bus with planned repeaters that holds fewer cells on
#                                    its way to its farthest load than the spacing asks takes one repeater
#                                    of the bus's cell halfway along the longest piece of that way
#
# The RTL's change (rtl/iarb_reset_sync.sv, rtl/iarb.sv, rtl/iarb_ring.sv, rtl/iarb_sync.sv,
# rtl/iarb_arbiter.sv) and how each part maps:
# - Each synchronizer's second stage loses its asynchronous clear and is a scan flop on the chains; its
#   data, clock and output nets stay.
# - u_rst_core and u_rst_ring take a gate chain of two flops, both cleared at once by the synchronizer's
#   reset; DFFASRHQN has QN alone, so an inverter takes the first stage's output to the second's data.
# - Each output gate took the synchronized reset; it now also takes the gate chain's second stage, as a
#   third input of a NOR3 on the QN sides of the flops and of the output's enable.
# - The arbiter takes credit returns only while crd_ready and the synchronized core reset are both high:
#   an AND2 of the two now drives the select of the eight AND2 gates that fed req_returned and
#   rwd_returned.

# core reset synchronizer
replace u_rst_core.rst_n_sync$_DFF_PN0_ u_rst_core.rst_n_sync$_DFF_P_ SDFHx1_ASAP7_75t_SL
scan u_rst_core.rst_n_sync$_DFF_P_
cell u_rst_core.g_gate.gate_stage$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L near u_rst_core.stage$_DFF_PN0_
cell u_rst_core.g_gate.gate_n$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L near u_rst_core.stage$_DFF_PN0_
cell reset_eco_core_gate_inv INVx1_ASAP7_75t_L near u_rst_core.stage$_DFF_PN0_
net reset_eco_core_gate_stage_n
net reset_eco_core_gate_stage
net reset_eco_core_gate_n_n
connect u_rst_core.g_gate.gate_stage$_DFF_PN0_ CLK u_rst_core.stage$_DFF_PN0_/CLK
connect u_rst_core.g_gate.gate_stage$_DFF_PN0_ D u_rst_core.stage$_DFF_PN0_/D
connect u_rst_core.g_gate.gate_stage$_DFF_PN0_ RESETN u_rst_core.stage$_DFF_PN0_/RESETN
connect u_rst_core.g_gate.gate_stage$_DFF_PN0_ SETN u_rst_core.stage$_DFF_PN0_/SETN
connect u_rst_core.g_gate.gate_stage$_DFF_PN0_ QN reset_eco_core_gate_stage_n
connect reset_eco_core_gate_inv A reset_eco_core_gate_stage_n
connect reset_eco_core_gate_inv Y reset_eco_core_gate_stage
connect u_rst_core.g_gate.gate_n$_DFF_PN0_ CLK u_rst_core.stage$_DFF_PN0_/CLK
connect u_rst_core.g_gate.gate_n$_DFF_PN0_ D reset_eco_core_gate_stage
connect u_rst_core.g_gate.gate_n$_DFF_PN0_ RESETN u_rst_core.stage$_DFF_PN0_/RESETN
connect u_rst_core.g_gate.gate_n$_DFF_PN0_ SETN u_rst_core.stage$_DFF_PN0_/SETN
connect u_rst_core.g_gate.gate_n$_DFF_PN0_ QN reset_eco_core_gate_n_n

# core output gates: req0_ready to req3_ready and flit_valid were NOR2 gates of the synchronized reset's QN
# side (A) and the output's inverted enable (B), and crd_ready an AND2 of the reset's true side and
# crd_ready's own register; each is now a NOR3 that also takes the gate chain's QN side (C), through a
# buffer among them by req2_ready's gate, so that the reset's own path gains no stage; crd_ready's takes
# the reset's QN side from the buffer that flit_valid's gate took (net2599) and its register's QN
cell reset_eco_core_gate_buf BUFx4_ASAP7_75t_SL near _046822_
net reset_eco_core_gate_n_buf
connect reset_eco_core_gate_buf A reset_eco_core_gate_n_n
connect reset_eco_core_gate_buf Y reset_eco_core_gate_n_buf
replace _046823_ reset_eco_req0_ready_gate NOR3x1_ASAP7_75t_SL
replace _046824_ reset_eco_req1_ready_gate NOR3x1_ASAP7_75t_SL
replace _046822_ reset_eco_req2_ready_gate NOR3x1_ASAP7_75t_SL
replace _046821_ reset_eco_req3_ready_gate NOR3x1_ASAP7_75t_SL
replace _046826_ reset_eco_flit_valid_gate NOR3x1_ASAP7_75t_SL
replace _046820_ reset_eco_crd_ready_gate NOR3x1_ASAP7_75t_SL
connect reset_eco_req0_ready_gate C reset_eco_core_gate_n_buf
connect reset_eco_req1_ready_gate C reset_eco_core_gate_n_buf
connect reset_eco_req2_ready_gate C reset_eco_core_gate_n_buf
connect reset_eco_req3_ready_gate C reset_eco_core_gate_n_buf
connect reset_eco_flit_valid_gate C reset_eco_core_gate_n_buf
connect reset_eco_crd_ready_gate A net2599
connect reset_eco_crd_ready_gate B _013067_
connect reset_eco_crd_ready_gate C reset_eco_core_gate_n_buf

# flit_valid's gate also fed _078055_, the AND2 with flit_ready behind u_pack.sent and u_pool.returned_valid,
# which take the packer's valid under the synchronized reset alone: a NOR2 of the gate's two former inputs
# keeps that function for them
cell reset_eco_sent_gate NOR2x1_ASAP7_75t_SL near _078055_
net reset_eco_sent_valid
connect reset_eco_sent_gate A net2599
connect reset_eco_sent_gate B _013025_
connect reset_eco_sent_gate Y reset_eco_sent_valid
connect _078055_ A reset_eco_sent_valid

# credit returns: the eight gates took crd_ready alone (_014430_); net2625 is the synchronized core
# reset's true side, which crd_ready's output gate took
cell reset_eco_returns AND2x2_ASAP7_75t_R near _060161_
net reset_eco_return_take
connect reset_eco_returns A _014430_
connect reset_eco_returns B net2625
connect reset_eco_returns Y reset_eco_return_take
connect _060161_ A reset_eco_return_take
connect _060162_ A reset_eco_return_take
connect _060163_ A reset_eco_return_take
connect _060164_ A reset_eco_return_take
connect _060218_ A reset_eco_return_take
connect _060219_ A reset_eco_return_take
connect _060220_ A reset_eco_return_take
connect _060221_ A reset_eco_return_take

# ring reset synchronizer and the link reset in the ring domain
replace u_rst_ring.rst_n_sync$_DFF_PN0_ u_rst_ring.rst_n_sync$_DFF_P_ SDFHx1_ASAP7_75t_L
scan u_rst_ring.rst_n_sync$_DFF_P_
replace u_sync.u_link_reset.rst_n_sync$_DFF_PN0_ u_sync.u_link_reset.rst_n_sync$_DFF_P_ SDFHx1_ASAP7_75t_R
scan u_sync.u_link_reset.rst_n_sync$_DFF_P_
cell u_rst_ring.g_gate.gate_stage$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L near u_rst_ring.stage$_DFF_PN0_
cell u_rst_ring.g_gate.gate_n$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L near u_rst_ring.stage$_DFF_PN0_
cell reset_eco_ring_gate_inv INVx1_ASAP7_75t_L near u_rst_ring.stage$_DFF_PN0_
net reset_eco_ring_gate_stage_n
net reset_eco_ring_gate_stage
net reset_eco_ring_gate_n_n
connect u_rst_ring.g_gate.gate_stage$_DFF_PN0_ CLK u_rst_ring.stage$_DFF_PN0_/CLK
connect u_rst_ring.g_gate.gate_stage$_DFF_PN0_ D u_rst_ring.stage$_DFF_PN0_/D
connect u_rst_ring.g_gate.gate_stage$_DFF_PN0_ RESETN u_rst_ring.stage$_DFF_PN0_/RESETN
connect u_rst_ring.g_gate.gate_stage$_DFF_PN0_ SETN u_rst_ring.stage$_DFF_PN0_/SETN
connect u_rst_ring.g_gate.gate_stage$_DFF_PN0_ QN reset_eco_ring_gate_stage_n
connect reset_eco_ring_gate_inv A reset_eco_ring_gate_stage_n
connect reset_eco_ring_gate_inv Y reset_eco_ring_gate_stage
connect u_rst_ring.g_gate.gate_n$_DFF_PN0_ CLK u_rst_ring.stage$_DFF_PN0_/CLK
connect u_rst_ring.g_gate.gate_n$_DFF_PN0_ D reset_eco_ring_gate_stage
connect u_rst_ring.g_gate.gate_n$_DFF_PN0_ RESETN u_rst_ring.stage$_DFF_PN0_/RESETN
connect u_rst_ring.g_gate.gate_n$_DFF_PN0_ SETN u_rst_ring.stage$_DFF_PN0_/SETN
connect u_rst_ring.g_gate.gate_n$_DFF_PN0_ QN reset_eco_ring_gate_n_n

# ring_out_valid's gate, a NOR2 of out_valid's QN (A) and the ring reset's QN side (B), is now a NOR3 that
# also takes the ring gate chain's QN side (C)
replace _046825_ reset_eco_ring_out_valid_gate NOR3x1_ASAP7_75t_R
connect reset_eco_ring_out_valid_gate C reset_eco_ring_gate_n_n

# Release 2.4's layout left five long bits a stage short of the bus plan's spacing (one header enqueue bit,
# two beat slices, two pool read-out bits; four beyond the check's one-stage allowance). They are no part
# of the reset fix, but the stage that places and routes the fix on that layout gives each a repeater too.
repeat_short_bits
