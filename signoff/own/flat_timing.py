# ============================================================================
# flat_timing.py: flat slack and tile views against flat timing
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
JUDGED = ("SS", "FF")
OPTIMISM_LIMIT = 1.0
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
parser.add_argument("--jobs", type=int, default=1, help="sta sessions at once")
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
        "OWN_TOP_SDC": args.sdc,
    }


def read_summary(path):
    summary = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("setup_slack", "hold_slack", "into_max", "into_min",
                                            "out_of_max", "out_of_min", "scan_en_setup", "scan_en_hold"):
            summary[words[0]] = (number(words[1]), " ".join(words[2:]))
        elif len(words) == 4 and words[0] == "clock":
            summary[("clock", words[1])] = (float(words[2]), float(words[3]))
        elif len(words) == 5 and words[0] == "latency":
            summary[("latency", words[1])] = (float(words[2]), float(words[3]))
        else:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
    return summary


def read_paths(path):
    """[(side, rank, slack, start, end, launch clock, capture clock, common pin)]"""
    paths = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(max|min) (\d+) (-?[\d.]+) (\S+) (\S+) (\S+) (\S+) (\S+)", line)
        if not match:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
        paths.append((match.group(1), int(match.group(2)), float(match.group(3))) + match.groups()[3:])
    if not {side for side, *_ in paths} >= {"max", "min"}:
        raise own.CannotRun(f"{path} lacks setup or hold paths")
    return paths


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


def reference_file(corner, mode):
    return out / f"reference_{corner}_{mode}.txt"


def sessions(corner, phase):
    """The sta runs of one corner. First the registers at the mean arrival
    in each mode; then slack and paths in each mode, and the tile pins flat
    and on the views with the ports against the ideal edge."""
    env = dict(corner_files(corner), OWN_CORNER=corner, OWN_OUT=str(out), OWN_CLOCKS=args.clocks,
               OWN_THREADS=args.threads)
    if args.probe:
        env["OWN_PROBE"] = args.probe
    if phase == "reference":
        return [("flat_timing", f"{corner}_{mode}_reference",
                 dict(env, OWN_PART="reference", OWN_MODE=mode, OWN_REFERENCE_OUT=str(reference_file(corner, mode))))
                for mode in MODES]
    runs = [("flat_timing", f"{corner}_{mode}",
             dict(env, OWN_PART="slack", OWN_MODE=mode, OWN_REFERENCE_IN=str(reference_file(corner, mode))))
            for mode in MODES]
    runs.append(("flat_timing", f"{corner}_pins", dict(env, OWN_PART="pins", OWN_PORT_DELAYS="edge")))
    runs.append(("liberty_timing", corner, dict(env, OWN_PORT_DELAYS="edge")))
    return runs


def run_all():
    for phase in ("reference", "timing"):
        runs = [run for corner in CORNERS for run in sessions(corner, phase)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(own.run, ["sta", "-no_init", "-exit", str(SCRIPTS / f"{script}.tcl")],
                                   out / f"{script}_{label}.log", args.timeout, env=env)
                       for script, label, env in runs]
            for future in futures:
                future.result()
        if phase == "reference" and args.clocks == "propagated":
            for corner in CORNERS:
                for mode in MODES:
                    clocks = [line.split()[0] for line in reference_file(corner, mode).read_text().splitlines()]
                    if sorted(clocks) != ["aclk", "clk"]:
                        raise own.CannotRun(f"{reference_file(corner, mode)} names the clocks {clocks}, not clk and aclk")


