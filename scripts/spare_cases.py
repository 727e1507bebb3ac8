#!/usr/bin/env python3
"""Bad copies of an ECO layout's DEF for the spare-cell check: an input of a taken spare moved to
another net of the change, and an input of a spare that the change leaves moved onto that net."""
import argparse
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H"}
GATES = ("inv", "buf", "nand2", "nor2", "xor2")


def read_changes(path):
    taken, nets, connects = [], [], []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) == 2 and words[0] == "take":
                taken.append(words[1])
            elif len(words) == 2 and words[0] == "net":
                nets.append(words[1])
            elif len(words) == 4 and words[0] == "connect":
                connects.append(tuple(words[1:]))
    return taken, nets, connects


def move_pin(nets_text, inst, pin, net):
    pin_text = re.compile(r"\( %s %s \)" % (re.escape(inst), re.escape(pin)))
    found = len(pin_text.findall(nets_text))
    if found != 1:
        sys.exit(f"{inst}/{pin} is on {found} nets of the DEF, not one")
    nets_text = pin_text.sub("", nets_text)
    header = re.compile(r"^(\s*- %s)(\s)" % re.escape(net), re.M)
    nets_text, count = header.subn(lambda match: f"{match.group(1)} ( {inst} {pin} ){match.group(2)}", nets_text, count=1)
    if count != 1:
        sys.exit(f"no net {net} in the DEF")
    return nets_text


def write_case(text, nets_section, nets_text, path):
    with open(path, "w") as stream:
        stream.write(text[:nets_section.start(1)] + nets_text + text[nets_section.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO layout")
    parser.add_argument("--changes", required=True, help="change list of the ECO")
    parser.add_argument("--taken", required=True, help="copy with a taken spare's input on another net")
    parser.add_argument("--untaken", required=True, help="copy with a spare outside the change on a net of it")
    args = parser.parse_args()

    taken, new_nets, connects = read_changes(args.changes)
    with open(args.def_path) as stream:
        text = stream.read()
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        sys.exit(f"{args.def_path} has no NETS section")
    nets_text = nets_section.group(1)

    # the first input of a taken spare that the list puts on a net of its own making
    choice = next(((inst, pin, net) for inst, pin, net in connects
                   if inst in taken and pin not in OUTPUTS and net in new_nets), None)
    if choice is None:
        sys.exit(f"{args.changes} puts no input of a taken spare on a new net")
    inst, pin, net = choice
    other = next((name for name in new_nets if name != net), None)
    if other is None:
        sys.exit(f"{args.changes} makes only one net")
    write_case(text, nets_section, move_pin(nets_text, inst, pin, other), args.taken)
    print(f"taken: {inst}/{pin} moved from {net} to {other}")

    # a gate of the same island that the list leaves
    island = re.match(r"(spare_i\d+)_", inst).group(1)
    components = re.findall(r"^\s*- (%s_(?:%s)_\d+) " % (island, "|".join(GATES)), text, re.M)
    left = [name for name in components if name not in taken]
    if not left:
        sys.exit(f"every gate of {island} is taken")
    write_case(text, nets_section, move_pin(nets_text, left[0], "A", other), args.untaken)
    print(f"untaken: {left[0]}/A moved from its tie net to {other}")


if __name__ == "__main__":
    main()
