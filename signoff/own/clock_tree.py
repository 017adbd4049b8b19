# ============================================================================
# clock_tree.py: insertion, skew and port registers, levels and flat
# ============================================================================

import argparse
import pathlib
import re
import statistics

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
SCOPES = ("tile", "top", "flat")
CLOCKS = ("clk", "aclk")
EDGES = ("rise", "fall")
MAX_INSERTION = 595.0
MAX_SKEW = 100.0
PORT_WINDOW = 30.0
TRUNK_BUDGET = 285.0
FLOP_LINE = r"(\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ([01])"
TILE_LINE = r"(\S+) (-?[\d.]+) (-?[\d.]+)"

# The views are written from the same netlist, parasitics and convention, so
# they should match to the rounding of the two files (0.01 ps). A view that
# is off by more is stale, of another corner or timed another way.
VIEW_TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--tile-lib", required=True, help="path with {corner}")
parser.add_argument("--tile-sdc", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--early-lib", required=True, help="path with {corner}")
parser.add_argument("--late-lib", required=True, help="path with {corner}")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--probe", choices=("double_read",), help="a failure case: one tile's parasitics read twice")
args = parser.parse_args()
out = pathlib.Path(args.out)


def corner_files(corner):
    return {
        "OWN_TILE_NETLIST": args.tile_netlist,
        "OWN_TOP_NETLIST": args.top_netlist,
        "OWN_TILE_SPEF": args.tile_spef.format(CORNER=corner),
        "OWN_TOP_SPEF": args.top_spef.format(CORNER=corner),
        "OWN_TILE_LIB": args.tile_lib.format(corner=corner.lower()),
        "OWN_TILE_SDC": args.tile_sdc,
        "OWN_TOP_SDC": args.top_sdc,
    }


def read_table(path, pattern):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(pattern, line)
        if not match:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
        rows.append(match.groups())
    if not rows:
        raise own.CannotRun(f"{path} is empty")
    return rows


# ----------------------------------------------------------------------------
# Clock tree paths of the views
# ----------------------------------------------------------------------------

def view_files(corner):
    return {view: getattr(args, f"{view}_lib").format(corner=corner.lower()) for view in ("early", "late")}


# {(clock, min or max, edge): ps} of a view, from its clock tree paths. Each
# must be found once, as a scalar in ps.
def read_tree_paths(path):
    text = pathlib.Path(path).read_text()
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, re.M):
        raise own.CannotRun(f"{path}: no time_unit of 1ps")
    paths = {}
    pin = kind = edge = None
    for line in text.splitlines():
        if match := re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin = match.group(2) if match.group(1) == "pin" else None
            kind = edge = None
        elif re.match(r"\s*timing\s*\(\s*\)", line):
            kind = edge = None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(match.group(1))
        elif match := re.match(r"\s*cell_(rise|fall)\s*\(", line):
            edge = match.group(1)
        elif kind and edge and pin in CLOCKS and (match := re.match(r'\s*values\s*\(\s*"([^"]*)"', line)):
            if not re.fullmatch(r"\s*-?[\d.]+\s*", match.group(1)):
                raise own.CannotRun(f"{path}: {kind} clock tree path of {pin} on {edge} is no scalar")
            key = (pin, kind, edge)
            if key in paths:
                raise own.CannotRun(f"{path}: two {kind} clock tree paths of {pin} on {edge}")
            paths[key] = float(match.group(1))
    missing = [" ".join(key) for key in
               ((clock, kind, edge) for clock in CLOCKS for kind in ("min", "max") for edge in EDGES)
               if key not in paths]
    if missing:
        raise own.CannotRun(f"{path}: no clock tree path for {', '.join(missing)}")
    return paths


# The table is flat, with the tiles' flops. The early view holds the earliest
# and latest early arrival, the late view those of the late arrival. Only the
# rising edge fails, since every register takes it. The falling edge is
# recorded, because the views' session times the tiles' flops up to 6.3 ps
# early and a tile flop sets some falling extremes (Matsu-TFU integration
# notes, section 12).
INSERTION_HEADER = (f"{'corner':6} {'clock':5} {'edge':4} {'early_min':>9} {'early_max':>9} "
                    f"{'late_min':>9} {'late_max':>9} {'view_diff':>9}")


def compare_views(corner, by_clock, falls, failures):
    views = {view: read_tree_paths(path) for view, path in view_files(corner).items()}
    rows = []
    worst = 0.0
    for clock in CLOCKS:
        if clock not in by_clock:
            raise own.CannotRun(f"flat {corner}: no flop on {clock}")
        arrivals = {"rise": [(early, late) for _, early, late, _ in by_clock[clock]], "fall": falls[clock]}
        for edge in EDGES:
            early = [time for time, _ in arrivals[edge]]
            late = [time for _, time in arrivals[edge]]
            own_values = {("early", "min"): min(early), ("early", "max"): max(early),
                          ("late", "min"): min(late), ("late", "max"): max(late)}
            largest = 0.0
            for (view, kind), value in own_values.items():
                difference = views[view][(clock, kind, edge)] - value
                largest = max(largest, abs(difference))
                if edge == "rise" and abs(difference) > VIEW_TOLERANCE:
                    failures.append(f"{corner} {clock} {edge}: {view} view's {kind} clock tree path "
                                    f"{views[view][(clock, kind, edge)]:.2f} ps, flat {value:.2f} ps")
            if edge == "rise":
                worst = max(worst, largest)
            rows.append(f"{corner:6} {clock:5} {edge:4} {own_values['early', 'min']:9.2f} "
                        f"{own_values['early', 'max']:9.2f} {own_values['late', 'min']:9.2f} "
                        f"{own_values['late', 'max']:9.2f} {largest:9.2f}")
            if edge == "fall" and largest > VIEW_TOLERANCE:
                print(f"{corner} {clock}: falling edge {largest:.2f} ps off the views, recorded")
            elif edge == "rise":
                print(f"{corner} {clock}: earliest {own_values['early', 'min']:.1f} ps, latest "
                      f"{own_values['late', 'max']:.1f} ps from the pin, views within {largest:.2f} ps")
    return rows, worst