def body():
    for corner in CORNERS:
        own.need(*corner_files(corner).values())
    out.mkdir(parents=True, exist_ok=True)
    run_all()

    failures = []
    figures = []
    paths_report = [f"{'corner':6} {'mode':5} {'check':5} {'rank':>4} {'slack':>8}  "
                    "start, end, launch and capture clock, common clock pin"]
    lines = [f"{'corner':6} {'group':16} {'pins':>5} {'setup_opt':>9} {'setup_pes':>9} {'hold_opt':>9} {'hold_pes':>9}  "
             "worst pin"]

    for corner in CORNERS:
        # Flat slack and worst paths
        for mode in MODES:
            flat = read_summary(out / f"flat_{corner}_{mode}.summary")
            setup, hold = flat["setup_slack"][0], flat["hold_slack"][0]
            figures.append(f"{corner} {mode} setup {setup:.1f} hold {hold:.1f}")
            if corner in JUDGED:
                if setup < 0:
                    failures.append(f"{corner} {mode} flat setup slack {setup:.1f} ps")
                if hold < 0:
                    failures.append(f"{corner} {mode} flat hold slack {hold:.1f} ps")

            # Paths from scan_en: timed in shift, none in func, which holds it low
            for check in ("setup", "hold"):
                if f"scan_en_{check}" not in flat:
                    raise own.CannotRun(f"flat_{corner}_{mode}.summary gives no scan_en_{check}")
                slack, endpoint = flat[f"scan_en_{check}"]
                timed = slack != INFINITE
                if timed:
                    figures.append(f"{corner} {mode} scan_en {check} {slack:.1f} at {endpoint}")
                if mode == "shift" and not timed:
                    failures.append(f"{corner} shift: no {check} path from scan_en")
                if mode == "func" and timed:
                    failures.append(f"{corner} func: {check} path from scan_en to {endpoint}, which func holds low")
            for side, rank, slack, start, end, launch, capture, common in read_paths(out / f"flat_{corner}_{mode}.paths"):
                check = "setup" if side == "max" else "hold"
                paths_report.append(f"{corner:6} {mode:5} {check:5} {rank:4} {slack:8.2f}  "
                                    f"{start} {end} {launch} {capture} {common}")

        # Tile pins
        flat = read_summary(out / f"flat_{corner}.summary")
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
        # Optimism is the most the view's slack exceeds flat, pessimism the
        # most it falls short.
        groups = {}
        view_only = 0
        for pin, flat_slacks in flat_pins.items():
            entry = groups.setdefault(group_of(pin), {"pins": 0})
            entry["pins"] += 1
            for side in (0, 1):
                view, real = view_pins[pin][side], flat_slacks[side]
                if real == INFINITE:
                    view_only += view != INFINITE
                    continue
                difference = view - real
                if side not in entry:
                    entry[side] = [(difference, pin), (difference, pin)]
                entry[side][0] = max(entry[side][0], (difference, pin))
                entry[side][1] = min(entry[side][1], (difference, pin))
        worst = 0.0
        optimism = 0.0
        for name, entry in sorted(groups.items()):
            columns = []
            largest = (0.0, "")
            for side in (0, 1):
                if side not in entry:
                    columns += ["-", "-"]
                    continue
                (high, high_pin), (low, low_pin) = entry[side]
                columns += [f"{high:.1f}", f"{low:.1f}"]
                largest = max(largest, (abs(high), high_pin), (abs(low), low_pin))
            shown = largest[1]
            lines.append(f"{corner:6} {name:16} {entry['pins']:5} " + " ".join(f"{column:>9}" for column in columns)
                         + f"  {shown}")
            for side, what in ((0, "setup"), (1, "hold")):
                if side not in entry:
                    continue
                (high, high_pin), (low, low_pin) = entry[side]
                worst = max(worst, abs(high), abs(low))
                optimism = max(optimism, high)
                # The tile views serve the top's closure only, so they may be
                # pessimistic (op_texel is, since each lane's op_channel is a
                # constant that one view cannot hold) but never optimistic
                if high > OPTIMISM_LIMIT:
                    failures.append(f"{corner} {name} {what} slack on the view {high:+.1f} ps from flat at {high_pin} "
                                    "(optimistic)")

        # Clock latency: arrival at the tile pin plus the view's clock paths
        view_summary = read_summary(out / f"liberty_{corner}.summary")
        shortest, longest = clock_tree_paths(args.tile_lib.format(corner=corner.lower()))
        latency_worst = (0.0, "")
        for key, (early, late) in flat.items():
            if not (isinstance(key, tuple) and key[0] == "latency"):
                continue
            pin_early, pin_late = view_summary[("clock", key[1])]
            for label, difference in (("shortest", pin_early + shortest - early), ("longest", pin_late + longest - late)):
                lines.append(f"{corner:6} {'clk ' + label:16} {'':5} {difference:9.1f}{'':30}  {key[1]}")
                if abs(difference) > abs(latency_worst[0]):
                    latency_worst = (difference, f"{label} clock latency of {key[1]}")
        # Recorded only: the views' clock tree paths are nominal, while the
        # flat arrivals carry the 5% derate, and no check reads them
        figures.append(f"{corner} view arcs {worst:.1f} optimism {optimism:.1f} latency {abs(latency_worst[0]):.1f} "
                       f"({view_only} arcs on the view alone)")

    (out / "flat_paths.rpt").write_text("\n".join(paths_report) + "\n")
    (out / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(paths_report))
    return failures, ", ".join(figures) + (f" ps (optimism at most "
                                           f"{OPTIMISM_LIMIT:.0f}), tables {out / 'flat_timing.rpt'}, "
                                           f"{out / 'flat_paths.rpt'}")


own.main("flat_timing", body)
