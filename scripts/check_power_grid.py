#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import multiprocessing
import os
import re
import subprocess
import sys
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_NETS = ["VDD", "VSS"]
BIN_UM = 20.0
TOUCH_UM = 0.001

# Supply shapes of the layout: straps, vias with their cut counts, and macros
SHAPES_TCL = r"""
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(GRID_SHAPES) w]
proc um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [join [list macro [$inst getName] {*}[um [$inst getBBox]]] \t]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[um $box]] \t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      if {[string match "*dbVia_*" $via] && [$via hasParams]} {
        set params [$via getViaParams]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      }
      puts $out [join [list via [$net getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts {*}[um $box]] \t]
    }
  }
}
close $out
"""


class GridError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise GridError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise GridError(f"{where}: '{text}' is not finite")
    return value


# TECHNOLOGY LEF
def read_tech_lef(path):
    """Layers in order, each with its type and DC current limit (mA per um or per cut)."""
    layers = {}
    order = []
    current = None
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            current = match[1]
            layers[current] = {"type": None, "limit": None, "ohms": None}
            order.append(current)
        elif current and re.match(rf"END\s+{re.escape(current)}\s*$", line):
            current = None
        elif current and (match := re.match(r"TYPE\s+(\w+)\s*;", line)):
            layers[current]["type"] = match[1]
        elif current and (match := re.match(r"RESISTANCE\s+(RPERSQ\s+)?([\d.eE+-]+)\s*;$", line)):
            layers[current]["ohms"] = number(match[2], f"{path}:{line_number}")
        elif current and line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;$", line)
            if not match:
                raise GridError(f"{path}:{line_number}: unparsed current limit: {raw.strip()}")
            layers[current]["limit"] = number(match[1], f"{path}:{line_number}")
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not routing:
        raise GridError(f"{path} defines no routing layer")
    return layers, order


def cut_between(order, layers, bottom, top):
    """The cut layer between two routing layers."""
    low, high = order.index(bottom), order.index(top)
    cuts = [name for name in order[min(low, high) + 1:max(low, high)] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise GridError(f"no single cut layer between {bottom} and {top}")
    return cuts[0]


# SHAPES
def read_shapes(path):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    macros = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "wire" and len(fields) == 7:
            wires[(fields[1], fields[2])].append(tuple(number(value, where) for value in fields[3:7]))
        elif fields[0] == "via" and len(fields) == 9:
            cuts = int(number(fields[4], where))
            if cuts < 1:
                raise GridError(f"{where}: via with no cut")
            vias[(fields[1], fields[2], fields[3])].append(
                {"box": tuple(number(value, where) for value in fields[5:9]), "cuts": cuts, "current": 0.0,
                 "connections": 0})
        elif fields[0] == "macro" and len(fields) == 6:
            macros.append(tuple(number(value, where) for value in fields[2:6]))
        else:
            raise GridError(f"{where}: unparsed line: {line}")
    if not wires:
        raise GridError(f"{path} holds no supply wire")
    return wires, vias, macros


def run_openroad(text, target, what, **variables):
    """One short OpenROAD session that must write target."""
    script = target.with_suffix(".tcl")
    script.write_text(text)
    log = target.with_suffix(".log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=dict(os.environ, **variables),
                                    timeout=900)
        except subprocess.TimeoutExpired:
            raise GridError(f"openroad timed out writing {what}; see {log}") from None
    if result.returncode != 0 or not target.is_file():
        raise GridError(f"openroad could not write {what}; see {log}")


def dump_shapes(database, target):
    if not database.is_file():
        raise GridError(f"database {database} is missing")
    run_openroad(SHAPES_TCL, target, "the supply shapes", GRID_DB=str(database), GRID_SHAPES=str(target))


class BoxIndex:
    """Boxes binned on a coarse grid, for point queries."""

    def __init__(self, items, box_of):
        self.items = items
        self.bins = collections.defaultdict(list)
        for index, item in enumerate(items):
            x0, y0, x1, y1 = box_of(item)
            for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
                for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                    self.bins[(column, row)].append(index)

    def near(self, x, y):
        return [self.items[index] for index in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), [])]


