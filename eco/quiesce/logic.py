#!/usr/bin/env python3
"""Write eco/quiesce/logic.txt: the quiesce change mapped by hand onto the spare kinds and the nets of layout R11."""
import argparse
import math

# a flop's QN holds the complement of the value that it stores, so every new register below stores the
# RTL value and its QN net is named *_n; a two-way select is an aoi22 or oai22 fed with the complements
# of both data inputs, A1 and B1 taking the select and its complement

HEADER = """# port quiesce, CTRL, REVISION and STATUS bit 3 (release 1.2), mapped from eco/quiesce/rtl.patch onto the
# nets of the released netlist; written by eco/quiesce/logic.py, which holds the meaning of every old net
"""

RING = """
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
"""

SYNC = """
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
"""

STATUS = """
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
"""

# channel c: next value of req_ready, expect_beat1's next value, and the flops that hold a transfer
PORTS = [
    ("_046070_", "_046076_", "_013316_", "_013036_", "_013046_", "_013318_", "west"),
    ("_046077_", "_046083_", "_013319_", "_013039_", "_013047_", "_013321_", "west"),
    ("_046089_", "_046092_", "_013322_", "_013042_", "_013048_", "_013324_", "east"),
    ("_046063_", "_046069_", "_013313_", "_013033_", "_013049_", "_013315_", "east"),
]

# terms of IDLE: (net, kind), kind "empty" when 1 means nothing is held, "held" when 1 means something is
QUEUES = [
    ("_017891_", "_012919_", "_012920_", "_013053_"),
    ("_017524_", "_012921_", "_012922_", "_013052_"),
    ("_016381_", "_012915_", "_012916_", "_013051_"),
    ("_015876_", "_012917_", "_012918_", "_013050_"),
]
PACKER = [
    ("_013028_", "empty", "flit register empty"),
    ("_013021_", "empty", "the last flit sent is counted"),
    ("_014657_", "empty", "no line waits for its pool read"),
    ("_013043_", "empty", "no pool read in flight"),
    ("_018343_", "empty", "data buffer empty"),
    ("_000155_", "empty", "open flit count bit 0 clear"),
    ("_000156_", "empty", "open flit count bit 1 clear"),
    ("_000157_", "empty", "open flit count bit 2 clear"),
    ("_018350_", "held", "owed data flits bit 0 or 1 set"),
    ("_007258_", "empty", "owed data flits bit 2 clear"),
    ("_013022_", "empty", "grant register empty"),
]


def ports():
    lines = ["", "# channels: ready closes while QUIESCE holds, unless the write's second transfer is still due"]
    lines.append("#   per channel: req_ready's old next value, expect_beat1's next value, then the complements of")
    lines.append("#   req_ready, port_valid, skid_valid and expect_beat1")
    for channel, (ready_next, beat1_next, ready_n, port_n, skid_n, beat1_n, side) in enumerate(PORTS):
        name = f"eco_q_ch{channel}"
        lines += [
            f"gate oai22 A1={ready_next} A2={ready_next} B1=eco_q_quiesce_{side}_n B2={beat1_next} Y={name}_ready_n",
            f"gate inv A={name}_ready_n Y={name}_ready_next",
            f"move u_ing{channel}.req_ready$_DFF_P_ D {name}_ready_next",
            f"gate nand2 A={port_n} B={skid_n} Y={name}_registers_held",
            f"gate nand2 A={beat1_n} B={ready_n} Y={name}_open",
            f"gate nor2 A={name}_registers_held B={name}_open Y={name}_empty",
        ]
    return lines


