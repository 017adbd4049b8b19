# ============================================================================
# power_corners.py: macro power at SS, TT and FF, tiles flat
# ============================================================================

import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import shutil

import own

SCRIPTS = pathlib.Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
SUPPLY = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MIN_ANNOTATED = 95.0
SCOPE = ("power_corners_tb", "bench", "dut")

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-spef", required=True, help="path with {CORNER}")
parser.add_argument("--top-spef", required=True, help="path with {CORNER}")
parser.add_argument("--sdc", required=True)
parser.add_argument("--icg-model", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--run", required=True, help="plusargs of the bench run")
parser.add_argument("--drop-tile", default="", help="tile index whose activity is left out")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--jobs", type=int, default=1, help="sta sessions at once")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
out = pathlib.Path(args.out)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def trace_config(netlists, cells):
    """Verilator configuration that leaves only the cells' pins traced. The
    nets of the netlists and the wires inside the cell models repeat what
    their pins carry, and traced as well they made the C++ model 1.4 GB."""
    lines = ['`verilator_config']
    for path in [cells, *netlists]:
        text = pathlib.Path(path).read_text().splitlines()
        ports = set()
        off = []
        for number, line in enumerate(text, 1):
            header = re.match(r"\s*module\s+\S+\s*\((.*)", line)
            if header:
                ports = set(re.findall(r"[\w$]+", header.group(1)))
            declaration = re.match(r"\s*(input|output|inout|wire|reg)\b\s*(\[[^]]*\])?\s*(\\\S+|[\w$]+)", line)
            if not declaration:
                continue
            # The cell models keep their ports
            if path == cells and declaration.group(3) in ports:
                continue
            off.append(number)
        for start, end in ranges(off):
            lines.append(f'tracing_off -file "{pathlib.Path(path).resolve()}" -lines {start}-{end}')
    config = out / "trace.vlt"
    config.write_text("\n".join(lines) + "\n")
    return config


def ranges(numbers):
    found = []
    for number in numbers:
        if found and found[-1][1] == number - 1:
            found[-1][1] = number
        else:
            found.append([number, number])
    return found


def simulate(netlists, cells, stubs):
    """Builds the bench flat on the netlists and runs it with a SAIF dump.
    Verilator traces nothing inside a hierarchical block, so the tiles
    cannot be built once as scan_shift builds them."""
    work = out / "bench"
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    own.run(["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--verilate-jobs", "1", "--threads", "1", "--top-module", "power_corners_tb",
             "--trace-saif", "--trace-underscore", "-Mdir", str(work / "obj"), "-o", "bench",
             str(trace_config(netlists, cells)), str(cells), str(stubs), args.icg_model, *map(str, netlists), args.bench,
             str(SCRIPTS / "power_corners_tb.sv")],
            work / "verilate.log", args.timeout)
    own.run(["make", "-j", args.threads, "-C", str(work / "obj"), "-f", "Vpower_corners_tb.mk"],
            work / "build.log", args.timeout)
    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)
    log = own.run([str((work / "obj" / "bench").resolve()), *args.run.split(), "+verilator+seed+1",
                   f"+activity={saif.resolve()}"], work / "run.log", args.timeout)

    # The bench passes when its last line before Verilator's closing report
    # is BENCH PASS
    ending = re.split(r"^- .*: Verilog \$finish", log, maxsplit=1, flags=re.M)[0]
    last = [line for line in ending.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    if not last or last[-1] != "BENCH PASS" or re.search(r"BENCH FAIL|^%Error|^%Fatal", log, re.M):
        reason = next((line for line in log.splitlines() if "BENCH FAIL" in line or line.startswith("%")),
                      last[-1] if last else "no output")
        return None, f"the bench failed on the netlists: {reason}"
    own.need(saif)
    return saif, None


# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------

def split_activity(saif):
    """Copies the SAIF for read_saif, less the tile that is to be dropped.
    OpenSTA's SAIF reader takes no / inside an instance name, which most of
    the top's cells carry from their flattened hierarchy
    (g_sample[0].u_slice/_2102_). Their pins go to a table instead, which
    the sta script sets one by one."""
    dropped = f"g_lane[{args.drop_tile}].u_lane" if args.drop_tile != "" else None
    kept = out / "activity.saif"
    table = out / "activity_slash.txt"
    stack = []
    skip = None
    duration = None
    header = True
    seen_drop = False
    with open(saif) as source, open(kept, "w") as target, open(table, "w") as slash:
        for number, line in enumerate(source, 1):
            text = line.strip()
            instance = re.fullmatch(r"\(INSTANCE (\S+)", text)
            net = re.fullmatch(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)", text)
            if header:
                match = re.fullmatch(r"\(DURATION (\d+)\)", text)
                if match:
                    duration = int(match.group(1))
                if not instance:
                    if not re.fullmatch(r"//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME) .*\)|"
                                        r"\(DIVIDER / \)|\(TIMESCALE 1ps\)|\(DURATION \d+\)", text):
                        raise own.CannotRun(f"{saif}:{number}: unparsed header line '{text}'")
                    target.write(line)
                    continue
                header = False
            if instance:
                stack.append(instance.group(1))
                inside = tuple(stack[:len(SCOPE)]) == SCOPE and len(stack) > len(SCOPE)
                if skip is None and inside and len(stack) == len(SCOPE) + 1:
                    if stack[-1] == dropped:
                        skip, seen_drop = len(stack), True
                    elif "/" in stack[-1]:
                        skip = -len(stack)
                elif skip is None and inside and "/" in stack[-1]:
                    raise own.CannotRun(f"{saif}:{number}: a / in a cell name below the top: {stack[-1]}")
            elif text == "(NET":
                stack.append(None)
            elif net:
                if skip is not None and skip < 0:
                    slash.write(f"{stack[-skip - 1]} {net.group(1)} {net.group(3)} {net.group(4)}\n")
                # A net of the top with a / in its name is no pin
                if "/" in net.group(1):
                    continue
            elif text == ")":
                if not stack:
                    if skip is None:
                        target.write(line)
                    continue
                depth = len(stack)
                stack.pop()
                if skip is not None and depth == abs(skip):
                    skip = None
                    continue
            else:
                raise own.CannotRun(f"{saif}:{number}: unparsed line '{text}'")
            if skip is None:
                target.write(line)
    if stack:
        raise own.CannotRun(f"{saif} ends inside an instance")
    if not duration:
        raise own.CannotRun(f"{saif} gives no duration")
    if dropped and not seen_drop:
        raise own.CannotRun(f"{saif} holds no {dropped} to drop")
    return kept, table, duration


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def corner_env(corner, saif, table, duration):
    return {
        "OWN_CORNER": corner,
        "OWN_OUT": str(out),
        "OWN_THREADS": "1",
        "OWN_TILE_NETLIST": args.tile_netlist,
        "OWN_TOP_NETLIST": args.top_netlist,
        "OWN_TILE_SPEF": args.tile_spef.format(CORNER=corner),
        "OWN_TOP_SPEF": args.top_spef.format(CORNER=corner),
        "OWN_TOP_SDC": args.sdc,
        "OWN_SAIF": str(saif),
        "OWN_SAIF_TABLE": str(table),
        "OWN_SAIF_SECONDS": repr(duration * 1e-12),
    }


def nominal_voltage(corner):
    """The supply of the kit's LVT and SLVT libraries at a corner, which
    must be one value"""
    found = set()
    folder = pathlib.Path(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = [library for vt in ("LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                 for library in folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")]
    if len(libraries) != 10:
        raise own.CannotRun(f"expected 10 LVT and SLVT {corner} libraries, found {len(libraries)}")
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as stream:
            match = re.search(r"nom_voltage\s*:\s*([\d.]+)", stream.read(20000))
        if not match:
            raise own.CannotRun(f"{library} gives no nom_voltage")
        found.add(float(match.group(1)))
    if len(found) != 1:
        raise own.CannotRun(f"the {corner} libraries differ in nom_voltage: {sorted(found)}")
    return found.pop()


def read_result(path):
    """{'design': [internal, switching, leakage, total], 'clock': [...],
    'top_clock': [...], 'tiles': {name: [...]}, 'pins': {level: (annotated, pins)}}"""
    result = {"tiles": {}, "pins": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        figures = r"( -?[\d.eE+-]+){4}"
        if re.fullmatch(r"(design|clock|top_clock)" + figures, line):
            result[words[0]] = [float(word) for word in words[1:]]
        elif re.fullmatch(r"tile \S+" + figures, line):
            result["tiles"][words[1]] = [float(word) for word in words[2:]]
        elif re.fullmatch(r"pins \S+ \d+ \d+", line):
            result["pins"][words[1]] = (int(words[2]), int(words[3]))
        else:
            raise own.CannotRun(f"{path}: unparsed line '{line}'")
    for key in ("design", "clock", "top_clock"):
        if key not in result:
            raise own.CannotRun(f"{path} lacks its {key} line")
    if len(result["tiles"]) != 16 or len(result["pins"]) != 17:
        raise own.CannotRun(f"{path}: {len(result['tiles'])} tile lines and {len(result['pins'])} pin lines")
    return result


def body():
    files = [args.tile_netlist, args.top_netlist, args.sdc, args.icg_model, args.bench]
    for corner in CORNERS:
        files += [args.tile_spef.format(CORNER=corner), args.top_spef.format(CORNER=corner)]
    own.need(*files)
    if args.drop_tile != "" and not (args.drop_tile.isdigit() and int(args.drop_tile) < 16):
        raise own.CannotRun(f"the tile to drop must be 0 to 15, not '{args.drop_tile}'")
    out.mkdir(parents=True, exist_ok=True)

    # Netlist simulation
    netlists = [args.tile_netlist, args.top_netlist]
    cells = own.kit_cells(out)
    stubs, _ = own.models_for(netlists, cells, args.icg_model, out)
    saif, failed = simulate(netlists, cells, stubs)
    if failed:
        return [failed], "no power computed"
    kept, table, duration = split_activity(saif)

    # One sta session a corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(own.run, ["sta", "-no_init", "-exit", str(SCRIPTS / "power_corners.tcl")],
                               out / f"power_{corner}.log", args.timeout,
                               env=corner_env(corner, kept, table, duration))
                   for corner in CORNERS]
        for future in futures:
            future.result()

    failures = []
    results = {corner: read_result(out / f"power_{corner}.result") for corner in CORNERS}
    milliwatts = 1e3
    rows = [f"{'corner':6} {'supply':>6} {'total_mw':>9} {'tiles_mw':>9} {'top_mw':>8} {'top_clock_mw':>12} "
            f"{'leakage_mw':>10} {'current_ma':>10}"]
    tile_rows = [f"{'tile':18} " + " ".join(f"{corner + '_mw':>8}" for corner in CORNERS) +
                 f" {'TT_leakage_mw':>13}"]
    totals = []
    for corner in CORNERS:
        result = results[corner]
        voltage = nominal_voltage(corner)
        if abs(voltage - SUPPLY[corner]) > 1e-6:
            raise own.CannotRun(f"{corner}: the Liberty's nom_voltage is {voltage} V, not {SUPPLY[corner]} V")
        total = result["design"][3]
        tiles = sum(figures[3] for figures in result["tiles"].values())
        current = total / SUPPLY[corner]
        rows.append(f"{corner:6} {SUPPLY[corner]:6.2f} {total * milliwatts:9.2f} {tiles * milliwatts:9.2f} "
                    f"{(total - tiles) * milliwatts:8.2f} {result['top_clock'][3] * milliwatts:12.2f} "
                    f"{result['design'][2] * milliwatts:10.3f} {current * milliwatts:10.1f}")
        totals.append(f"{corner} {total * milliwatts:.1f} mW")

        for level, (annotated, pins) in sorted(result["pins"].items()):
            share = 100.0 * annotated / pins if pins else 0.0
            if share < MIN_ANNOTATED:
                failures.append(f"{corner} {level}: activity on {share:.1f}% of {pins} pins, "
                                f"below {MIN_ANNOTATED:.0f}%")
    for tile in sorted(results["TT"]["tiles"], key=lambda name: int(re.search(r"\d+", name).group(0))):
        tile_rows.append(f"{tile:18} " + " ".join(f"{results[corner]['tiles'][tile][3] * milliwatts:8.3f}"
                                                  for corner in CORNERS) +
                         f" {results['TT']['tiles'][tile][2] * milliwatts:13.4f}")
    (out / "power_corners.txt").write_text("\n".join(rows) + "\n")
    (out / "power_tiles.txt").write_text("\n".join(tile_rows) + "\n")
    print("\n".join(rows))

    coverage = min(100.0 * annotated / pins for result in results.values()
                   for annotated, pins in result["pins"].values())
    return failures, (", ".join(totals) + f" (workload of {duration / 1e3:.3f} ns, tiles at their own activity, "
                      f"least annotated level {coverage:.1f}% of pins)")


own.main("power_corners", body)