def abutting_path(index, x0, y0, x1, y1):
    """Shapes that touch in a chain from one end of a segment to the other,
    within the segment's bounding box, as one box as wide as the narrowest."""
    low_x, high_x = sorted((x0, x1))
    low_y, high_y = sorted((y0, y1))
    boxes = set()
    for column in range(int(low_x // BIN_UM), int(high_x // BIN_UM) + 1):
        for row in range(int(low_y // BIN_UM), int(high_y // BIN_UM) + 1):
            boxes.update(box for box in index.near(column * BIN_UM + BIN_UM / 2, row * BIN_UM + BIN_UM / 2)
                         if box[0] <= high_x + TOUCH_UM and box[2] >= low_x - TOUCH_UM
                         and box[1] <= high_y + TOUCH_UM and box[3] >= low_y - TOUCH_UM)
    reached = [box for box in boxes if inside(box, x0, y0)]
    chain = list(reached)
    while reached:
        box = reached.pop()
        for other in boxes:
            if other not in chain and other[0] <= box[2] + TOUCH_UM and other[2] >= box[0] - TOUCH_UM \
                    and other[1] <= box[3] + TOUCH_UM and other[3] >= box[1] - TOUCH_UM:
                chain.append(other)
                reached.append(other)
    if not any(inside(box, x1, y1) for box in chain):
        return []
    width = min(min(box[2] - box[0], box[3] - box[1]) for box in chain)
    return [(min(x0, x1), min(y0, y1), min(x0, x1) + width, min(y0, y1) + width)]


def inside(box, x, y, margin=TOUCH_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# PSM REPORT
def read_report(text, where):
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    if not supply or not worst:
        raise GridError(f"{where} holds no IR report of analyze_power_grid")
    return number(supply[1], where), number(worst[1], where)


def read_rows(path, header):
    if not path.is_file():
        raise GridError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise GridError(f"{path}: unexpected columns {first}, expected {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise GridError(f"{path}:{line_number}: {len(row)} fields, expected {len(header)}")
            yield line_number, row


# ANALYSIS OF ONE NET AT ONE CORNER
# Currents are kept at the workload's power and scaled when judged.
def analyse_net(job):
    corner, net, folder, report_text, report_where = job
    layers, order, wires, vias, macros, arguments = SHARED
    vias = {key: [dict(item) for item in items] for key, items in vias.items()}
    supply, solver_worst = read_report(report_text, report_where)
    result = {"corner": corner, "net": net, "supply": supply, "layers": [], "vias": [], "taps": [], "notes": []}

    # Static drop
    worst = (0.0, None)
    for line_number, row in read_rows(folder / f"{net}.voltage.csv", VOLTAGE_HEADER):
        volts = number(row[5], f"{corner} {net}.voltage.csv:{line_number}")
        drop = abs(volts - supply)
        if drop > worst[0]:
            worst = (drop, row)
    if worst[1] is None:
        raise GridError(f"{corner} {net}.voltage.csv has no instance below its supply")
    if abs(worst[0] - solver_worst) > max(1e-4, 0.02 * solver_worst):
        raise GridError(f"{corner} {net}: worst drop in the voltage file {worst[0] * 1e3:.3f} mV differs from the "
                        f"solver's {solver_worst * 1e3:.3f} mV")
    row = worst[1]
    result["drop_mv"] = worst[0] * 1e3
    result["drop_at"] = (f"{row[0]} {row[1]}", float(row[3]), float(row[4]))

    # Strap segments, vias and taps
    wire_index = {layer: BoxIndex(boxes, lambda box: box) for (name, layer), boxes in wires.items() if name == net}
    via_index = {(bottom, top): BoxIndex(items, lambda item: item["box"])
                 for (name, bottom, top), items in vias.items() if name == net}
    macro_index = BoxIndex(macros, lambda box: box)
    order_routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    top_layer = order_routing[-1]
    taps = [{"box": box, "current": 0.0} for box in wires.get((net, top_layer), [])]
    straps = collections.defaultdict(lambda: {"count": 0, "worst": (0.0, None)})
    off_strap = collections.Counter()
    rows = 0
    for line_number, row in read_rows(folder / f"{net}.current.csv", CURRENT_HEADER):
        rows += 1
        where = f"{corner} {net}.current.csv:{line_number}"
        first, second = row[0], row[3]
        for layer in (first, second):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise GridError(f"{where}: unknown routing layer {layer}")
        x0, y0, x1, y1 = (number(row[index], where) for index in (1, 2, 4, 5))
        milliamps = abs(number(row[6], where)) * 1e3

        if first == second:
            index = wire_index.get(first)
            boxes = [box for box in index.near(x0, y0) if inside(box, x0, y0)] if index else []
            boxes += [box for (bottom, top), items in via_index.items() if first in (bottom, top)
                      for item in items.near(x0, y0) for box in [item["box"]] if inside(box, x0, y0)]
            ends = [box for box in boxes if inside(box, x1, y1)]
            if not ends and index:
                ends = abutting_path(index, x0, y0, x1, y1)
            if not ends:
                if any(inside(box, x0, y0) and inside(box, x1, y1) for box in macro_index.near(x0, y0)):
                    off_strap[(first, "inside macro pins")] += 1
                    continue
                # The solver merges the cells' own supply pins with the rails,
                # so some Metal1 segments leave the rail into a cell.
                if first == order_routing[0]:
                    off_strap[(first, "inside cell pins")] += 1
                    continue
                raise GridError(f"{where}: segment on {first} from ({x0}, {y0}) to ({x1}, {y1}) "
                                f"lies on no supply shape of {net} in the database")
            # The narrower side of the widest shape that holds both ends
            width = max(min(box[2] - box[0], box[3] - box[1]) for box in ends)
            density = milliamps / width
            entry = straps[first]
            entry["count"] += 1
            if density > entry["worst"][0]:
                entry["worst"] = (density, (x0, y0, x1, y1, width, milliamps))
            continue

        bottom, top = sorted((first, second), key=order.index)
        index = via_index.get((bottom, top))
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        candidates = []
        if index:
            for column in (-1, 0, 1):
                for step in (-1, 0, 1):
                    candidates += index.near(middle_x + column * BIN_UM, middle_y + step * BIN_UM)
        if not candidates:
            raise GridError(f"{where}: via from {first} to {second} at ({middle_x}, {middle_y}) "
                            f"matches no via of {net} in the database")
        via = min(candidates, key=lambda item: distance(item["box"], middle_x, middle_y))
        if distance(via["box"], middle_x, middle_y) > arguments.via_reach_um:
            raise GridError(f"{where}: via from {first} to {second} at ({middle_x}, {middle_y}) lies "
                            f"{distance(via['box'], middle_x, middle_y):.2f} um from the nearest via of {net}")
        via["current"] += milliamps
        via["connections"] += 1
        if top == top_layer:
            holders = [tap for tap in taps if inside(tap["box"], middle_x, middle_y)]
            if not holders:
                raise GridError(f"{where}: via to {top_layer} at ({middle_x}, {middle_y}) lies in no tap of {net}")
            holders[0]["current"] += milliamps

    if rows == 0:
        raise GridError(f"{corner} {net}.current.csv holds no segment")

    # Metal limits
    for layer in order:
        if layer not in straps:
            continue
        limit = layers[layer]["limit"]
        if limit is None:
            raise GridError(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        density, place = straps[layer]["worst"]
        result["layers"].append({"layer": layer, "count": straps[layer]["count"], "density": density,
                                 "limit": limit, "place": place or (0, 0, 0, 0, 0, 0)})

    # Via limits
    # The solver merges neighbouring cuts of one via into a few connections,
    # so the via's current is taken as split evenly over all its cuts.
    for (bottom, top), items in sorted(((key[1:], items) for key, items in vias.items() if key[0] == net),
                                       key=lambda entry: order.index(entry[0][0])):
        cut = cut_between(order, layers, bottom, top)
        limit = layers[cut]["limit"]
        used = [item for item in items if item["connections"]]
        if not used:
            continue
        if limit is None:
            raise GridError(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        worst_via = max(used, key=lambda item: item["current"] / item["cuts"])
        result["vias"].append({"layer": cut, "count": len(used), "unused": len(items) - len(used),
                               "per_cut": worst_via["current"] / worst_via["cuts"], "limit": limit,
                               "current": worst_via["current"], "cuts": worst_via["cuts"], "box": worst_via["box"]})
    result["taps"] = [(tap["box"], tap["current"]) for tap in sorted(taps, key=lambda tap: (-tap["box"][1], tap["box"][0]))]
    result["notes"] = [f"{layer:<10} {count:>8} segments {kind}, not straps, left out"
                       for (layer, kind), count in sorted(off_strap.items())]
    return result



# CELL SUPPLY PINS
# The solver gives every rectangle of a cell's supply pin a node of its own
# and joins them all at the instance through 1 mOhm links, so a flop's pin
# shorts 15 um of its rail. In the layout those rectangles meet only through
# the rail. Our corners therefore read the cells with each supply pin cut to
# the bar that lies on its rail, so that a cell draws its current at one
# point and the rail between cells keeps its own resistance.
def derive_cell_lef(source, target):
    """Copy of a cell LEF whose supply pins keep only their full-width Metal1 bar."""
    out = []
    macro = width = pin = None
    supply = False
    port = None
    cells = pins = 0
    for line_number, raw in enumerate(Path(source).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        where = f"{source}:{line_number}"
        if match := re.match(r"MACRO\s+(\S+)$", line):
            macro, width, pin = match[1], None, None
        elif macro and (match := re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$", line)):
            width = number(match[1], where)
        elif macro and (match := re.match(r"PIN\s+(\S+)$", line)):
            pin, supply, port = match[1], False, None
        elif pin and re.match(rf"END\s+{re.escape(pin)}$", line):
            if supply:
                pins += 1
            pin = None
        elif macro and re.match(rf"END\s+{re.escape(macro)}$", line):
            cells += 1
            macro = None
        elif pin and re.match(r"USE\s+(POWER|GROUND)\s*;$", line):
            supply = True
        if pin and supply and line == "PORT":
            port = {"layer": None, "bars": [], "indent": raw[:len(raw) - len(raw.lstrip())]}
            continue
        if port is not None:
            if line == "END":
                if width is None:
                    raise GridError(f"{where}: cell {macro} has no SIZE ahead of its pins")
                bars = [rect for layer, rect in port["bars"]
                        if layer == "Metal1" and rect[0] < 1e-6 and rect[2] > width - 1e-6]
                if len(bars) != 1:
                    raise GridError(f"{where}: supply pin {pin} of {macro} has {len(bars)} Metal1 bars across "
                                    f"the whole cell width {width:g} um, expected one")
                indent = port["indent"]
                out += [f"{indent}PORT", f"{indent}  LAYER Metal1 ;",
                        f"{indent}    RECT {' '.join(format(value, 'g') for value in bars[0])} ;", f"{indent}END"]
                port = None
            elif match := re.match(r"LAYER\s+(\S+)\s*;$", line):
                port["layer"] = match[1]
            elif match := re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", line):
                if port["layer"] is None:
                    raise GridError(f"{where}: RECT ahead of any LAYER in supply pin {pin} of {macro}")
                port["bars"].append((port["layer"], tuple(number(match[index], where) for index in range(1, 5))))
            elif line:
                raise GridError(f"{where}: unparsed line in supply pin {pin} of {macro}: {raw.strip()}")
            continue
        out.append(raw)
    if macro or pin or port is not None:
        raise GridError(f"{source} ends inside a cell, pin or port")
    if not pins:
        raise GridError(f"{source} holds no cell with a supply pin")
    Path(target).write_text("\n".join(out) + "\n")
    return cells, pins

# CORNERS OF OUR OWN
# Sign-off's ir outputs give the typical corner. The slow corner of the
# targets and the fast corner, where the supply current is largest, are
# analysed here the same way: instance power from the corner's Liberty with
# the workload's activity, the corner's parasitics, the kit's resistances,
# and the taps as sources. They read the layout from a DEF of the database
# with the cells of the cut supply pins above.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "rc": "slow_1p08V_125C", "volts": 1.08},
    "fast": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "rc": "fast_1p32V_m40C", "volts": 1.32},
}
TYPICAL_VOLTS = 1.2


DEF_TCL = r"""
read_db $::env(GRID_DB)
write_def $::env(GRID_DEF)
"""


def corner_jobs(run, work, layers, corner_names, lefs):
    """Start one OpenROAD session per corner; return them with their folders."""
    sram_dir = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    cell_dir = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"))
    inputs = {"database": run / "layout" / "final.odb", "activity": run / "activity" / "activity.tcl",
              "port loads": run / "power" / "ports.sdc"}
    for what, path in inputs.items():
        if not path.is_file():
            raise GridError(f"{what} {path} is missing")
    macros = sorted({match[1] for path in (run / "power").glob("macro*.lib")
                     for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)", path.read_text(), re.M)})
    if not macros:
        raise GridError(f"{run / 'power'} holds no macro Liberty, so the macros are not known")
    ohms = [str(item) for name, layer in layers.items() if layer["ohms"] is not None for item in (name, layer["ohms"])]

    # The layout as DEF, read back with the cut cell pins
    work.mkdir(parents=True, exist_ok=True)
    layout = work / "layout.def"
    layout.unlink(missing_ok=True)
    macro_lefs = [Path(os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef"))
                  for macro in macros]
    for path in lefs + macro_lefs:
        if not path.is_file():
            raise GridError(f"LEF {path} is missing")
    run_openroad(DEF_TCL, layout, "the layout DEF", GRID_DB=str(inputs["database"]), GRID_DEF=str(layout))

    started = []
    for corner in corner_names:
        setting = CORNERS[corner]
        folder = work / corner
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.csv"):
            old.unlink()
        libraries = [cell_dir / f"sg13g2_stdcell_{setting['cells']}.lib"]
        # The read-data arcs become combinational, as sign-off's power run
        # reads the macros, so that both count the same macro power.
        for macro in macros:
            source = sram_dir / f"{macro}_{setting['sram']}.lib"
            if not source.is_file():
                raise GridError(f"macro Liberty {source} is missing")
            copy = folder / source.name
            copy.write_text(source.read_text().replace("timing_type : rising_edge ;", "timing_type : combinational ;"))
            libraries.append(copy)
        spef = run / "parasitics" / f"{setting['rc']}.spef"
        for path in libraries[:1] + [spef]:
            if not path.is_file():
                raise GridError(f"{path} is missing")
        environment = dict(os.environ, CORNER_LIBS=" ".join(str(path) for path in libraries),
                           CORNER_LEFS=" ".join(str(path) for path in lefs + macro_lefs),
                           CORNER_DEF=str(layout), CORNER_SPEF=str(spef),
                           CORNER_PORTS_SDC=str(inputs["port loads"]), CORNER_ACTIVITY=str(inputs["activity"]),
                           CORNER_OHMS=" ".join(ohms), CORNER_VOLTS=str(setting["volts"]), CORNER_OUT=str(folder))
        log = open(folder / "corner.log", "w")
        process = subprocess.Popen(["timeout", "900", "openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    str(Path(__file__).with_name("power_corner.tcl"))],
                                   stdout=log, stderr=subprocess.STDOUT, env=environment)
        started.append((corner, folder, process, log))
    return started


def read_corner(corner, folder):
    """Power and the per-net IR reports of one of our corner runs."""
    log = folder / "corner.log"
    text = log.read_text() if log.is_file() else ""
    if "CORNER DONE" not in text:
        raise GridError(f"the {corner} corner analysis did not finish; see corner.log in {folder.name}")
    power = re.search(r"^CORNER POWER (\S+) mW$", text, re.M)
    macros = re.search(r"^CORNER MACRO POWER (\S+) mW$", text, re.M)
    if not power or not macros:
        raise GridError(f"{log} gives no power or no macro power")
    sections = dict(re.findall(r"^CORNER NET (\S+)$(.*?)(?=^CORNER )", text, re.M | re.S))
    if sorted(sections) != SUPPLY_NETS:
        raise GridError(f"{log} analysed {sorted(sections) or 'no net'}, expected {SUPPLY_NETS}")
    return number(power[1], str(log)), number(macros[1], str(log)), sections


# REPORTS
def location(place):
    x0, y0, x1, y1, width, milliamps = place
    return f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"


def write_reports(work, corners, results, arguments, run_name):
    scales = (1.0, arguments.scale)
    drop = [f"Static IR drop at peak load, signoff run folder {run_name}",
            f"Peak load is the workload's activity; drops scale with current, so the {arguments.scale:g} x column is "
            f"the drop at {arguments.scale:g} times peak power. Limit {arguments.drop_mv:g} mV per rail at "
            f"{arguments.scale:g} x.", "",
            f"{'corner':<6} {'supply':>7} {'power':>10} {'macros':>9} {'current':>10}  {'rail':<4} {'drop 1.0 x':>11} "
            f"{'drop ' + format(arguments.scale, 'g') + ' x':>12}  worst instance pin"]
    em = [f"Current density at peak load, signoff run folder {run_name}",
          f"Each layer's worst segment (mA/um) or via (mA per cut) against {100 * arguments.share:g}% of its LEF "
          f"DCCURRENTDENSITY, at 1.0 and {arguments.scale:g} times peak power. Percentages are of that "
          f"{100 * arguments.share:g}% bar at {arguments.scale:g} x.",
          "Our slow and fast corners read each cell's supply pin as its bar on the rail. Sign-off's typ corner "
          "links every rectangle of a cell's supply pin in its solver, which shorts the rail under each cell, so "
          "its Metal1 figures are reported only."]
    for corner in corners:
        for net in SUPPLY_NETS:
            result = results[(corner["name"], net)]
            name, x, y = result["drop_at"]
            macro = "-" if corner["macro_mw"] is None else f"{corner['macro_mw']:.2f} mW"
            drop.append(f"{corner['name']:<6} {corner['volts']:>5.2f} V {corner['power_mw']:>7.2f} mW {macro:>9} "
                        f"{corner['current_ma']:>7.2f} mA  {net:<4} {result['drop_mv']:>8.2f} mV "
                        f"{result['drop_mv'] * arguments.scale:>9.2f} mV  {name} ({x:.1f}, {y:.1f})")
            em += ["", f"{corner['name']} corner ({corner['source']}), {net}, {corner['current_ma']:.2f} mA at peak",
                   f"  {'layer':<10} {'items':>8} {'worst 1.0 x':>12} {format(arguments.scale, 'g') + ' x':>9} "
                   f"{'bar':>7} {'of bar':>7}  where"]
            for entry in result["layers"]:
                allowed = arguments.share * entry["limit"]
                density = entry["density"]
                em.append(f"  {entry['layer']:<10} {entry['count']:>8} {density:>12.4f} {density * scales[1]:>9.4f} "
                          f"{allowed:>7.3f} {100 * density * scales[1] / allowed:>6.1f}%  "
                          f"{entry['place'][5]:.3f} mA on {entry['place'][4]:g} um at {location(entry['place'])}")
            for entry in result["vias"]:
                allowed = arguments.share * entry["limit"]
                box = entry["box"]
                em.append(f"  {entry['layer']:<10} {entry['count']:>8} {entry['per_cut']:>12.4f} "
                          f"{entry['per_cut'] * scales[1]:>9.4f} {allowed:>7.3f} "
                          f"{100 * entry['per_cut'] * scales[1] / allowed:>6.1f}%  "
                          f"{entry['current']:.3f} mA over {entry['cuts']} cuts at ({box[0]:.2f}, {box[1]:.2f})"
                          + (f", {entry['unused']} more carry no current in the solver's model" if entry["unused"] else ""))
            em += [f"  {note}" for note in result["notes"]]
            em.append(f"  taps (mA at 1.0 x and {arguments.scale:g} x):")
            for box, milliamps in result["taps"]:
                em.append(f"    x {box[0]:8.2f} to {box[2]:8.2f}, y {box[1]:7.2f}  {milliamps:8.3f} "
                          f"{milliamps * scales[1]:8.3f}")
    (work / "ir_drop.txt").write_text("\n".join(drop) + "\n")
    (work / "em.txt").write_text("\n".join(em) + "\n")
    return drop, em


def judge(corner, result, arguments, findings):
    net = result["net"]
    scaled_mv = result["drop_mv"] * arguments.scale
    if scaled_mv > arguments.drop_mv:
        findings.append(f"{corner['name']} {net} static drop {scaled_mv:.2f} mV at {arguments.scale:g} times peak "
                        f"power, over {arguments.drop_mv:g} mV")
    for entry in result["layers"]:
        allowed = arguments.share * entry["limit"]
        density = entry["density"] * arguments.scale
        if density > allowed:
            findings.append(f"{corner['name']} {net} {entry['layer']} segment at {location(entry['place'])} carries "
                            f"{density:.4f} mA/um, over {allowed:.3f} mA/um")
    for entry in result["vias"]:
        allowed = arguments.share * entry["limit"]
        per_cut = entry["per_cut"] * arguments.scale
        if per_cut > allowed:
            box = entry["box"]
            findings.append(f"{corner['name']} {net} {entry['layer']} via at ({box[0]:.2f}, {box[1]:.2f}) carries "
                            f"{per_cut:.4f} mA per cut, over {allowed:.3f} mA")

    # The taps must carry the whole supply current between them
    if not result["taps"]:
        findings.append(f"{corner['name']} {net} has no tap")
    total = sum(milliamps for box, milliamps in result["taps"])
    if abs(total - corner["current_ma"]) > arguments.tap_tolerance * corner["current_ma"]:
        findings.append(f"{corner['name']} {net} taps carry {total:.2f} mA between them, against "
                        f"{corner['current_ma']:.2f} mA drawn")
    for box, milliamps in result["taps"]:
        if milliamps <= 0:
            findings.append(f"{corner['name']} {net} tap at x {box[0]:.2f} to {box[2]:.2f} carries no current")


def main():
    global SHARED
    parser = argparse.ArgumentParser(description="Static drop and strap current density at peak power, per corner.")
    parser.add_argument("run", nargs="?", default="build/signoff/baldachin_sfb",
                        help="folder of a signoff run that included the checks power and ir")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"), help="standard cell LEF of the layout")
    parser.add_argument("--odb", help="layout whose supply shapes are read (default: RUN/layout/final.odb)")
    parser.add_argument("--shapes", help="supply shapes already written by this script, instead of a layout")
    parser.add_argument("--corner-results", help="folder with one finished analysis per corner, instead of running them")
    parser.add_argument("--work", default="build/checks/power_grid", help="folder for the reports and scratch files")
    parser.add_argument("--scale", type=float, default=1.25, help="margin over the workload's power")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF current limit allowed")
    parser.add_argument("--drop-mv", type=float, default=24.0, help="static drop limit per rail at the margin")
    parser.add_argument("--via-reach-um", type=float, default=2.0,
                        help="furthest a solver via connection may lie from its via in the layout")
    parser.add_argument("--tap-tolerance", type=float, default=0.01,
                        help="largest share by which the taps' current may differ from the current drawn")
    arguments = parser.parse_args()

    findings = []
    started = []
    try:
        run = Path(arguments.run)
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        for old in ("ir_drop.txt", "em.txt"):
            (work / old).unlink(missing_ok=True)
        folder = run / "ir"
        if not folder.is_dir():
            raise GridError(f"{folder} is missing; run signoff with the checks power and ir first")
        nets = sorted(path.name[:-len(".current.csv")] for path in folder.glob("*.current.csv"))
        if nets != SUPPLY_NETS:
            raise GridError(f"{folder} holds current files of {nets or 'no net'}, expected {SUPPLY_NETS}")

        # Workload power at the typical corner
        report = run / "report.json"
        figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
        if "power_mw" not in figures:
            raise GridError(f"{report} gives no power_mw, so the workload's power is not known")
        layers, order = read_tech_lef(arguments.lef)
        cell_lef = work / "cells_rail_pins.lef"
        cells, pins = derive_cell_lef(arguments.cell_lef, cell_lef)
        print(f"{cells} cells of {arguments.cell_lef}: {pins} supply pins cut to their rail bar in {cell_lef}")

        # Corner analyses run beside the shape dump
        if arguments.corner_results:
            corner_root = Path(arguments.corner_results)
        else:
            corner_root = work / "corners"
            started = corner_jobs(run, corner_root, layers, list(CORNERS), [Path(arguments.lef), cell_lef])
        if arguments.shapes:
            shapes = Path(arguments.shapes)
        else:
            shapes = work / "supply_shapes.tsv"
            shapes.unlink(missing_ok=True)
            dump_shapes(Path(arguments.odb) if arguments.odb else run / "layout" / "final.odb", shapes)
        wires, vias, macros = read_shapes(shapes)
        for corner, corner_folder, process, log in started:
            process.wait()
            log.close()

        corners = [{"name": "typ", "volts": TYPICAL_VOLTS, "power_mw": figures["power_mw"],
                    "macro_mw": figures.get("macro_power_mw"),
                    "source": "sign-off's ir outputs", "folder": folder,
                    "reports": {net: ((folder / f"{net}.log").read_text() if (folder / f"{net}.log").is_file() else "",
                                      str(folder / f"{net}.log")) for net in SUPPLY_NETS}}]
        for name, setting in CORNERS.items():
            corner_folder = corner_root / name
            power_mw, macro_mw, sections = read_corner(name, corner_folder)
            corners.append({"name": name, "volts": setting["volts"], "power_mw": power_mw, "macro_mw": macro_mw,
                            "source": f"own analysis, {setting['cells']} cells, {setting['sram']} macros, "
                                      f"{setting['rc']} parasitics",
                            "folder": corner_folder,
                            "reports": {net: (sections[net], f"{corner_folder / 'corner.log'} ({net})")
                                        for net in SUPPLY_NETS}})
        for corner in corners:
            corner["current_ma"] = corner["power_mw"] / corner["volts"]
        largest = max(corners, key=lambda corner: corner["current_ma"])
        judged = [corner for corner in corners if corner["name"] == "slow" or corner is largest]

        SHARED = (layers, order, wires, vias, macros, arguments)
        jobs = [(corner["name"], net, corner["folder"], *corner["reports"][net]) for corner in corners
                for net in SUPPLY_NETS]
        with multiprocessing.get_context("fork").Pool(4) as pool:
            results = {(result["corner"], result["net"]): result for result in pool.imap(analyse_net, jobs)}

        drop, em = write_reports(work, corners, results, arguments, run.resolve())
        print("\n".join(drop))
        for corner in corners:
            print(f"{corner['name']}: {corner['power_mw']:.2f} mW, {corner['current_ma']:.2f} mA"
                  + (", judged" if corner in judged else ", reported only"))
        print(f"largest supply current: {largest['name']} corner; reports in {work}")
        for corner in judged:
            for net in SUPPLY_NETS:
                judge(corner, results[(corner["name"], net)], arguments, findings)
    except (GridError, OSError, json.JSONDecodeError, StopIteration) as error:
        for corner, corner_folder, process, log in started:
            if process.poll() is None:
                process.kill()
        print(f"POWER GRID FAIL: {error}")
        return 1

    for finding in findings:
        print(f"FAIL: {finding}")
    if findings:
        print(f"POWER GRID FAIL: {len(findings)} over the limits")
        return 1
    print(f"POWER GRID PASS: straps, rails and vias under {100 * arguments.share:g}% of the LEF limits and drop under "
          f"{arguments.drop_mv:g} mV per rail, at {arguments.scale:g} times the workload's power, at the "
          f"{' and '.join(corner['name'] for corner in judged)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
