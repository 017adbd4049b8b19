# ============================================================================
# scan_shift.py: shift simulation through every chain, both levels
# ============================================================================

import argparse
import pathlib
import re
import shutil

import own

SCRIPTS = pathlib.Path(__file__).parent
MAX_CHAIN = 1200
MARGIN = 200

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--icg-model", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
out = pathlib.Path(args.out)


def chain_count(netlist, module):
    text = pathlib.Path(netlist).read_text()
    header = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.M | re.S)
    if not header:
        raise own.CannotRun(f"{netlist} has no module {module}")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", header.group(0), re.M)
    if not width:
        raise own.CannotRun(f"{netlist}: module {module} has no scan_in bus")
    return int(width.group(1)) + 1


def simulate(level, netlists, cells, stubs, chains):
    """Builds and runs the bench, and returns {chain: (length, inverted, errors)}"""
    # Verilator's hierarchical build, run again over an old build folder,
    # relaunched itself without end, so every build starts from an empty one.
    work = out / level
    shutil.rmtree(work / "obj", ignore_errors=True)
    defines = [f"-DCHAINS={chains}", f"-DFLUSH={MAX_CHAIN + MARGIN}"]
    extra = []
    if level == "matsu_tfu":
        # The tile is built once for its 16 copies. Built flat, the top
        # took twice as long and 3.4 GB.
        config = work / "tile_block.vlt"
        work.mkdir(parents=True, exist_ok=True)
        config.write_text('`verilator_config\nhier_block -module "tfu_lane"\n')
        defines.append("-DTOP")
        extra = ["--hierarchical", str(config)]
    # Verilation and compilation run as two steps. Verilator's own build of a
    # hierarchical block names two outputs in one make rule, so at several
    # jobs make ran the block's verilation twice at once, and one compile
    # read a half-written header. Verilated in one process first, the block
    # is up to date when make compiles everything in parallel.
    own.run(["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--verilate-jobs", "1", "--threads", "1", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "-o", "bench", *defines, *extra,
             str(cells), str(stubs), args.icg_model, *map(str, netlists), str(SCRIPTS / "scan_shift_tb.sv")],
            work / "verilate.log", args.timeout)
    build = own.run(["make", "-j", args.threads, "-C", str(work / "obj"), "-f", "Vscan_shift_tb.mk"],
                    work / "build.log", args.timeout)
    if re.search(r"hierMkArgs\.f", build):
        raise own.CannotRun(f"{level}: make verilated a block again, see {work / 'build.log'}")
    log = own.run([str(work / "obj" / "bench")], work / "run.log", args.timeout)
    if "SCAN DONE" not in log:
        raise own.CannotRun(f"{level}: the bench did not finish, see {work / 'run.log'}")
    found = {}
    for line in log.splitlines():
        if not line.startswith("CHAIN "):
            continue
        broken = re.fullmatch(r"CHAIN (\d+) broken", line)
        whole = re.fullmatch(r"CHAIN (\d+) length (\d+) inverted ([01]) compared (\d+) errors (\d+)", line)
        if broken:
            found[int(broken.group(1))] = None
        elif whole:
            found[int(whole.group(1))] = (int(whole.group(2)), int(whole.group(3)), int(whole.group(5)))
        else:
            raise own.CannotRun(f"{level}: unparsed line '{line}'")
    if sorted(found) != list(range(chains)):
        raise own.CannotRun(f"{level}: {len(found)} chain lines for {chains} chains")
    return found


def body():
    own.need(args.tile_netlist, args.top_netlist, args.icg_model)
    out.mkdir(parents=True, exist_ok=True)
    cells = own.kit_cells(out)

    failures = []
    figures = []
    levels = (("tfu_lane", [args.tile_netlist], 1), ("matsu_tfu", [args.tile_netlist, args.top_netlist], 16))
    for level, netlists, copies in levels:
        stubs, used = own.models_for(netlists, cells, args.icg_model, out)
        chains = chain_count(netlists[-1], level)
        found = simulate(level, netlists, cells, stubs, chains)

        lengths = []
        for chain, result in sorted(found.items()):
            if result is None:
                failures.append(f"{level} chain {chain} is broken: its output never follows its input")
                continue
            length, inverted, errors = result
            lengths.append(length)
            if errors:
                failures.append(f"{level} chain {chain}: {errors} bits differ from the pattern")
            if not 0 < length <= MAX_CHAIN:
                failures.append(f"{level} chain {chain}: {length} flops, not 1 to {MAX_CHAIN}")
        (out / f"{level}_chains.txt").write_text(
            "".join(f"{chain} {'broken' if result is None else '%d %d %d' % result}\n" for chain, result in sorted(found.items())))

        # Every flop shifts in some chain. The top counts its tiles'
        # flops once per copy.
        flops = sum(count for kind, count in used.items() if kind.startswith(("SDF", "DFF")))
        if level == "matsu_tfu":
            tile_cells = own.netlist_cells(args.tile_netlist)["tfu_lane"]
            flops += (copies - 1) * sum(count for kind, count in tile_cells.items() if kind.startswith(("SDF", "DFF")))
        if sum(lengths) != flops:
            failures.append(f"{level}: chains hold {sum(lengths)} flops of {flops}")
        figures.append(f"{level} {chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                       f"{sum(lengths)} of {flops} flops")
    return failures, "; ".join(figures) + f" (at most {MAX_CHAIN}), tiles simulated as their netlist"


own.main("scan_shift", body)
