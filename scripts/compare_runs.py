#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of the block, as reStructuredText.

Reads, for each run, the sign-off command's output folder (report.json and
timing/func/CORNER/setup.rpt) and the folder of our power grid check
(ir_drop.txt and em.txt), and prints setup and hold slack per mode and
corner, the five func paths with least setup slack at the slow corner, port
skew, clock pin slew, IR drop and the worst current density at 1.25 times
peak power per corner, utilization, power at the workload, and signal
wire length per layer with the via count, which show the layers that changed.

Every figure must be found: a missing file, key or line stops the script
with an error, so a table is never printed with a gap.

usage: compare_runs.py BEFORE_LABEL BEFORE_SIGNOFF BEFORE_GRID AFTER_LABEL AFTER_SIGNOFF AFTER_GRID
"""
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]


class Missing(Exception):
    pass


def need(cond, what):
    if not cond:
        raise Missing(what)


def read(path):
    need(os.path.isfile(path), "no file " + path)
    with open(path) as f:
        return f.read()


def figures(signoff):
    report = json.loads(read(os.path.join(signoff, "report.json")))
    need("figures" in report, "no figures in report.json of " + signoff)
    return report["figures"]


def figure(figs, key, where):
    need(key in figs and figs[key] is not None, "no figure %s in %s" % (key, where))
    return float(figs[key])


def worst_paths(signoff, count=5):
    """The paths of setup.rpt at the slow corner in func mode, least slack first."""
    text = read(os.path.join(signoff, "timing", "func", CORNERS[0], "setup.rpt"))
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        need(end and group and slack, "unparsed path in setup.rpt of " + signoff)
        paths.append((float(slack.group(1)), group.group(1).strip(), start, end.group(1)))
    need(len(paths) >= count, "fewer than %d paths in setup.rpt of %s" % (count, signoff))
    return sorted(paths)[:count]


def ir_drop(grid):
    """{(corner, rail): drop in mV at 1.25 x} from ir_drop.txt."""
    drops = {}
    for line in read(os.path.join(grid, "ir_drop.txt")).splitlines():
        m = re.match(r"(typ|slow|fast)\s+\S+ V\s+.*\s(VDD|VSS)\s+(\d+\.\d+) mV\s+(\d+\.\d+) mV", line)
        if m:
            drops[(m.group(1), m.group(2))] = float(m.group(4))
    for corner in ("slow", "fast"):
        for rail in ("VDD", "VSS"):
            need((corner, rail) in drops, "no %s %s drop in ir_drop.txt of %s" % (corner, rail, grid))
    return drops


def current_density(grid):
    """{corner: (percent of the 70% bar at 1.25 x, layer, rail)}, worst over the
    layers that our slow and fast corners judge."""
    worst = {}
    section = None
    for line in read(os.path.join(grid, "em.txt")).splitlines():
        head = re.match(r"(typ|slow|fast) corner .*, (VDD|VSS), ", line)
        if head:
            section = head.groups()
            continue
        row = re.match(r"\s+(Metal\d|TopMetal\d|Via\d|TopVia\d)\s+\d+\s+\S+\s+\S+\s+\S+\s+(\d+\.\d+)%", line)
        if row and section and section[0] in ("slow", "fast"):
            pct = float(row.group(2))
            if pct > worst.get(section[0], (-1.0,))[0]:
                worst[section[0]] = (pct, row.group(1), section[1])
    for corner in ("slow", "fast"):
        need(corner in worst, "no %s corner rows in em.txt of %s" % (corner, grid))
    return worst


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    out.append(rule)
    return "\n".join(out)


def main(argv):
    if len(argv) != 7:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    runs = [(argv[1], argv[2], argv[3]), (argv[4], argv[5], argv[6])]
    figs = [figures(s) for _, s, _ in runs]
    labels = [label for label, _, _ in runs]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                a, b = (figure(f, key, s) for f, (_, s, _) in zip(figs, runs))
                rows.append(("%s %s, %s" % (mode, kind, corner.split("_")[0]),
                             "%+.3f ns" % a, "%+.3f ns" % b, "%+.3f" % (b - a)))
    for key, name, unit, fmt in (("port_skew_ns", "port skew", "ns", "%.3f"),
                                 ("clock_slew_ps", "clock pin slew", "ps", "%.1f"),
                                 ("utilisation_pct", "utilization", "%", "%.2f"),
                                 ("power_mw", "power at the workload", "mW", "%.2f")):
        a, b = (figure(f, key, s) for f, (_, s, _) in zip(figs, runs))
        rows.append((name, (fmt % a) + " " + unit, (fmt % b) + " " + unit, ("%+" + fmt[1:]) % (b - a)))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        key = "wire_length_%s_um" % layer
        a, b = (figure(f, key, s) for f, (_, s, _) in zip(figs, runs))
        rows.append(("wire on %s" % layer, "%.1f um" % a, "%.1f um" % b, "%+.1f" % (b - a)))
    a, b = (figure(f, "vias", s) for f, (_, s, _) in zip(figs, runs))
    rows.append(("vias", "%d" % a, "%d" % b, "%+d" % (b - a)))
    drops = [ir_drop(g) for _, _, g in runs]
    dens = [current_density(g) for _, _, g in runs]
    for corner in ("slow", "fast"):
        for rail in ("VDD", "VSS"):
            a, b = drops[0][(corner, rail)], drops[1][(corner, rail)]
            rows.append(("IR drop 1.25x, %s %s" % (corner, rail), "%.2f mV" % a, "%.2f mV" % b, "%+.2f" % (b - a)))
        a, b = dens[0][corner], dens[1][corner]
        rows.append(("current density 1.25x, %s" % corner,
                     "%.1f%% (%s %s)" % a, "%.1f%% (%s %s)" % b, "%+.1f" % (b[0] - a[0])))
    print(table(("figure", labels[0], labels[1], "change"), rows))
    print()
    print("Current density is the worst layer's share of 70% of its LEF limit.")
    print()
    for label, (_, s, _) in zip(labels, runs):
        print("Five func paths with least setup slack at the slow corner, " + label + ":")
        print()
        print(table(("slack (ns)", "group", "from", "to"),
                    [("%+.4f" % p[0], p[1], p[2], p[3]) for p in worst_paths(s)]))
        print()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Missing as err:
        print("compare_runs.py: " + str(err), file=sys.stderr)
        sys.exit(1)