# ----------------------------------------------------------------------------
# Levels and flat
# ----------------------------------------------------------------------------

def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values(), *view_files(corner).values())

    failures = []
    figures = []
    insertion_rows = [INSERTION_HEADER]
    worst = 0.0
    report = [f"{'scope':5} {'corner':6} {'clock':5} {'flops':>6} {'insertion':>9} {'skew':>6} {'port_spread':>11}"]
    for scope in SCOPES:
        for corner in CORNERS:
            # The registers at the mean arrival come from a session of their
            # own, so that the main one reads each parasitics file once
            env = dict(corner_files(corner), OWN_SCOPE=scope, OWN_CORNER=corner, OWN_OUT=str(out),
                       OWN_THREADS=args.threads)
            if args.probe:
                env["OWN_PROBE"] = args.probe
            reference = out / f"reference_{scope}_{corner}.txt"
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / "clock_tree.tcl")],
                    out / f"clock_tree_{scope}_{corner}_reference.log", args.timeout,
                    env=dict(env, OWN_REFERENCE_OUT=str(reference)))
            clocks = sorted(line.split()[0] for line in reference.read_text().splitlines())
            if clocks != (["clk"] if scope == "tile" else ["aclk", "clk"]):
                raise own.CannotRun(f"{reference} names the clocks {clocks}")
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / "clock_tree.tcl")],
                    out / f"clock_tree_{scope}_{corner}.log", args.timeout, env=dict(env, OWN_REFERENCE_IN=str(reference)))

            # Per clock: the longest late arrival is the insertion delay. Skew
            # and port registers take the midpoint of early and late arrival,
            # which leaves the derates out.
            by_clock = {}
            falls = {}
            for name, clock, early, late, early_fall, late_fall, port in \
                    read_table(out / f"clock_tree_{scope}_{corner}.flops", FLOP_LINE):
                by_clock.setdefault(clock, []).append((name, float(early), float(late), port == "1"))
                falls.setdefault(clock, []).append((float(early_fall), float(late_fall)))
            if "none" in by_clock:
                failures.append(f"{scope} {corner}: {len(by_clock['none'])} flops without exactly one clock")
                del by_clock["none"]
            if scope == "flat":
                rows, largest = compare_views(corner, by_clock, falls, failures)
                insertion_rows.extend(rows)
                worst = max(worst, largest)
            for clock, flops in sorted(by_clock.items()):
                insertion = max(late for _, _, late, _ in flops)
                middle = [(early + late) / 2 for _, early, late, _ in flops]
                skew = max(middle) - min(middle)
                mean = statistics.fmean(middle)
                ports = [((early + late) / 2 - mean, name) for name, early, late, port in flops if port]
                spread = max(ports, key=lambda item: abs(item[0]), default=(0.0, ""))
                port_text = f"{spread[0]:11.1f} {spread[1]}" if ports else ""
                report.append(f"{scope:5} {corner:6} {clock:5} {len(flops):6} {insertion:9.1f} {skew:6.1f} {port_text}".rstrip())
                figures.append(f"{scope} {corner} {clock} insertion {insertion:.0f} skew {skew:.0f}"
                               + (f" port {abs(spread[0]):.0f}" if scope == "flat" else ""))
                if insertion > MAX_INSERTION:
                    failures.append(f"{scope} {corner} {clock}: insertion {insertion:.1f} ps")
                if skew > MAX_SKEW:
                    failures.append(f"{scope} {corner} {clock}: skew {skew:.1f} ps")
                if scope == "flat" and not ports:
                    failures.append(f"flat {corner} {clock}: no register found on a port path")
                if abs(spread[0]) > PORT_WINDOW:
                    failures.append(f"flat {corner} {clock}: port register {spread[1]} {spread[0]:+.1f} ps from the mean")

            # The trunk to each tile, held to its budget at SS
            if scope == "top":
                tiles = read_table(out / f"clock_tree_top_{corner}.tiles", TILE_LINE)
                trunk = max((float(early) + float(late)) / 2 for _, early, late in tiles)
                report.append(f"top   {corner:6} trunk to the tile pins {trunk:.1f} ps (budget {TRUNK_BUDGET:.0f} ps at SS)")
                if corner == "SS":
                    figures.append(f"trunk {trunk:.0f}")
                    if trunk > TRUNK_BUDGET:
                        failures.append(f"top SS: trunk to the tile pins {trunk:.1f} ps")

    (out / "clock_tree.rpt").write_text("\n".join(report) + "\n")
    (out / "clock_insertion.rpt").write_text("\n".join(insertion_rows) + "\n")
    figures.append(f"views within {worst:.2f} ps")
    limits = (f"limits {MAX_INSERTION:.0f}, {MAX_SKEW:.0f}, {PORT_WINDOW:.0f}, trunk {TRUNK_BUDGET:.0f} "
              f"and views {VIEW_TOLERANCE:.0f} ps")
    return failures, "; ".join(figures) + f" ({limits}), tables {out / 'clock_tree.rpt'} and {out / 'clock_insertion.rpt'}"


own.main("clock_tree", body)
