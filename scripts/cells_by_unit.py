import re
import sys

# Rolls a hierarchical Yosys stat report up to the top's units: cells, flops and area per unit.
if len(sys.argv) != 2:
    sys.exit("usage: cells_by_unit.py SYNTH_STAT_REPORT")
txt = open(sys.argv[1]).read()
mods = {}
for m in re.finditer(r"=== (\S+) ===\n(.*?)Chip area for (?:top )?module", txt, re.S):
    name = m.group(1); body = m.group(2)
    cells = 0; flops = 0; subs = {}; area = 0.0
    for line in body.splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0].isdigit() and parts[1] == '-' and '$' in parts[2]:
            subs[parts[2]] = subs.get(parts[2], 0) + int(parts[0])
            continue
        if len(parts) == 3 and parts[0].isdigit() and parts[1] != '-':
            n = int(parts[0]); cell = parts[2]
            if cell in ('cells', 'submodules'):
                continue
            if '$' in cell:
                subs[cell] = subs.get(cell, 0) + n
            else:
                cells += n
                try:
                    area += float(parts[1])
                except ValueError:
                    pass
                if cell.startswith(('DFF', 'SDF')):
                    flops += n
    mods[name] = (cells, flops, area, subs)
def total(name):
    c, f, a, subs = mods[name]
    for s, n in subs.items():
        if s in mods:
            tc, tf, ta = total(s); c += tc*n; f += tf*n; a += ta*n
    return c, f, a
top = 'helston_smt'
if top not in mods:
    sys.exit(f"no module {top} in {sys.argv[1]}")
c, f, a, subs = mods[top]
units = {}
for s, n in subs.items():
    unit = s.split('$')[0]
    if s not in mods:
        u = units.setdefault(unit, [0, 0, 0.0, 0]); u[0] += n; u[3] += n
        continue
    tc, tf, ta = total(s)
    u = units.setdefault(unit, [0, 0, 0.0, 0]); u[0] += tc; u[1] += tf; u[2] += ta; u[3] += 1
print(f"{'unit':18s} {'copies':>6s} {'cells':>8s} {'flops':>7s} {'area_um2':>9s}")
print(f"{'(top glue)':18s} {1:6d} {c:8d} {f:7d} {a:9.1f}")
tc_all, tf_all, ta_all = c, f, a
for u, (tc, tf, ta, n) in sorted(units.items(), key=lambda x: -x[1][0]):
    print(f"{u:18s} {n:6d} {tc:8d} {tf:7d} {ta:9.1f}")
    tc_all += tc; tf_all += tf; ta_all += ta
print(f"{'total':18s} {'':6s} {tc_all:8d} {tf_all:7d} {ta_all:9.1f}")
