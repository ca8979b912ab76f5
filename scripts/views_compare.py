#!/usr/bin/env python3
"""The block's Liberty models beside the block's own timing, as reStructuredText.

Reads VIEWS/NAME_CORNER.lib and VIEWS/work/compare_CORNER.tsv (written by
flow/scripts/views_compare.tcl) for the slow, typ and fast corners. For each
port in the .tsv it takes from the model the worse of rise and fall: the
setup or hold constraint of an input, the clock-to-output of an output at
20 fF (linear between the table's load points). It prints both, and exits 1
if a port, arc or table is missing or if model and STA differ by more than
the tolerance (default 0.005 ns).

usage: views_compare.py VIEWS_DIR NAME [TOLERANCE_NS]
"""
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
LOAD_PF = 0.02


def pin_blocks(text):
    """{pin: text of its group} from a model with one cell."""
    blocks = {}
    for m in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        blocks[m.group(1)] = m.group(2)
    return blocks


def timing_groups(block):
    return re.findall(r'timing\(\) \{\n(.*?)\n      \}', block, re.S)


def numbers(text):
    return [float(v) for v in text.replace('"', "").split(",") if v.strip()]


def constraint(block, kind):
    values = []
    for group in timing_groups(block):
        if re.search(r"timing_type : %s_rising;" % kind, group):
            for m in re.finditer(r'(rise|fall)_constraint\(scalar\) \{\s*values\(([^)]*)\)', group):
                values += numbers(m.group(2))
    if len(values) != 2:
        raise ValueError("%s: expected a scalar rise and fall constraint, found %d values" % (kind, len(values)))
    return max(values)


def clock_to_output(block):
    values = []
    for group in timing_groups(block):
        if "timing_type : rising_edge;" not in group:
            continue
        for m in re.finditer(r'cell_(rise|fall)\(\w+\) \{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\)', group):
            loads, delays = numbers(m.group(2)), numbers(m.group(3))
            if len(loads) != len(delays) or not loads[0] <= LOAD_PF <= loads[-1]:
                raise ValueError("table does not span %.3f pF" % LOAD_PF)
            for i in range(len(loads) - 1):
                if loads[i] <= LOAD_PF <= loads[i + 1]:
                    t = (LOAD_PF - loads[i]) / (loads[i + 1] - loads[i])
                    values.append(delays[i] + t * (delays[i + 1] - delays[i]))
                    break
    if len(values) != 2:
        raise ValueError("expected a cell_rise and a cell_fall table, found %d" % len(values))
    return max(values)


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    views, name = argv[1], argv[2]
    tolerance = float(argv[3]) if len(argv) == 4 else 0.005
    rows = {}
    order = []
    worst = 0.0
    for corner in CORNERS:
        with open(os.path.join(views, "%s_%s.lib" % (name, corner))) as f:
            blocks = pin_blocks(f.read())
        with open(os.path.join(views, "work", "compare_%s.tsv" % corner)) as f:
            lines = [l.split("\t") for l in f.read().splitlines() if l.strip()]
        if not lines:
            raise ValueError("compare_%s.tsv is empty" % corner)
        for fields in lines:
            if len(fields) != 4 or fields[0] != corner:
                raise ValueError("unparsed line in compare_%s.tsv: %s" % (corner, "\t".join(fields)))
            _, port, quantity, sta = fields
            if port not in blocks:
                raise ValueError("%s_%s.lib has no pin %s" % (name, corner, port))
            if quantity in ("setup", "hold"):
                model = constraint(blocks[port], quantity)
            elif quantity == "clock_to_output":
                model = clock_to_output(blocks[port])
            else:
                raise ValueError("unknown quantity " + quantity)
            key = (port, quantity)
            if key not in rows:
                rows[key] = {}
                order.append(key)
            rows[key][corner] = (model, float(sta))
            worst = max(worst, abs(model - float(sta)))
    header = ("port", "quantity") + tuple("%s, lib / STA" % c for c in CORNERS)
    body = []
    for key in order:
        if set(rows[key]) != set(CORNERS):
            raise ValueError("%s %s is not timed at every corner" % key)
        body.append(key + tuple("%.3f / %.3f" % rows[key][c] for c in CORNERS))
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in body:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)
    print()
    print("Largest difference between model and STA: %.4f ns (tolerance %.4f ns)" % (worst, tolerance))
    return 0 if worst <= tolerance else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as err:
        print("views_compare.py: " + str(err), file=sys.stderr)
        sys.exit(1)
