# ============================================================================
# flat_timing.py: flat slack and tile views against flat timing
# ============================================================================

import argparse
import pathlib
import re

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
JUDGED = ("SS", "FF")
VIEW_LIMIT = 10.0
INFINITE = own.INFINITE
number = own.number

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--tile-lib", required=True, help="path with {corner}")
parser.add_argument("--sdc", required=True)
parser.add_argument("--clocks", required=True, choices=("ideal", "propagated"))
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
out = pathlib.Path(args.out)


def corner_files(corner):
    return {
        "OWN_TILE_NETLIST": args.tile_netlist,
        "OWN_TOP_NETLIST": args.top_netlist,
        "OWN_TILE_SPEF": args.tile_spef.format(CORNER=corner),
        "OWN_TOP_SPEF": args.top_spef.format(CORNER=corner),
        "OWN_TILE_LIB": args.tile_lib.format(corner=corner.lower()),
        "OWN_TOP_SDC": args.sdc,
    }


def read_summary(path):
    summary = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("setup_slack", "hold_slack", "into_max", "into_min",
                                            "out_of_max", "out_of_min"):
            summary[words[0]] = (number(words[1]), " ".join(words[2:]))
        elif len(words) == 4 and words[0] == "clock":
            summary[("clock", words[1])] = (float(words[2]), float(words[3]))
        elif len(words) == 5 and words[0] == "latency":
            summary[("latency", words[1])] = (float(words[2]), float(words[3]))
        else:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
    return summary


def clock_tree_paths(path):
    """The view's shortest and longest rising clock path inside the tile"""
    text = pathlib.Path(path).read_text()
    found = {}
    for side, value in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*"
                                  r"cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([-\d.eE+]+)\"", text):
        found[side] = float(value)
    if set(found) != {"min", "max"}:
        raise own.CannotRun(f"{path} gives no min and max clock tree path")
    return found["min"], found["max"]


def group_of(pin):
    port = pin.split("/")[-1]
    return re.sub(r"\[\d+\]$", "", port)


def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values())

    failures = []
    figures = []
    lines = [f"{'corner':6} {'group':16} {'pins':>5} {'setup_diff':>10} {'hold_diff':>10}  worst pin"]

    for corner in CORNERS:
        env = dict(corner_files(corner), OWN_CORNER=corner, OWN_OUT=str(out), OWN_CLOCKS=args.clocks,
                   OWN_THREADS=args.threads)
        for session in ("flat_timing", "liberty_timing"):
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / f"{session}.tcl")],
                    out / f"{session}_{corner}.log", args.timeout, env=env)

        # Flat slack
        flat = read_summary(out / f"flat_{corner}.summary")
        setup, hold = flat["setup_slack"][0], flat["hold_slack"][0]
        figures.append(f"{corner} setup {setup:.1f} hold {hold:.1f}")
        if corner in JUDGED:
            if setup < 0:
                failures.append(f"{corner} flat setup slack {setup:.1f} ps")
            if hold < 0:
                failures.append(f"{corner} flat hold slack {hold:.1f} ps")

        # Tile pins
        flat_pins = own.read_slacks(out / f"flat_{corner}.pins")
        # The views declare the supplies as plain input pins, which the
        # netlist does not have.
        view_pins = {pin: slacks for pin, slacks in own.read_slacks(out / f"liberty_{corner}.pins").items()
                     if group_of(pin) not in ("VDD", "VSS")}
        if set(flat_pins) != set(view_pins):
            raise own.CannotRun(f"{corner}: the two sessions list different tile pins")
        # A view arc with no path through the pin flat (a constant in the
        # top, such as the lane's op_channel, can remove it) is only counted.
        # A path that the view lacks fails like any other difference.
        groups = {}
        view_only = 0
        for pin, flat_slacks in flat_pins.items():
            entry = groups.setdefault(group_of(pin), {"pins": 0, 0: (0.0, ""), 1: (0.0, "")})
            entry["pins"] += 1
            for side in (0, 1):
                view, real = view_pins[pin][side], flat_slacks[side]
                if real == INFINITE:
                    view_only += view != INFINITE
                    continue
                difference = view - real
                if abs(difference) > abs(entry[side][0]):
                    entry[side] = (difference, pin)
        worst = 0.0
        for name, entry in sorted(groups.items()):
            pin = entry[0][1] if abs(entry[0][0]) >= abs(entry[1][0]) else entry[1][1]
            lines.append(f"{corner:6} {name:16} {entry['pins']:5} {entry[0][0]:10.1f} {entry[1][0]:10.1f}  {pin}")
            for side, what in ((0, "setup"), (1, "hold")):
                value = entry[side][0]
                worst = max(worst, abs(value))
                if abs(value) > VIEW_LIMIT:
                    failures.append(f"{corner} {name} {what} slack on the view {value:+.1f} ps from flat at {entry[side][1]}")

        # Clock latency: arrival at the tile pin plus the view's clock paths
        view_summary = read_summary(out / f"liberty_{corner}.summary")
        shortest, longest = clock_tree_paths(args.tile_lib.format(corner=corner.lower()))
        latency_worst = (0.0, "")
        for key, (early, late) in flat.items():
            if not (isinstance(key, tuple) and key[0] == "latency"):
                continue
            pin_early, pin_late = view_summary[("clock", key[1])]
            for label, difference in (("shortest", pin_early + shortest - early), ("longest", pin_late + longest - late)):
                lines.append(f"{corner:6} {'clk ' + label:16} {'':5} {difference:10.1f} {'':10}  {key[1]}")
                if abs(difference) > abs(latency_worst[0]):
                    latency_worst = (difference, f"{label} clock latency of {key[1]}")
        if abs(latency_worst[0]) > VIEW_LIMIT:
            failures.append(f"{corner} {latency_worst[1]} on the view {latency_worst[0]:+.1f} ps from flat")
        figures.append(f"{corner} view arcs {worst:.1f} latency {abs(latency_worst[0]):.1f} "
                       f"({view_only} arcs on the view alone)")

    (out / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    return failures, ", ".join(figures) + f" ps (views within {VIEW_LIMIT:.0f}), table {out / 'flat_timing.rpt'}"


own.main("flat_timing", body)
