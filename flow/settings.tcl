set design iarb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/iarb.v"}]
set sdc_func constraints/func.sdc

# libraries at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# fast and typical corners, for hold repair and the timing views
# the kit ships two fast RVT SIMPLE libraries, and the older one matches the other groups
foreach {corner name} {fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend ${corner}_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*]] 0]
        }
    }
}

# floorplan
# the compact outline starts from the same frozen placed area at 60.5%, the lowest start
# whose 1.8:1 die stays within 21,137 um2 (at 60.0% the die would take 21,205 um2)
set utilization 0.605
# placed cells (without taps) of the trial placement at depth 31 took 8,214.6 um2
# beside 4,119.8 um2 of macros
set placed_cell_area 8214.6
set aspect_ratio 1.8
set core_margin 1.08
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# pins
set north_layers {M5 M7}
set west_layer M4
set pin_corner_keepout 6.0

# macros, one row of facing pairs along the south edge, pool pairs west and queue pairs east
set macro_halo 2.0
set macro_channel 5.184
set pair_gap 2.0
set min_row_width 5.0
# pairs turned over, read pins towards the band, and the layers that close the gaps between turned queue
# pairs; none is turned, since every turned row left 186 to 704 bus nets off their layers in the detailed
# route (layouts T2 to T10 of runs/macro_row.rst), where the upright row leaves none
set turned_pairs {}
set gap_layers {}

# grid, sized from the static drop: the register files draw most of the current, so their own grids
# keep dense straps, while the core straps are spaced to leave the long buses their upper tracks
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set strap_m6_width 0.288
set strap_m6_pitch 10.8
set strap_m7_width 0.544
set strap_m7_pitch 21.6
set strap_top_width 1.6
set strap_top_pitch 10.8
set strap_macro_pitch 2.16
set strap_macro_m6_pitch 5.4
set strap_macro_m7_pitch 4.32

# full-rate power of each register file in W, 3 and 4 mW at 850 MHz scaled with the clock to 1 GHz,
# which the drop analysis adds to their Liberty power as sign-off does
set macro_power {fakeregfile_64x64 0.00353 fakeregfile_128x64 0.00471}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
# the compact core leaves the cells 64% of its area, and a density near that spreads them evenly;
# in the larger core of R11 the hold buffers of the input ports packed the north strip at 0.60
set place_density 0.68
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# bus plan, whose tables give the stations' boxes, the repeaters and each bus's layers
set bus_plan_doc [expr {[info exists ::env(BUS_PLAN_DOC)] ? $::env(BUS_PLAN_DOC) : "doc/bus_plan.rst"}]
set select_fence_height 14.0
# pairs whose write selects stand in a fence over the pair
set fenced_selects {pool}
# the write selects of a queue, over its own pair but clear of the row, so that the headers' east-west
# runs to the four queues lie in the band and only the drops to the write pins enter the row
set queue_select_fence_offset 12.0
set queue_select_fence_height 12.0
set queue_select_fence_inset 2.0
# a macro pin whose loads lie beyond its pair by more than the reach takes its first repeater at the
# mouth of the pair's channel, this far above the halo
set mouth_reach 10.0
set mouth_depth 1.0
# and so does a write pin of the listed pairs whose driver lies beyond its pair by more than the reach;
# the read pins of the pairs listed as always take one wherever their loads lie
set mouth_write_pins {}
set mouth_always {}
set row_buffer_cell BUFx4_ASAP7_75t_L
set mask_tie_cell TIEHIx1_ASAP7_75t_L
set mask_tie_cell_pin H
# a tie for every so many write mask pins of a turned macro; upright, the mask pins keep the netlist's one
# tie, which placement's repair gives each pin of its own
set mask_pins_per_tie 4
set station_density 0.25
# buses whose own nets global placement leaves to the repeater stage
set held_buses {{header enqueue} {beat slices} {pool read-out} {queue heads}}
# the band above queue pair 0, where the east-west buses cross the macro row, at the density of F9 there
set crossing_height 30.0
set crossing_density 40.0
# and no planned repeater stands over queue pair 0 up to this height above its macros
set repeater_keepout_height 31.0
# nor in a select fence: a chain point there moves north of it, by one of so many steps of this height
set repeater_fence_lift 2.0
set repeater_fence_levels 6
# a chain whose farthest load is a macro write pin runs east-west first, above the row, and drops into
# the pair's channel last
set write_chains_east_west 1

# spare cells, an island of each kind's count at every point of a grid over the core
set spare_columns 7
set spare_rows 4
set spare_macro_clearance 3.0
set spare_island_width 3.0
set spare_max_shift 10.0
set spare_mix {
    INVx2_ASAP7_75t_R inv 2 BUFx2_ASAP7_75t_R buf 2 NAND2x1_ASAP7_75t_R nand2 3 NOR2x1_ASAP7_75t_R nor2 3
    AOI22x1_ASAP7_75t_R aoi22 1 OAI22x1_ASAP7_75t_R oai22 1 XOR2x1_ASAP7_75t_R xor2 1
    SDFHx1_ASAP7_75t_L flop 2 ICGx2_ASAP7_75t_L icg 1
}
set spare_tie {TIELOx1_ASAP7_75t_L tielo 2}

# clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_gate_cell ICGx5_ASAP7_75t_L

# port buffers, set in from the pins by at most the reach in um
set input_port_buffer HB4xp67_ASAP7_75t_L
set output_port_buffer BUFx3_ASAP7_75t_L
set gate_enable_inputs {req0_valid req1_valid req2_valid req3_valid flit_ready}
set gate_enable_input_buffer BUFx2_ASAP7_75t_L
set port_buffer_reach 8.0

# hold margins in ps, where the platform's bar on *xp* cells is lifted for its delay cells
set hold_margin 10
set hold_setup_guard 150
# setup repair aims at this much slack rather than zero plus its own allowance for the wires
set setup_margin 60
# threshold voltage, chosen ahead of sizing on every path under the setup margin (common.tcl, assign_slvt)
set slvt_slack_ps 60
set slvt_share_cap 0.15
# the routed block keeps 10 ps of hold, since flat timing at a top can read hold inside a block 4 to 6 ps worse
set routed_hold_margin 10
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing, tracks held back for the detailed router: a fifth on the vertical layers, which
# the north pins and the register file pins reach, and a twentieth on the horizontal ones
set routing_adjustments {M2 0.0 M3 0.20 M4 0.05 M5 0.20 M6 0.05 M7 0.20}
# the longest run of a net's wire over the macro row, which the plan allows without a repeater
set macro_run_limit 40.0
# nets that stay off their planned layers are routed again with every net whose wire lies this near
set reroute_margin 0.5
set reroute_rounds 14
# the repeater ECO gives a piece of a planned repeater another repeater where it ends over this transition,
# 5 ps inside the bus plan's bound
set eco_transition_ps 95
# and a register-file clock gate takes its clock one buffer up where its pin arrives further than this
# from the registers' mean, 5 ps inside the clock check's window
set eco_macro_clock_ps 45
set eco_clock_buffer BUFx12f_ASAP7_75t_L

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
