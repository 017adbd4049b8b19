# ============================================================================
# liberty_views.py: macro Liberty views against flat timing
# ============================================================================

import argparse
import pathlib
import re

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
VIEWS = ("early", "late")
LIMIT = 10.0
SHOWN = 10
INFINITE = own.INFINITE

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--early-lib", required=True, help="path with {corner}")
parser.add_argument("--late-lib", required=True, help="path with {corner}")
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
        "OWN_TOP_EARLY_LIB": args.early_lib.format(corner=corner.lower()),
        "OWN_TOP_LATE_LIB": args.late_lib.format(corner=corner.lower()),
    }


def write_parent(netlist, target):
    """A parent with the macro's ports, joined one to one to the view.
    Returns {port: input or output}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(netlist).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+matsu_tfu\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise own.CannotRun(f"{netlist} holds no module matsu_tfu")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", module.group(2), re.M)
    names = [name.strip() for name in module.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise own.CannotRun(f"{netlist}: the port list of matsu_tfu and its declarations differ")
    lines = [f"module matsu_tfu_parent ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  matsu_tfu u_macro (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return {name: direction for direction, _, name in declarations}


def read_latency(path):
    """{clock: {early: (earliest, latest), late: (earliest, latest)}} at the flops, flat"""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\w+)" + r" (-?[\d.]+)" * 4 + r" (\d+)", line)
        if not match:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
        values = [float(value) for value in match.groups()[1:5]]
        found[match.group(1)] = {"early": tuple(values[0:2]), "late": tuple(values[2:4])}
    return found


def clock_tree_paths(path):
    """{clock pin: (shortest, longest)} rising clock tree paths of a view"""
    pin = kind = None
    rising = False
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin, kind = match.group(1), None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = match.group(1)
        elif re.match(r"\s*cell_rise\b", line):
            rising = True
            continue
        elif rising and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if value := re.search(r'values\s*\(\s*"([-\d.eE+]+)"', line):
                found.setdefault(pin, {})[kind[:3]] = float(value.group(1))
        rising = False
    return {pin: (sides["min"], sides["max"]) for pin, sides in found.items() if set(sides) == {"min", "max"}}


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, flat, view, directions):
    """[(difference, corner, port, clock, edge, arc)] of view slack less flat
    slack, and the arcs timed on one side only"""
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        raise own.CannotRun(f"the two sessions list different ports, first {missing[0]}")
    differences = []
    one_side = []
    for key, flat_slacks in flat.items():
        port, clock, edge = key.split(",")
        direction = directions.get(port) or directions.get(bus_of(port))
        if not direction:
            raise own.CannotRun(f"{port} is not a port of the netlist")
        arcs = ("setup", "hold") if direction == "input" else ("max clock-to-output", "min clock-to-output")
        for side, arc in enumerate(arcs):
            real, modelled = flat_slacks[side], view[key][side]
            if real == INFINITE and modelled == INFINITE:
                continue
            if INFINITE in (real, modelled):
                one_side.append(f"{corner} {port} {arc} from {clock} {edge}: "
                                f"path {'flat' if modelled == INFINITE else 'on the view'} alone")
                continue
            differences.append((modelled - real, corner, port, clock, edge, arc))
    return differences, one_side


def row(difference, corner, port, clock, edge, arc):
    return f"{corner:6} {port:18} {clock:5} {edge:5} {arc:32} {difference:+8.1f}"


def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values())
    out.mkdir(parents=True, exist_ok=True)
    parent = out / "matsu_tfu_parent.v"
    directions = write_parent(args.top_netlist, parent)

    failures = []
    figures = []
    header = f"{'corner':6} {'port':18} {'clock':5} {'edge':5} {'arc':32} {'view-flat':>8}"
    table = [header]
    shown = []
    for corner in CORNERS:
        files = corner_files(corner)
        env = dict(files, OWN_CORNER=corner, OWN_OUT=str(out), OWN_CLOCKS="propagated",
                   OWN_THREADS=args.threads, OWN_PARENT_NETLIST=str(parent))
        for side in ("flat", "view"):
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / "liberty_views.tcl")],
                    out / f"{side}_{corner}.log", args.timeout, env=dict(env, OWN_SIDE=side))

        # Port arcs, as slack at the port with the derates on both sides
        differences, one_side = compare(corner, own.read_slacks(out / f"flat_{corner}.ports"),
                                        own.read_slacks(out / f"view_{corner}.ports"), directions)
        failures += one_side
        if not differences:
            raise own.CannotRun(f"no port is timed on both sides at {corner}")

        # Clock tree paths of each view against the flops' arrival with its derate
        flat_latency = read_latency(out / f"flat_{corner}.latency")
        for view in VIEWS:
            paths = clock_tree_paths(files[f"OWN_TOP_{view.upper()}_LIB"])
            for clock, derated in sorted(flat_latency.items()):
                if clock not in paths:
                    failures.append(f"{corner} the {view} view gives no clock tree path for {clock}")
                    continue
                for label, modelled, real in zip(("shortest", "longest"), paths[clock], derated[view]):
                    differences.append((modelled - real, corner, clock, clock, "rise",
                                        f"{label} clock tree path, {view}"))

        differences.sort(key=lambda item: -abs(item[0]))
        table += [row(*item) for item in differences]
        shown += [row(*item) for item in differences[:SHOWN]]
        beyond = [item for item in differences if abs(item[0]) > LIMIT]
        if beyond:
            failures.append(f"{corner} {len(beyond)} of {len(differences)} arcs more than {LIMIT:.0f} ps "
                            f"from flat, worst {beyond[0][2]} {beyond[0][5]} from {beyond[0][3]} "
                            f"{beyond[0][4]} {beyond[0][0]:+.1f} ps")
        figures.append(f"{corner} {abs(differences[0][0]):.1f}")

    (out / "liberty_views.rpt").write_text("\n".join(table) + "\n")
    print(f"worst {SHOWN} differences a corner (slack on the views less slack flat, ps)")
    print("\n".join([header] + shown))
    return failures, ", ".join(figures) + f" ps worst (within {LIMIT:.0f}), table {out / 'liberty_views.rpt'}"


own.main("liberty_views", body)
