#!/usr/bin/env python3
"""Sorts the endpoints of a period report by cause and gives the count and worst slack of each group.

    path_groups.py OUT_DIR [CORNER ...]

reads OUT_DIR/endpoints_CORNER.tsv and OUT_DIR/paths_CORNER.rpt (scripts/timing/period_report.tcl),
and writes OUT_DIR/groups.txt (a table a corner) and OUT_DIR/worst_paths_CORNER.rpt (the full worst
setup path of each group that has one in the paths report). A group is decided by the first rule
that the startpoint and endpoint match, in the order of GROUPS. An endpoint that no rule takes is
an error, so that no path is left out of the table.
"""
import re
import sys

PORT = re.compile(r'^[a-z0-9_]+(\[\d+\])?$')
MACRO = re.compile(r'\.u_ram\d?\.u_macro/')

# (group, rule on startpoint and endpoint)
GROUPS = [
    ('request ports', lambda s, e: bool(PORT.match(s)) and s.startswith('req')
        or bool(PORT.match(e)) and e.startswith('req')),
    ('credit ports', lambda s, e: bool(PORT.match(s)) and s.startswith('crd')
        or bool(PORT.match(e)) and e.startswith('crd')),
    ('flit ports', lambda s, e: bool(PORT.match(s)) and s.startswith('flit')
        or bool(PORT.match(e)) and e.startswith('flit')),
    ('other ports (ring, scan, reset)', lambda s, e: bool(PORT.match(s)) or bool(PORT.match(e))),
    ('register files: setup at their pins', lambda s, e: bool(MACRO.search(e))),
    ('register files: clock-to-out and read-out', lambda s, e: bool(MACRO.search(s))),
    ('tracker row update', lambda s, e: e.startswith('u_trk')),
    ('arbiter grant', lambda s, e: e.startswith('u_arb.')),
    ('packer fill and flit register', lambda s, e: e.startswith('u_pack.')),
    ('queue write and head buffers', lambda s, e: e.startswith('u_q') or e.startswith('u_enq.')),
    ('pool line allocation', lambda s, e: e.startswith('u_pool.')),
    ('ingress registers', lambda s, e: e.startswith('u_ing')),
    ('ring, crossings and resets', lambda s, e: e.split('.')[0] in ('u_ring', 'u_sync', 'u_rst_core', 'u_rst_ring')),
]


def group_of(start, end):
    for name, rule in GROUPS:
        if rule(start, end):
            return name
    raise SystemExit(f'path_groups: no group for {start} -> {end}')


def read_endpoints(path):
    rows = []
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header != ['check', 'slack_ps', 'startpoint', 'endpoint', 'launch', 'capture']:
            raise SystemExit(f'path_groups: {path} has an unknown header {header}')
        for line in f:
            check, slack, start, end, launch, capture = line.rstrip('\n').split('\t')
            rows.append((check, float(slack), start, end))
    if not any(r[0] == 'setup' for r in rows) or not any(r[0] == 'hold' for r in rows):
        raise SystemExit(f'path_groups: {path} lacks setup or hold rows')
    return rows


def read_paths(path):
    """Full paths of the report, keyed by (startpoint, endpoint pin), setup ones only."""
    text = open(path).read()
    paths = {}
    for block in re.split(r'\n(?=Startpoint: )', text):
        m = re.match(r'Startpoint: (\S+).*?\nEndpoint: (\S+)', block, re.S)
        if not m or 'Path Type: max' not in block:
            continue
        end_pin = re.findall(r'[v^] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time', block)
        start, end = m.group(1), m.group(2)
        key = (start, end)
        paths.setdefault(key, block.strip())
    return paths


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    out = sys.argv[1]
    corners = sys.argv[2:] or ['slow', 'typical', 'fast']
    table = []
    for corner in corners:
        rows = read_endpoints(f'{out}/endpoints_{corner}.tsv')
        paths = read_paths(f'{out}/paths_{corner}.rpt')
        stats = {}
        for check, slack, start, end in rows:
            g = group_of(start, end)
            s = stats.setdefault((check, g), {'ends': 0, 'failing': 0, 'worst': None, 'tns': 0.0, 'path': None})
            s['ends'] += 1
            if slack < 0:
                s['failing'] += 1
                s['tns'] += slack
            if s['worst'] is None or slack < s['worst']:
                s['worst'] = slack
                s['path'] = (start, end)
        table.append(f'corner {corner}')
        table.append(f'{"check":6} {"group":44} {"endpoints":>9} {"failing":>8} {"worst_ps":>9} {"tns_ps":>10}  worst path')
        for check in ('setup', 'hold'):
            for name, _ in GROUPS:
                s = stats.get((check, name))
                if not s:
                    continue
                start, end = s['path']
                table.append(f'{check:6} {name:44} {s["ends"]:9d} {s["failing"]:8d} {s["worst"]:9.1f} {s["tns"]:10.1f}  {start} -> {end}')
        table.append('')
        with open(f'{out}/worst_paths_{corner}.rpt', 'w') as f:
            for name, _ in GROUPS:
                s = stats.get(('setup', name))
                if not s:
                    continue
                start, end = s['path']
                # the report names a register by its instance, the endpoint list by its pin
                block = None
                for (ps, pe), text in paths.items():
                    if (ps == start or start.startswith(ps + '/')) and (pe == end or end.startswith(pe + '/')):
                        block = text
                        break
                f.write(f'### {name}: worst setup slack {s["worst"]:.1f} ps, {s["failing"]} of {s["ends"]} endpoints failing\n')
                f.write((block or f'(not among the worst paths of the report: {start} -> {end})') + '\n\n')
    with open(f'{out}/groups.txt', 'w') as f:
        f.write('\n'.join(table) + '\n')
    print('\n'.join(table))


if __name__ == '__main__':
    main()
