#!/usr/bin/env python3
"""Register-file enables of the workload counted three ways: the RTL activity report, sign-off's
activity of the final netlist, and workload runs of the RTL with a monitor on each file."""
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("pool", r"u_pool\.g_ram\[\d\]\.u_ram"),
    ("queue 0", r"u_q0\.u_ram\d"),
    ("queue 1", r"u_q1\.u_ram\d"),
    ("queue 2", r"u_q2\.u_ram\d"),
    ("queue 3", r"u_q3\.u_ram\d"),
]


def fail(message):
    print(f"activity_trace: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(file):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, file):
            return name
    return None


def same_in_group(rows, what):
    """Every file of a group must give the same figures, since the files of a group share their enables."""
    grouped = {}
    for file, values in rows.items():
        group = group_of(file)
        if group is None:
            continue
        if group in grouped and grouped[group] != values:
            fail(f"{what}: {file} differs from the rest of the {group} files")
        grouped[group] = values
    missing = [name for name, _ in GROUPS if name not in grouped]
    if missing:
        fail(f"{what}: no files of {', '.join(missing)}")
    return grouped


def read_rtl_report(path):
    text = Path(path).read_text()
    header = re.search(r"ACTIVITY REPORT test (\S+), (\d+) core clock cycles", text)
    if not header or header.group(1) != "workload":
        fail(f"{path} is not the workload's activity report")
    rows = {}
    for match in re.finditer(r"^(\S+) (write|read)\s+1\s+\d+\s+(\d+)\s+(\d+)", text, re.M):
        rows.setdefault(match.group(1), {})[match.group(2)] = (int(match.group(3)), int(match.group(4)))
    if len(rows) != 16:
        fail(f"{path} has {len(rows)} register files, not 16")
    return int(header.group(2)), same_in_group(rows, "RTL report")


def read_monitor(path):
    text = Path(path).read_text()
    if "BENCH PASS" not in text:
        fail(f"{path} has no BENCH PASS")
    flits = re.search(r"RESULT workload: (\d+) flits, (\d+) transfers", text)
    if not flits:
        fail(f"{path} has no workload result")
    rows = {}
    for line in text.splitlines():
        if not line.startswith("TRACE "):
            continue
        words = line.split()
        file = re.sub(r"^iarb_tb\.dut\.|\.u_trace$", "", words[1])
        fields = dict(zip(words[2::2], words[3::2]))
        rows[file] = tuple(float(fields[key]) for key in
                           ("cycles", "reset_cycles", "wen_edges", "ren_edges", "wgate_edges", "rgate_edges",
                            "wpulses", "rpulses", "wen_high_ns", "ren_high_ns", "wgate_high_ns", "rgate_high_ns"))
    if len(rows) != 16:
        fail(f"{path} has {len(rows)} monitored files, not 16")
    return (int(flits.group(1)), int(flits.group(2))), same_in_group(rows, path)


def read_signoff(run):
    run = Path(run)
    report = json.loads((run / "report.json").read_text())
    window = report["figures"]["workload_ns"]
    log = (run / "activity/run.log").read_text()
    cycles = re.search(r"SIGNOFF clock clk [0-9.]+ (\d+)", log)
    flits = re.search(r"RESULT workload: (\d+) flits, (\d+) transfers", log)
    if not cycles or not flits:
        fail("the sign-off activity log has no clock count or workload result")
    activity = {}
    for line in open(run / "activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    rows = {}
    files = {key.rsplit(".u_macro.", 1)[0] for key in activity if ".u_macro.wen_in" in key}
    for file in files:
        try:
            pins = (activity[f"{file}.u_macro.wen_in"], activity[f"{file}.u_macro.ren_in"],
                    activity[f"{file}.u_cg_write.u_icg.ENA"], activity[f"{file}.u_cg_read.u_icg.ENA"],
                    activity[f"{file}.u_macro.wclk"], activity[f"{file}.u_macro.rclk"])
        except KeyError as missing:
            fail(f"no activity for {missing}")
        # duty as high time in ns, and toggle density in transitions per second as rising edges
        rows[file] = tuple(round(duty * window, 1) for _, duty in pins[:4]) + \
            tuple(round(density * window * 1e-9 / 2, 1) for density, _ in pins[4:])
    return window, int(cycles.group(1)), (int(flits.group(1)), int(flits.group(2))), same_in_group(rows, "sign-off")


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the run (report.json, activity/)")
    parser.add_argument("--rtl-report", required=True, help="report.txt of make activity")
    parser.add_argument("--own", required=True, help="log of the workload run of the RTL, monitored, in the project's simulator")
    parser.add_argument("--signoff-stimulus", required=True,
                        help="log of the same monitored run in the simulator that sign-off runs the testbench in")
    parser.add_argument("--reordered",
                        help="log of the monitored run in the project's simulator with the testbench's draws in "
                             "the order that sign-off's simulator takes them")
    parser.add_argument("--title", required=True, help="first line of the output, after the command")
    args = parser.parse_args()

    rtl_cycles, rtl = read_rtl_report(args.rtl_report)
    own_flits, own = read_monitor(args.own)
    same_flits, same = read_monitor(args.signoff_stimulus)
    monitored = [("RTL in the project's simulator", own_flits, own), ("RTL in sign-off's simulator", same_flits, same)]
    if args.reordered:
        flits, rows = read_monitor(args.reordered)
        monitored.append(("RTL in the project's simulator, draws reordered", flits, rows))
    window, signoff_cycles, signoff_flits, signoff = read_signoff(args.signoff)
    if same_flits != signoff_flits:
        fail(f"the monitored run gave {same_flits} flits and transfers, sign-off's run {signoff_flits}")

    out = [f"# python3 scripts/power/activity_trace.py {args.title}", ""]
    out.append("workload runs                                     flits  transfers  clk edges")
    for label, flits, rows in monitored:
        out.append(f"{label:48s}  {flits[0]:5d}  {flits[1]:9d}  {int(rows['pool'][0]):9d}")
    out.append(f"{'final netlist, sign-off run':48s}  {signoff_flits[0]:5d}  {signoff_flits[1]:9d}  {signoff_cycles:9d}")
    out.append("")

    out.append("RTL activity report (make activity), write port; read port is the same")
    out.append("files     cycles  clocked  loading  load %   clocked %")
    for name, _ in GROUPS:
        clocked, loading = rtl[name]["write"]
        if rtl[name]["read"] != rtl[name]["write"]:
            fail(f"RTL report: the {name} files' read and write rows differ")
        out.append(f"{name:9s} {rtl_cycles:6d}  {clocked:7d}  {loading:7d}  {percent(loading, rtl_cycles):7s}  "
                   f"{percent(clocked, rtl_cycles)}")
    out.append("")

    for label, _, rows in monitored:
        out.append(f"monitor of each file, {label}: edges with the enable set, reset edges, gated pulses, high time")
        out.append("files     edges  reset  wen set  ren set  gate open  wclk  rclk  wen ns   ren ns   gate ns  "
                   "load %   clocked %")
        for name, _ in GROUPS:
            (cycles, reset, wen, ren, wgate, rgate, wpulses, rpulses,
             wen_ns, ren_ns, wgate_ns, rgate_ns) = rows[name]
            if wen != ren or wgate != rgate or wpulses != wgate or rpulses != rgate:
                fail(f"{label}: the {name} files' write and read counts differ")
            out.append(f"{name:9s} {int(cycles):5d}  {int(reset):5d}  {int(wen):7d}  {int(ren):7d}  {int(wgate):9d}  "
                       f"{int(wpulses):4d}  {int(rpulses):4d}  {wen_ns:7.1f}  {ren_ns:7.1f}  {wgate_ns:7.1f}  "
                       f"{percent(wen, cycles):7s}  {percent(wgate, cycles)}")
        out.append("")

    out.append(f"sign-off's activity of the final netlist over {window} ns: high time of the macro enable pins and the "
               "gate enables, rising edges of the macro clock pins")
    out.append("files     wen_in ns  ren_in ns  ENA w ns  ENA r ns  wclk    rclk    enable duty  clock per cycle")
    for name, _ in GROUPS:
        wen_ns, ren_ns, wena_ns, rena_ns, wclk, rclk = signoff[name]
        out.append(f"{name:9s} {wen_ns:9.1f}  {ren_ns:9.1f}  {wena_ns:8.1f}  {rena_ns:8.1f}  {wclk:6.1f}  {rclk:6.1f}  "
                   f"{percent(ren_ns, window):11s}  {percent(rclk, window)}")
    out.append("")

    out.append("same stimulus, RTL monitor against the netlist's activity (read port)")
    out.append("files     enabled edges  enable high ns  gated pulses  netlist rclk edges  gap")
    worst = 0.0
    for name, _ in GROUPS:
        edges, pulses = same[name][3], same[name][7]
        ren_ns, rclk = signoff[name][1], signoff[name][5]
        gap = max(abs(edges - ren_ns), abs(pulses - rclk))
        worst = max(worst, gap)
        out.append(f"{name:9s} {int(edges):13d}  {ren_ns:14.1f}  {int(pulses):12d}  {rclk:18.1f}  {gap:.1f}")
    out.append(f"largest gap {worst:.1f} edges")

    print("\n".join(out))
    if worst > 1.0:
        fail(f"the RTL monitor and the netlist's activity differ by {worst:.1f} edges on the same stimulus")


if __name__ == "__main__":
    main()
