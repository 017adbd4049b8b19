# ============================================================================
# liberty_views.py: macro Liberty views against flat timing
# ============================================================================

import argparse
import pathlib
import re

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
LIMIT = 10.0
INFINITE = own.INFINITE

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-lib", required=True, help="path with {corner}")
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
        "OWN_TOP_LIB": args.top_lib.format(corner=corner.lower()),
    }


def write_parent(netlist, target):
    """A parent with the macro's ports, joined one to one to the view."""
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


def read_latency(path):
    """{clock: (earliest, latest)} at the flops, flat"""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?[\d.]+) (-?[\d.]+) (\d+)", line)
        if not match:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def clock_tree_paths(path):
    """{clock pin: (shortest, longest)} rising clock paths of the view"""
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


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(flat, view):
    """{group: [pins, (setup difference, port), (hold difference, port)]}
    of view less flat, and the ports timed on one side only"""
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        raise own.CannotRun(f"the two sessions list different ports, first {missing[0]}")
    groups = {}
    one_side = []
    for port, flat_slacks in flat.items():
        entry = groups.setdefault(group_of(port), [0, (0.0, ""), (0.0, "")])
        entry[0] += 1
        for side in (0, 1):
            real, modelled = flat_slacks[side], view[port][side]
            if real == INFINITE and modelled == INFINITE:
                continue
            if INFINITE in (real, modelled):
                one_side.append(f"{port} {('setup', 'hold')[side]} {'flat' if modelled == INFINITE else 'view'}")
                continue
            difference = modelled - real
            if abs(difference) > abs(entry[side + 1][0]):
                entry[side + 1] = (difference, port)
    return groups, one_side


def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values())
    out.mkdir(parents=True, exist_ok=True)
    parent = out / "matsu_tfu_parent.v"
    write_parent(args.top_netlist, parent)

    failures = []
    figures = []
    lines = [f"{'corner':6} {'group':16} {'ports':>5} {'setup_diff':>10} {'hold_diff':>10} "
             f"{'ocv_setup':>10} {'ocv_hold':>10}  worst port"]
    for corner in CORNERS:
        env = dict(corner_files(corner), OWN_CORNER=corner, OWN_OUT=str(out), OWN_CLOCKS="propagated",
                   OWN_THREADS=args.threads, OWN_PARENT_NETLIST=str(parent))
        for side in ("flat", "view"):
            own.run(["sta", "-no_init", "-exit", str(SCRIPTS / "liberty_views.tcl")],
                    out / f"{side}_{corner}.log", args.timeout, env=dict(env, OWN_SIDE=side))

        # Port arcs, judged without derates, with the 5% derates shown
        groups, one_side = compare(own.read_slacks(out / f"flat_{corner}.ports"), own.read_slacks(out / f"view_{corner}.ports"))
        derated, _ = compare(own.read_slacks(out / f"flat_{corner}.derated.ports"),
                             own.read_slacks(out / f"view_{corner}.derated.ports"))
        for item in one_side:
            failures.append(f"{corner} {item} alone")
        worst = ocv_worst = 0.0
        for name, (count, setup, hold) in sorted(groups.items()):
            port = setup[1] if abs(setup[0]) >= abs(hold[0]) else hold[1]
            ocv_setup, ocv_hold = derated[name][1][0], derated[name][2][0]
            lines.append(f"{corner:6} {name:16} {count:5} {setup[0]:10.1f} {hold[0]:10.1f} "
                         f"{ocv_setup:10.1f} {ocv_hold:10.1f}  {port}")
            ocv_worst = max(ocv_worst, abs(ocv_setup), abs(ocv_hold))
            for (value, where), what in ((setup, "setup"), (hold, "hold")):
                worst = max(worst, abs(value))
                if abs(value) > LIMIT:
                    failures.append(f"{corner} {name} {what} slack on the view {value:+.1f} ps from flat at {where}")

        # Clock latency: the view's clock tree paths against the flops' arrival
        flat_latency = read_latency(out / f"flat_{corner}.latency")
        view_latency = clock_tree_paths(corner_files(corner)["OWN_TOP_LIB"])
        latency_worst = 0.0
        for clock, (early, late) in sorted(flat_latency.items()):
            if clock not in view_latency:
                failures.append(f"{corner} the view gives no clock tree path for {clock}")
                continue
            shortest, longest = view_latency[clock]
            for label, modelled, real in (("shortest", shortest, early), ("longest", longest, late)):
                difference = modelled - real
                lines.append(f"{corner:6} {clock + ' ' + label:16} {'':5} {difference:10.1f} {'':10} "
                             f"{'':10} {'':10}  view {modelled:.1f}, flat {real:.1f}")
                latency_worst = max(latency_worst, abs(difference))
                if abs(difference) > LIMIT:
                    failures.append(f"{corner} {label} {clock} latency on the view {modelled:.1f} ps, "
                                    f"flat {real:.1f} ps ({difference:+.1f})")
        figures.append(f"{corner} arcs {worst:.1f} latency {latency_worst:.1f} (derated arcs {ocv_worst:.1f})")

    (out / "liberty_views.rpt").write_text("\n".join(lines) + "\n")
    return failures, ", ".join(figures) + f" ps (within {LIMIT:.0f}), table {out / 'liberty_views.rpt'}"


own.main("liberty_views", body)
