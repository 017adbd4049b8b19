# ============================================================================
# ir_spread.py: static drop with each tile's current along its pins
# ============================================================================

import argparse
import csv
import math
import pathlib
import re

import own

SCRIPTS = pathlib.Path(__file__).parent
NETS = ("VDD", "VSS")
SUPPLY = 0.70
LIMIT = 2.0
ACTIVITY = 0.1
STATIC_PORTS = ("rst_n", "aresetn")
TILES = 16
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="the routed macro")
parser.add_argument("--tile-lef", required=True)
parser.add_argument("--tile-lib", required=True, help="the tile's TT view")
parser.add_argument("--tile-power", required=True, help="folder of the tile's sign-off power run")
parser.add_argument("--spef", required=True, help="the macro's TT parasitics")
parser.add_argument("--sdc", required=True)
parser.add_argument("--piece", type=float, default=5.4, help="um, 0 leaves the tile's pins whole")
parser.add_argument("--limit", type=float, default=LIMIT, help="percent of the supply")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
out = pathlib.Path(args.out)


# ----------------------------------------------------------------------------
# Tile power
# ----------------------------------------------------------------------------

def tile_power(folder):
    """Total of the tile's sign-off power table in W, which must come from
    a run on the TT libraries"""
    table = folder / "instances.tsv"
    script = folder / "power.tcl"
    own.need(table, script)
    libraries = re.findall(r"asap7sc7p5t_\w+?_(SS|TT|FF)_", script.read_text())
    if not libraries or set(libraries) != {"TT"}:
        raise own.CannotRun(f"{script} does not read the TT libraries alone ({sorted(set(libraries))})")

    total = 0.0
    with open(table) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            raise own.CannotRun(f"{table}: unexpected header")
        count = 0
        for row in rows:
            try:
                total += float(row[5])
            except (IndexError, ValueError):
                raise own.CannotRun(f"{table}: unparsed row {row}")
            count += 1
    if count == 0 or total <= 0.0:
        raise own.CannotRun(f"{table} gives no power")
    return total


# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------

