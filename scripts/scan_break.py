#!/usr/bin/env python3
import argparse
import json
import re
import sys


def place(chains, text):
    chain, position = (int(v) for v in text.split(":"))
    flops = chains[str(chain)]["flops"]
    if not 0 < position < len(flops):
        sys.exit(f"scan_break: chain {chain} has no flop {position} with a flop ahead of it")
    return chain, flops[position]


def escaped(name):
    return "\\" + name[1:] if name.startswith("\\") else name


# scan input connection of one instance, as a span of the netlist text
def scan_input(text, name):
    head = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(", text, re.M)
    if not head:
        sys.exit(f"scan_break: no instance {name}")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, head.end(), end)
    if not pin:
        sys.exit(f"scan_break: {name} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist with one scan link cut or two swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain JSON written by scan_chains.py")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", metavar="CHAIN:FLOP", help="leave this flop's scan input open")
    group.add_argument("--swap", metavar="CHAIN:FLOP,CHAIN:FLOP", help="exchange the scan inputs of two flops")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--expect", required=True, help="file that receives the chains that must fail")
    args = parser.parse_args()

    chains = json.load(open(args.chains))
    text = open(args.netlist).read()

    if args.cut:
        chain, flop = place(chains, args.cut)
        start, end = scan_input(text, flop)
        text = text[:start] + text[end:]
        broken = [chain]
        print(f"scan_break: scan input of {flop} on chain {chain} left open")
    else:
        first, second = (place(chains, part) for part in args.swap.split(","))
        if first[0] == second[0]:
            sys.exit("scan_break: a swap needs flops of two chains")
        spans = sorted([scan_input(text, first[1]), scan_input(text, second[1])])
        nets = [text[s:e] for s, e in spans]
        text = text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0] + text[spans[1][1]:]
        broken = sorted([first[0], second[0]])
        print(f"scan_break: scan inputs of {first[1]} on chain {first[0]} and {second[1]} on chain {second[0]} swapped")

    with open(args.output, "w") as handle:
        handle.write(text)
    with open(args.expect, "w") as handle:
        handle.write(" ".join(str(c) for c in broken) + "\n")


if __name__ == "__main__":
    main()
