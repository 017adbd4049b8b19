# ============================================================================
# clock_tree.py: insertion, skew and port registers, levels and flat
# ============================================================================

import argparse
import pathlib
import re
import statistics

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "FF")
SCOPES = ("tile", "top", "flat")
MAX_INSERTION = 595.0
MAX_SKEW = 100.0
PORT_WINDOW = 30.0
TRUNK_BUDGET = 285.0
FLOP_LINE = r"(\S+) (\S+) (-?[\d.]+) (-?[\d.]+) ([01])"
TILE_LINE = r"(\S+) (-?[\d.]+) (-?[\d.]+)"

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--tile-lib", required=True, help="path with {corner}")
parser.add_argument("--tile-sdc", required=True)
parser.add_argument("--top-sdc", required=True)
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


def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values())

    failures = []
    figures = []
    report = [f"{'scope':5} {'corner':6} {'clock':5} {'flops':>6} {'insertion':>9} {'skew':>6} {'port_spread':>11}"]
    for scope in SCOPES:
        for corner in CORNERS:
            env = dict(corner_files(corner), OWN_SCOPE=scope, OWN_CORNER=corner, OWN_OUT=str(out),
                       OWN_THREADS=args.threads)
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / "clock_tree.tcl")],
                    out / f"clock_tree_{scope}_{corner}.log", args.timeout, env=env)

            # Per clock: the longest late arrival is the insertion delay. Skew
            # and port registers take the midpoint of early and late arrival,
            # which leaves the derates out.
            by_clock = {}
            for name, clock, early, late, port in read_table(out / f"clock_tree_{scope}_{corner}.flops", FLOP_LINE):
                by_clock.setdefault(clock, []).append((name, float(early), float(late), port == "1"))
            if "none" in by_clock:
                failures.append(f"{scope} {corner}: {len(by_clock['none'])} flops without exactly one clock")
                del by_clock["none"]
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
    limits = f"limits {MAX_INSERTION:.0f}, {MAX_SKEW:.0f}, {PORT_WINDOW:.0f} and trunk {TRUNK_BUDGET:.0f} ps"
    return failures, "; ".join(figures) + f" ({limits}), table {out / 'clock_tree.rpt'}"


own.main("clock_tree", body)