def cut_pins(source, target, piece):
    """Copies the tile LEF with each VDD and VSS rectangle cut along its
    length into equal pieces of at most piece um. Returns (strips, pieces,
    piece length) of VDD."""
    counts = {}

    def cut_rect(net, match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        along_x = x1 - x0 >= y1 - y0
        start, length = (x0, x1 - x0) if along_x else (y0, y1 - y0)
        number = max(1, math.ceil(length / piece - 1e-9))
        lines = []
        for index in range(number):
            low = start + length * index / number
            high = start + length * (index + 1) / number
            box = (low, y0, high, y1) if along_x else (x0, low, x1, high)
            lines.append(match.group(1) + "RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
        counts.setdefault(net, []).append((number, length / number))
        return "\n".join(lines)

    def cut_pin(match):
        net = match.group(1)
        return re.sub(r"^([ \t]*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;",
                      lambda rect: cut_rect(net, rect), match.group(0), flags=re.M)

    text = re.sub(r"^[ \t]*PIN (VDD|VSS)\n.*?^[ \t]*END \1\n", cut_pin, source.read_text(), flags=re.M | re.S)
    missing = sorted(set(NETS) - set(counts))
    if missing:
        raise own.CannotRun(f"{source}: no rectangles found for {', '.join(missing)}")
    target.write_text(text)
    strips = counts["VDD"]
    return len(strips), sum(number for number, _ in strips), min(length for _, length in strips)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def top_power(text):
    """Total and macro rows of report_power in W"""
    rows = {}
    for name in ("Macro", "Total"):
        match = re.search(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", text, re.M)
        if not match:
            raise own.CannotRun(f"no {name} row in the power report")
        rows[name] = float(match.group(4))
    return rows["Total"], rows["Macro"]


def grid_report(text, net):
    match = re.search(rf"^Net\s+:\s+{net}\n(.*?)^#+$", text, re.M | re.S)
    if not match:
        raise own.CannotRun(f"no drop report for {net}")
    figures = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        value = re.search(rf"^{key}\s*:\s*{NUMBER}", match.group(1), re.M)
        if not value:
            raise own.CannotRun(f"no '{key}' for {net}")
        figures[key] = float(value.group(1))
    return figures


def worst_pins(path, net, tiles):
    """(drop, instance, x, y, layer) of the worst instance pin, and the
    worst drop at a tile's pins"""
    worst = None
    worst_tile = 0.0
    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise own.CannotRun(f"{path}: unexpected header")
        for row in rows:
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except (IndexError, ValueError):
                raise own.CannotRun(f"{path}: unparsed row {row}")
            drop = SUPPLY - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y, row[2])
            if row[0].replace("\\", "") in tiles:
                worst_tile = max(worst_tile, drop)
    if worst is None:
        raise own.CannotRun(f"{path} holds no instance")
    return worst, worst_tile


def region(name, x, y, tiles):
    if name in tiles:
        return f"tile {name}, its pins' centre"
    column_west = min(box[0] for box in tiles.values())
    column_east = max(box[2] for box in tiles.values())
    column_north = max(box[3] for box in tiles.values())
    if y >= column_north:
        where = "north band"
    elif x < column_west:
        where = "west strip"
    elif x > column_east:
        where = "east strip"
    else:
        where = "channel"
    return f"{name} in the {where}"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def body():
    own.need(args.layout, args.tile_lef, args.tile_lib, args.spef, args.sdc)
    if args.piece < 0:
        raise own.CannotRun(f"piece length {args.piece} um")
    out.mkdir(parents=True, exist_ok=True)
    watts = tile_power(pathlib.Path(args.tile_power))

    # The tile's pins in pieces, each of which gets its own terminal node
    if args.piece > 0:
        tile_lef = out / "tfu_lane_split.lef"
        strips, pieces, length = cut_pins(pathlib.Path(args.tile_lef), tile_lef, args.piece)
        pins = f"tile pins cut into {pieces // strips} pieces of {length:.2f} um a strip, metal unchanged"
    else:
        tile_lef = pathlib.Path(args.tile_lef)
        pins = "tile pins whole, one terminal a strip"

    env = {
        "OWN_DEF": args.layout,
        "OWN_TILE_LEF": str(tile_lef),
        "OWN_TILE_LIB": args.tile_lib,
        "OWN_SPEF": args.spef,
        "OWN_SDC": args.sdc,
        "OWN_TILE_POWER": repr(watts),
        "OWN_SUPPLY": str(SUPPLY),
        "OWN_ACTIVITY": str(ACTIVITY),
        "OWN_STATIC_PORTS": " ".join(STATIC_PORTS),
        "OWN_OUT": str(out),
        "OWN_THREADS": args.threads,
    }
    log = out / "ir_spread.log"
    text = own.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "ir_spread.tcl")],
                   log, args.timeout, env=env)
    if "IR_SPREAD FINISHED" not in text:
        raise own.CannotRun(f"openroad stopped early, see {log}")

    tiles = {name.replace("\\", ""): tuple(float(value) for value in box)
             for name, *box in re.findall(rf"^TILE (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$", text, re.M)}
    if len(tiles) != TILES:
        raise own.CannotRun(f"expected {TILES} tiles, found {len(tiles)}")
    straps = dict(re.findall(r"^STRAPS (\w+) (\d+)$", text, re.M))
    if sorted(straps) != list(NETS):
        raise own.CannotRun(f"no strap count for {', '.join(sorted(set(NETS) - set(straps)))}")
    top, macro = top_power(text)
    if macro != 0.0:
        raise own.CannotRun(f"the tile view carries {macro:.3e} W of its own, which would count twice")
    expected = top + TILES * watts

    print(f"  model: {pins}; sources on {straps['VDD']} M9 straps of VDD and {straps['VSS']} of VSS, "
          f"full length; M8 and M9 at 8.4e-3 and 8.9e-3 kohm/um")
    print(f"  power: {TILES} tiles at {watts * 1e3:.2f} mW each (tfu_lane sign-off power at TT, with the "
          f"activity of that run), top cells {top * 1e3:.1f} mW (OpenSTA at TT, inputs at {ACTIVITY} "
          f"transitions a clock period and duty 0.5, {' and '.join(STATIC_PORTS)} held high, clocks by "
          f"their waveforms)")

    failures = []
    figures = []
    for net in NETS:
        if f"All shapes on net {net} are connected" not in text:
            raise own.CannotRun(f"{net} has unconnected shapes or instances, see {log}")
        report = grid_report(text, net)
        if abs(report["Supply voltage"] - (SUPPLY if net == "VDD" else 0.0)) > 1e-6:
            raise own.CannotRun(f"{net} was solved at {report['Supply voltage']} V")
        if abs(report["Total power"] - expected) > 0.01 * expected:
            raise own.CannotRun(f"{net} carries {report['Total power']:.3e} W, expected {expected:.3e} W")

        # The tool gives its worst drop over every node to three digits only.
        # The larger of it and the worst instance pin is judged, and the pin
        # gives the place.
        (pin_drop, name, x, y, layer), tile_drop = worst_pins(out / f"{net}.voltage.csv", net, tiles)
        name = name.replace("\\", "")
        drop = max(report["Worstcase IR drop"], pin_drop)
        percent = 100.0 * drop / SUPPLY
        place = f"({x:.2f}, {y:.2f})" + ("" if name in tiles else f" {layer}")
        print(f"  {net}: worst {drop * 1e3:.2f} mV ({percent:.2f}%), worst instance pin {pin_drop * 1e3:.2f} mV "
              f"at {region(name, x, y, tiles)} {place}; tile pins at most {tile_drop * 1e3:.2f} mV "
              f"({100.0 * tile_drop / SUPPLY:.2f}%)")
        figures.append(f"{net} {percent:.2f}% at {name} ({x:.1f}, {y:.1f})")
        if percent > args.limit:
            failures.append(f"{net}: {percent:.2f}% of {SUPPLY:.2f} V at {region(name, x, y, tiles)}")

    return failures, ", ".join(figures) + f", limit {args.limit:g}% of {SUPPLY:.2f} V; {pins}"


own.main("ir_spread", body)
