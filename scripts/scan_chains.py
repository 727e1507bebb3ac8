#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netsim_cells import read_models

STAGE_INVERTS = {"SDFH": True, "INV": True, "BUF": False, "HB": False}


def cell_kind(master):
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    for kind in STAGE_INVERTS:
        if stem.startswith(kind):
            return kind
    return None


def net_name(text):
    return re.sub(r"\s+", "", text)


# ports, assigns and single-bit pin connections of the top module of a flat netlist
def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^\s*module\s+{top}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"scan_chains: no module {top} in {path}")
    body = module.group(1)

    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low, name = names
        if high:
            inputs.update(f"{name}[{i}]" for i in range(int(low), int(high) + 1))
        else:
            inputs.add(name)

    assigns = {net_name(lhs): net_name(rhs) for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)}

    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if master in ("module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", pins):
            if net:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (master, connections)
    return inputs, assigns, instances


def read_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"scan_chains: no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist against the flow's chain report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's chain report")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT Verilog, for pin directions")
    parser.add_argument("--top", default="iarb")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the flush bench")
    parser.add_argument("--chains", required=True, help="JSON of each chain's flops from scan_in to scan_out")
    args = parser.parse_args()

    _, models = read_models(args.models)
    outputs = {re.sub(r"_ASAP7_75t_R$", "", name): {p for p, kind in ports if kind == "output"}
               for name, ports in models.items()}
    report = read_report(args.report)
    inputs, assigns, instances = read_netlist(args.netlist, args.top)

    # driver of every net
    driver = {}
    for name, (master, connections) in instances.items():
        stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
        for pin, net in connections.items():
            if pin in outputs.get(stem, ()) or (stem.startswith("fakeregfile") and pin == "rdata_out"):
                driver[net] = (name, pin)

    # the layout's spare flops are tied off and belong to no chain
    spares = {name for name, (master, _) in instances.items()
              if cell_kind(master) == "SDFH" and re.fullmatch(r"spare_i\d+_flop_\d+", name)}
    scan_flops = {name for name, (master, _) in instances.items() if cell_kind(master) == "SDFH"} - spares
    failed = False
    if sorted(report) != list(range(len(report))):
        print(f"scan_chains: the report numbers its chains {sorted(report)}")
        failed = True

    # walk back from each scan output through buffers, inverters and scan flops
    traced = {}
    lines = []
    for chain in sorted(report):
        clock, length = report[chain]
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = []
        inverters = 0
        origin = None
        seen = set()
        while origin is None:
            if net in inputs:
                origin = f"port {net}"
                break
            if net in seen:
                origin = f"a loop at {net}"
                break
            seen.add(net)
            if net not in driver:
                origin = f"undriven net {net}"
                break
            name, pin = driver[net]
            master, connections = instances[name]
            kind = cell_kind(master)
            if kind == "SDFH" and pin == "QN":
                flops.append(name)
                if "SI" not in connections:
                    origin = f"the open scan input of {name}"
                    break
                net = connections["SI"]
            elif kind in ("INV", "BUF", "HB") and "A" in connections:
                inverters += kind == "INV"
                net = connections["A"]
            else:
                origin = f"{master} {name}"
                break
        flops.reverse()
        inverts = (len(flops) + inverters) % 2 == 1
        traced[chain] = {"clock": clock, "length": length, "flops": flops, "inverters": inverters,
                         "inverts": inverts, "origin": origin}

        problems = []
        if origin != f"port scan_in[{chain}]":
            problems.append(f"starts at {origin}")
        if len(flops) != length:
            problems.append(f"traced {len(flops)} flops")
        failed |= bool(problems)
        lines.append(f"chain {chain:2d} {clock:<8s} {length:5d} flops in the report, {len(flops):5d} traced, "
                     f"{inverters} inverters, {'inverting' if inverts else 'non-inverting'}"
                     + (": " + ", ".join(problems) if problems else ""))

    on_chains = set()
    for entry in traced.values():
        on_chains.update(entry["flops"])
    off_chains = sorted(scan_flops - on_chains)
    lines.append(f"{len(on_chains)} of {len(scan_flops)} scan flops traced on a chain, {len(spares)} spare flops apart")
    if spares & on_chains:
        lines.append(f"{len(spares & on_chains)} spare flops on a chain, first " + " ".join(sorted(spares & on_chains)[:5]))
        failed = True
    if off_chains:
        lines.append(f"{len(off_chains)} scan flops on no chain, first " + " ".join(off_chains[:5]))
        failed = True
    print("\n".join(lines))

    count = len(report)
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(traced[c]["length"]) for c in range(count)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                     + ", ".join(str(int(traced[c]["inverts"])) for c in range(count)) + "};\n")
        handle.write("localparam bit CHAIN_RING [CHAIN_COUNT] = '{"
                     + ", ".join(str(int(traced[c]["clock"] == "ring_clk")) for c in range(count)) + "};\n")
    with open(args.chains, "w") as handle:
        json.dump(traced, handle, indent=1)

    if failed:
        print("scan_chains: the netlist's chains differ from the report")
        sys.exit(1)


if __name__ == "__main__":
    main()