def idle_tree(positions):
    """IDLE's complement as a tree of two-input gates, pairing terms of one kind by distance."""
    terms = [(f"eco_q_ch{c}_empty", "empty") for c in range(4)]
    lines = ["", "# IDLE: QUIESCE in the core and every term empty; a class queue is empty when it stores nothing,",
             "# its head buffer is empty and no read is in flight",
             "#   per queue: entries stored, then the complements of both buffered bits and of inflight"]
    lines.append("#   the stored-count compare of each queue is a weak gate with loads of its own, so it is buffered")
    for queue, (stored, buffered0_n, buffered1_n, inflight_n) in enumerate(QUEUES):
        lines.append(f"gate buf A={stored} Y=eco_q_queue{queue}_stored")
        positions[f"eco_q_queue{queue}_stored"] = positions[stored]
        terms += [(f"eco_q_queue{queue}_stored", "held"), (buffered0_n, "empty"), (buffered1_n, "empty"), (inflight_n, "empty")]
    for net, kind, meaning in PACKER:
        lines.append(f"#   {net}  {meaning}")
        terms.append((net, kind))
    terms.append(("eco_q_quiesce_east_n", "held"))

    # level by level, so that the depth stays near log2 of the term count
    count = 0
    while len(terms) > 1:
        next_terms = []
        for kind, gate, result in (("empty", "nand2", "held"), ("held", "nor2", "empty")):
            group = [term for term in terms if term[1] == kind]
            while len(group) >= 2:
                best = None
                for i in range(len(group)):
                    for j in range(i + 1, len(group)):
                        a, b = positions[group[i][0]], positions[group[j][0]]
                        distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
                        if best is None or distance < best[0]:
                            best = (distance, group[i], group[j])
                _, first, second = best
                count += 1
                net = f"eco_q_idle_{count}"
                lines.append(f"gate {gate} A={first[0]} B={second[0]} Y={net}")
                a, b = positions[first[0]], positions[second[0]]
                positions[net] = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                group = [term for term in group if term not in (first, second)]
                next_terms.append((net, result))
            next_terms += group
        if len(next_terms) == 2 and next_terms[0][1] != next_terms[1][1]:
            # one of each kind left: turn the empty one round
            empty = next_terms[0] if next_terms[0][1] == "empty" else next_terms[1]
            count += 1
            net = f"eco_q_idle_{count}"
            lines.append(f"gate inv A={empty[0]} Y={net}")
            positions[net] = positions[empty[0]]
            next_terms = [term for term in next_terms if term != empty] + [(net, "held")]
        terms = next_terms
    last, kind = terms[0]
    if kind == "empty":
        lines.append(f"gate inv A={last} Y=eco_q_idle_n")
    else:
        lines.append(f"gate buf A={last} Y=eco_q_idle_n")
    return lines


def read_positions(def_file, nets):
    """The place of each net's driver in the released DEF."""
    import re
    places = {}
    drivers = {}
    section = None
    pending = ""
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
        elif section == "nets":
            if re.match(r"\s*-\s", line):
                pending = line
            elif pending:
                pending += line
            if pending and (";" in line or "+ ROUTED" in line or "+ USE" in line):
                name = pending.split()[1].replace("\\", "")
                if name in nets:
                    drivers[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pending)]
                pending = ""
    positions = {}
    for net, pins in drivers.items():
        cells = [places[inst] for inst, pin in pins if inst in places and pin in ("Y", "QN", "CON", "SN")]
        if cells:
            positions[net] = cells[0]
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="released routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = {net for queue in QUEUES for net in queue} | {net for net, kind, meaning in PACKER}
    nets |= {port[index] for port in PORTS for index in range(2, 6)}
    positions = read_positions(args.def_file, nets)
    missing = sorted(net for net in nets if net not in positions)
    if missing:
        raise SystemExit(f"logic.py: no driver found for {missing}")
    for channel, port in enumerate(PORTS):
        xs = [positions[port[index]] for index in range(2, 6)]
        positions[f"eco_q_ch{channel}_empty"] = (sum(x for x, y in xs) / 4, sum(y for x, y in xs) / 4)
    positions["eco_q_quiesce_east_n"] = (46.6, 85.0)

    lines = HEADER.splitlines() + ports() + SYNC.splitlines() + STATUS.splitlines() + RING.splitlines() + idle_tree(positions)
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
