# each bus runs from its launching station's outputs (from) to its capturing station's data pins (to),
# and must never reach the next station's data pins (skip) without passing its own

# a caller that brings its own bus proc keeps it
if {[namespace which bus] eq ""} {
    proc ::bus {name body} {
        set legs {}
        set leg {}
        foreach {key value} $body {
            if {$key eq "leg"} {
                lappend legs $value
            } else {
                dict set leg $key $value
            }
        }
        if {[dict size $leg]} { lappend legs $leg }
        dict set ::bus_queries $name $legs
    }
}

bus "channel headers and beats" {
    from {ports {req*_hdr* req*_data*}}
    to {pins {u_ing*.port_hdr*/D u_ing*.skid_hdr*/D u_ing*.port_data*/D u_ing*.skid_data*/D}}
    skip {pins {u_q*.u_ram*.u_macro/wdata_in* u_pool.g_ram*.u_macro/wdata_in* u_trk*/D}}
}

bus "header enqueue" {
    from {pins {u_ing*.port_hdr*/Q* u_ing*.held_line*/Q*}}
    to {pins {u_q*.u_ram*.u_macro/wdata_in*}}
    skip {pins {u_q*.g_buffer*/D u_arb.*/D}}
}

bus "beat slices" {
    from {pins {u_ing*.port_data*/Q*}}
    to {pins {u_pool.g_ram*.u_macro/wdata_in*}}
    skip {pins {u_pack.*/D}}
}

bus "pool read-out" {
    from {pins {u_pool.g_ram*.u_macro/rdata_out*}}
    to {pins {u_pack.g_buffer*.data*/D u_pack.flit_data*/D}}
}

# ready bits out to the arbiter, grant valid and entry index back to the rows
bus "tracker ready and grant" {
    leg {
        from {pins {u_trk*.ready*/Q*}}
        to {pins {u_arb.*/D}}
        skip {pins {u_pack.*/D}}
    }
    leg {
        from {pins {u_arb.grant_new*/Q* u_arb.grant_channel*/Q* u_arb.release_index*/Q*}}
        to {pins {u_trk*/D}}
    }
}

bus "queue heads" {
    from {pins {u_q*.u_ram*.u_macro/rdata_out*}}
    to {pins {u_q*.g_buffer*.entry*/D}}
    skip {pins {u_arb.*/D u_pack.*/D}}
}

# the open flit holds granted headers while the output register is held
bus "granted header" {
    from {pins {u_arb.grant_hdr*/Q*}}
    to {pins {u_pack.g_open*.hdr*/D u_pack.flit_data*/D}}
    skip {ports {flit_data*}}
}

bus "line to flit" {
    from {pins {u_pack.g_buffer*.data*/Q*}}
    to {pins {u_pack.flit_data*/D}}
    skip {ports {flit_data*}}
}

bus "flit" {
    leg {
        from {pins {u_pack.flit_data*/Q* u_pack.flit_fmt*/Q* u_pack.flit_valid*/Q*}}
        to {ports {flit_data* flit_fmt* flit_valid}}
    }
    leg {
        from {ports {flit_ready}}
        to {pins {u_pack.*/D}}
    }
}
