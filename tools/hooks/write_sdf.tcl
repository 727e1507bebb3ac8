# arcs from the asynchronous set and clear pins and from constant pins are written too
write_sdf -digits 1 -compute_unused_arcs $::sdf
