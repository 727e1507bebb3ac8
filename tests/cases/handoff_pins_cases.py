#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_handoff_pins.py")


def lef_pin(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"the LEF has no pin {name}")
    return match


def swap_pins(text, first, second):
    one, two = lef_pin(text, first), lef_pin(text, second)
    ports = [re.search(r"    PORT\n.*?    END\n", match.group(1), re.S).group(0) for match in (one, two)]
    text = text.replace(one.group(0), one.group(0).replace(ports[0], "@@PORT@@"))
    text = text.replace(two.group(0), two.group(0).replace(ports[1], ports[0]))
    return text.replace("@@PORT@@", ports[1])


def move_south(text, name):
    pin = lef_pin(text, name).group(0)
    moved = re.sub(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", r"RECT  \1 0 \2 0.084 ;", pin)
    return text.replace(pin, moved)


def change_layer(text, name, layer):
    pin = lef_pin(text, name).group(0)
    return text.replace(pin, re.sub(r"LAYER \w+ ;", f"LAYER {layer} ;", pin))


def drop_liberty_pin(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        sys.exit(f"the Liberty model has no pin {name}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[index + 1:]
    sys.exit(f"unbalanced pin {name}")


def narrow_bus(text, name):
    return re.sub(rf'(type \("{name}"\) \{{\s*base_type : array;\s*data_type : bit;\s*bit_width : )(\d+)',
                  lambda match: match.group(1) + str(int(match.group(2)) - 1), text)


parser = argparse.ArgumentParser(description="the pin check must fail each broken copy of the views")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)

with open(options.lef) as stream:
    lef = stream.read()
with open(options.liberty) as stream:
    liberty = stream.read()
with open("doc/interface.rst") as stream:
    interface = stream.read()

# name: (changed file kind, content, reason the check must give)
cases = {
    "swap": ("lef", swap_pins(lef, "req1_hdr[5]", "req1_hdr[6]"), r"north edge holds req1_hdr\[6\] where req1_hdr\[5\] belongs"),
    "south": ("lef", move_south(lef, "flit_fmt[3]"), r"flit_fmt\[3\] is on the south edge"),
    "layer": ("lef", change_layer(lef, "req2_valid", "M3"), r"req2_valid is on M3, not M5"),
    "west_order": ("lef", swap_pins(lef, "clk", "ring_clk"), r"west edge holds ring_clk where clk belongs"),
    "missing_pin": ("lib", drop_liberty_pin(liberty, "crd_ready"), r"no pin or bus crd_ready"),
    "bus_width": ("lib", narrow_bus(liberty, "flit_fmt"), r"flit_fmt is 7 bits wide"),
    "interface": ("rst", interface.replace("\nPorts\n-----\n", "\nPins and ports\n--------------\n"), r"has no section Ports"),
    "no_file": ("lib", None, r"cannot read"),
}

if subprocess.run([sys.executable, CHECK, "--lef", options.lef, "--liberty", options.liberty], capture_output=True).returncode:
    sys.exit("the pin check fails the views themselves, so the cases prove nothing")

failed = 0
for name, (kind, content, reason) in cases.items():
    path = os.path.join(options.out, f"{name}.{kind}")
    if content is not None:
        with open(path, "w") as stream:
            stream.write(content)
    elif os.path.exists(path):
        os.remove(path)
    arguments = {"lef": options.lef, "lib": options.liberty, "rst": "doc/interface.rst"}
    arguments[kind] = path
    result = subprocess.run([sys.executable, CHECK, "--lef", arguments["lef"], "--liberty", arguments["lib"],
                             "--interface", arguments["rst"]], capture_output=True, text=True)
    fails = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if result.returncode == 0:
        print(f"{name}: the check passed")
        failed += 1
    elif not any(re.search(reason, line) for line in fails):
        print(f"{name}: the check failed for another reason: {' / '.join(fails) or result.stderr.strip()}")
        failed += 1
    else:
        print(f"{name}: {fails[0]}")
if failed:
    sys.exit(f"{failed} of {len(cases)} bad cases were not caught as expected")
print(f"the pin check fails all {len(cases)} bad cases")
