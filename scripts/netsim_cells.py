#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT"}
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v",
               "asap7sc7p5t_OA_RVT_TT_*.v", "asap7sc7p5t_SEQ_RVT_TT_*.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "empty.v"]
LIBERTY_KEYS = ("direction", "function", "state_function", "next_state", "clocked_on",
                "clear", "preset", "enable", "data_in", "clear_preset_var1", "clear_preset_var2")


# modules of the kit's behavioural files, with their ports in order and each port's direction
def read_models(model_dir):
    models = {}
    files = []
    for pattern in MODEL_FILES:
        found = sorted(glob.glob(os.path.join(model_dir, pattern)))
        if not found:
            sys.exit(f"netsim_cells: no model file {pattern} in {model_dir}")
        files.extend(found)
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, ports, body = match.group(1), match.group(2) or "", match.group(3)
            order = [p.strip() for p in ports.split(",") if p.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            missing = [p for p in order if p not in direction]
            if missing:
                sys.exit(f"netsim_cells: {name} in {path} declares no direction for {missing}")
            models[name] = [(p, direction[p]) for p in order]
    return files, models


# pins, directions and logic functions of each cell, by name without its flavour suffix
def read_liberty(liberty_dir, flavour):
    cells = {}
    paths = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")))
    paths = [p for p in paths if "FAKE" not in p]
    if not paths:
        sys.exit(f"netsim_cells: no {flavour} Liberty in {liberty_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as lines:
            for line in lines:
                line = line.strip()
                head = re.match(r"cell\s*\(\s*\"?(\w+?)_ASAP7_75t_\w+\"?\s*\)", line)
                if head:
                    cell = cells.setdefault(head.group(1), [])
                    continue
                if cell is None:
                    continue
                group = re.match(r"(pin|pg_pin|ff|latch|statetable)\s*\((.*)\)", line)
                if group:
                    cell.append(f"{group.group(1)} {group.group(2).replace(' ', '')}")
                    continue
                attribute = re.match(r"(\w+)\s*:\s*(.+?)\s*;", line)
                if attribute and attribute.group(1) in LIBERTY_KEYS:
                    cell.append(f"{attribute.group(1)} {attribute.group(2).replace(' ', '')}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT cell models as renamed copies of the kit's RVT models")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT Verilog")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("-o", "--output", required=True, help="folder for the copies and their file list")
    args = parser.parse_args()

    files, models = read_models(args.models)
    reference = read_liberty(args.liberty, "RVT")
    os.makedirs(args.output, exist_ok=True)

    # A cell is renamed only where its pins and functions equal the RVT cell's, so a
    # flavour whose logic differs is left without a model and fails elaboration.
    # Renamed copies simulate far faster than wrapper modules around the RVT cells.
    listed = list(files)
    renamed = 0
    refused = []
    for suffix, flavour in FLAVOURS.items():
        liberty = read_liberty(args.liberty, flavour)
        accepted = set()
        for name, ports in models.items():
            stem = name[:-len("_ASAP7_75t_R")] if name.endswith("_ASAP7_75t_R") else None
            if stem is None:
                continue
            if ports and (stem not in liberty or liberty[stem] != reference.get(stem)):
                refused.append(f"{stem}_ASAP7_75t_{suffix}")
            else:
                accepted.add(stem)
        for path in files:
            text = open(path).read()
            text = re.sub(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule\s*$",
                          lambda m: m.group(0) if m.group(1) in accepted else "", text, flags=re.M | re.S)
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b",
                          lambda m: f"{m.group(1)}_ASAP7_75t_{suffix}" if m.group(1) in accepted else m.group(0), text)
            copy = os.path.join(os.path.abspath(args.output), os.path.basename(path).replace("_RVT_", f"_{flavour}_")
                                .replace(".v", f"_{suffix}.v"))
            with open(copy, "w") as handle:
                handle.write(text)
            listed.append(copy)
        renamed += len(accepted)

    with open(os.path.join(args.output, "cells.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    print(f"netsim_cells: {renamed} LVT and SLVT models renamed from {len(models)} RVT models, "
          f"{len(refused)} cells left without a model")
    for name in refused:
        print(f"netsim_cells: no model for {name}: its Liberty pins or functions differ from the RVT cell's")


if __name__ == "__main__":
    main()
