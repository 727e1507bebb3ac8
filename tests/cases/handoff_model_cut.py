#!/usr/bin/env python3
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_model_cut.py MODEL PIN OUT")
source, pin, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# every timing group of the pin, so that the model loses its arcs and keeps the pin
start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"{source} has no pin {pin}")
depth = 0
for end in range(start, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0 and text[end] == "}":
        break
body = text[start:end]
kept = []
index = 0
cut = 0
while True:
    found = body.find("timing() {", index)
    if found < 0:
        kept.append(body[index:])
        break
    kept.append(body[index:found])
    depth = 0
    for close in range(found, len(body)):
        depth += {"{": 1, "}": -1}.get(body[close], 0)
        if depth == 0 and body[close] == "}":
            break
    index = close + 1
    cut += 1
if not cut:
    sys.exit(f"{pin} has no timing group in {source}")
with open(target, "w") as stream:
    stream.write(text[:start] + "".join(kept) + text[end:])
print(f"{target}: {cut} timing groups of {pin} removed")
