#!/usr/bin/env python3
# ============================================================================
# compare.py: units with and without their surviving mutants
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "equivalence"
RTL = ROOT / "rtl"

# ============================================================================
# Mutations, as the sign-off mutant check describes them
# ============================================================================

NEGATE = "      assign digits[k][3*i+2] = triple[2] && !(triple[1] && triple[0]);"
TWO = "      assign digits[k][3*i+1] = triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];"
RESIDUE_ZERO = "  assign residue_zero = (residue_12 == 16'd0) | (&residue_12);"
WINDOW = "  assign window_sum   = unorm_12 ? {quotient_sum, remainder[15]} : normalized[39:14];"
EXPONENT_AFTER = "  assign exponent_after = continuing || makes_term_8 ? reference : 8'd0;"
FIELD = "  assign field    = significand[23] ? biased[7:0] : 8'd0;"
POPPED = "  assign popped_word = empty || single ? push_data : store[read_slot];"

MUTATIONS = {
    # tile mutant 20: triple[0] of digit 3 (bit 5 of weight 1) stuck at 0 in its negate term
    "booth_digit": ("weighted_sum", NEGATE,
                    "      assign digits[k][3*i+2] = k == 1 && i == 3 ? triple[2] : "
                    "triple[2] && !(triple[1] && triple[0]);"),
    # control: the same digit never selects 2m
    "booth_digit_control": ("weighted_sum", TWO,
                            "      assign digits[k][3*i+1] = k == 1 && i == 3 ? 1'b0 : "
                            "triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];"),
    # top mutant 22: residue_zero stuck at 0
    "residue": ("fp32_round", RESIDUE_ZERO, "  assign residue_zero = 1'b0;"),
    # controls: a residue of 1 taken for zero, and bit 1 of the quotient inverted
    "residue_rest_control": ("fp32_round", RESIDUE_ZERO,
                             "  assign residue_zero = (residue_12 == 16'd0) | (&residue_12) | (residue_12 == 16'd1);"),
    "residue_multiples_control": ("fp32_round", WINDOW,
                                  "  assign window_sum   = unorm_12 ? {quotient_sum ^ 25'd2, remainder[15]} : "
                                  "normalized[39:14];"),
    # tile mutant 24: makes_term_8 stuck at 1 in the accumulator's exponent_after
    "exponent_after": ("probe_accumulator", EXPONENT_AFTER,
                       "  assign exponent_after = continuing || 1'b1 ? reference : 8'd0;"),
    # controls: makes_term_8 stuck at 0 there, a zero significand that keeps
    # its exponent field, and a head that takes the input word at every pop
    "exponent_after_control": ("probe_accumulator", EXPONENT_AFTER,
                               "  assign exponent_after = continuing || 1'b0 ? reference : 8'd0;"),
    "rounding_zero_control": ("fp32_round", FIELD, "  assign field    = 1'b1 ? biased[7:0] : 8'd0;"),
    "fifo_head_control": ("result_fifo", POPPED,
                          "  assign popped_word = empty || 1'b1 ? push_data : store[read_slot];"),
}


def mutant_copy(name, folder, module_name, transparent=False):
    """The unit's RTL with one line changed and the module renamed."""
    unit, old, new = MUTATIONS[name]
    text = (RTL / f"{unit}.sv").read_text()
    if text.count(old) != 1:
        sys.exit(f"{unit}.sv no longer holds the line that mutation {name} changes")
    text = text.replace(old, new)
    return write_unit(text, unit, folder / f"{name}.sv", module_name, transparent)


def original_copy(unit, folder, module_name, transparent):
    text = (RTL / f"{unit}.sv").read_text()
    return write_unit(text, unit, folder / f"{unit}_original.sv", module_name, transparent)


def write_unit(text, unit, path, module_name, transparent):
    text = text.replace(f"module {unit} (", f"module {module_name} (", 1)
    if transparent:
        text = transparent_stages(text)
    path.write_text(text)
    return path


def transparent_stages(text):
    """Stage registers on gated clocks become wires, for a combinational proof.

    The stages form a pipeline without feedback, and every register of a
    stage loads at once from the stage before, so the unit's output is always
    the combinational function of one input vector.
    """
    lines = []
    inside = False
    for line in text.split("\n"):
        if re.match(r"\s*always_ff @\(posedge clock_\d+\) begin", line):
            line = re.sub(r"always_ff @\(posedge clock_\d+\)", "always_comb", line)
            inside = True
        elif inside and re.match(r"  end\s*$", line):
            inside = False
        elif inside:
            line = line.replace("<=", "=")
        lines.append(line)
    return "\n".join(lines)


# ============================================================================
# Runs
# ============================================================================


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def simulation(name, top, harness, sources, folder):
    """Build and run a Verilator comparison; returns EQUIVALENT or DIFFERENT."""
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O3", "--top-module", top,
               "-Mdir", str(work / "obj"), str(HERE / harness)] + [str(s) for s in sources]
    if run(command, work / "build.log", ROOT) != 0:
        return "BUILD FAILED"
    run([str(work / "obj" / f"V{top}")], work / "run.log", ROOT)
    words = (work / "run.log").read_text().split()
    for verdict in ("EQUIVALENT", "DIFFERENT"):
        if verdict in words:
            return verdict
    return "NO VERDICT"


def formal(name, top, files, folder, mode="bmc", depth=1, engine="smtbmc yices", multiclock=False):
    """A SymbiYosys run of the harness top; returns EQUIVALENT or DIFFERENT."""
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    options = ["[options]", f"mode {mode}"]
    if engine.startswith("smtbmc"):
        options.append(f"depth {depth}")
    if multiclock:
        options.append("multiclock on")
    config = "\n".join(options + [
        "",
        "[engines]", engine, "",
        "[script]",
        f"read_slang --top {top} " + " ".join(f.name for f in files),
        f"prep -top {top}", "flatten", "",
        "[files]"] + [str(f) for f in files]) + "\n"
    (work / "check.sby").write_text(config)
    run(["sby", "-f", "check.sby"], work / "sby.log", work)
    status = (work / "check" / "status").read_text().split() if (work / "check" / "status").exists() else []
    return {"PASS": "EQUIVALENT", "FAIL": "DIFFERENT"}.get(status[0] if status else "", "NO VERDICT")


def proof(name, mutant, folder):
    """Bounded proof of depth 1 on the transparent copies, which is complete for them."""
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    original = original_copy("fp32_round", work, "fp32_round_original", True)
    files = [original, mutant, RTL / "fp32_round_lzc.sv", RTL / "clock_gate.sv",
             ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv", HERE / "residue_rest.sv"]
    return formal(name, "residue_rest", files, folder)


def unit_copy(unit, mutation, folder, module_name, transparent=False):
    """The unit as it stands, or with a mutation, under another name."""
    folder.mkdir(parents=True, exist_ok=True)
    if mutation is None:
        return original_copy(unit, folder, module_name, transparent)
    return mutant_copy(mutation, folder, module_name, transparent)


def exponent_proof(name, mutation, folder):
    """Accumulator copies from any start, checked after the first reset by IC3."""
    files = [RTL / "probe_accumulator.sv", mutant_copy(mutation, folder, "probe_accumulator_mutant"),
             RTL / "clock_gate.sv", ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv",
             HERE / "accumulator_exponent.sv"]
    return formal(name, "accumulator_exponent", files, folder, "prove", engine="abc pdr", multiclock=True)


def zero_proof(name, mutation, folder):
    """Depth 1 on a transparent copy, complete for it."""
    files = [unit_copy("fp32_round", mutation, folder / name, "fp32_round_copy", True),
             RTL / "fp32_round_lzc.sv", RTL / "clock_gate.sv",
             ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv", HERE / "rounding_zero.sv"]
    return formal(name, "rounding_zero", files, folder)


def fifo_proof(name, mutation, folder):
    """FIFO copies from any start, checked after the first reset by k-induction.

    Multiclock steps are half cycles, so a depth of 20 is 10 cycles.
    """
    files = [unit_copy("result_fifo", mutation, folder / name, "result_fifo_copy"),
             RTL / "clock_gate.sv", ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv", HERE / "fifo_head.sv"]
    return formal(name, "fifo_head", files, folder, "prove", 20, multiclock=True)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Compare units with and without their surviving mutants.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "equivalence",
                        help="folder for copies, builds and logs")
    parser.add_argument("--only", default="", help="comma-separated names of the comparisons to run")
    arguments = parser.parse_args()
    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    rounding = [RTL / "fp32_round.sv", RTL / "fp32_round_lzc.sv", RTL / "clock_gate.sv",
                ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv"]
    checks = [
        ("booth_digit", "EQUIVALENT", lambda: simulation(
            "booth_digit", "booth_digit", "booth_digit.sv",
            [RTL / "weighted_sum.sv", mutant_copy("booth_digit", folder, "weighted_sum_mutant")], folder)),
        ("booth_digit_control", "DIFFERENT", lambda: simulation(
            "booth_digit_control", "booth_digit", "booth_digit.sv",
            [RTL / "weighted_sum.sv", mutant_copy("booth_digit_control", folder, "weighted_sum_mutant")], folder)),
        ("residue_rest", "EQUIVALENT", lambda: proof(
            "residue_rest", mutant_copy("residue", folder, "fp32_round_mutant", True), folder)),
        ("residue_rest_control", "DIFFERENT", lambda: proof(
            "residue_rest_control", mutant_copy("residue_rest_control", folder, "fp32_round_mutant", True), folder)),
        ("residue_multiples", "EQUIVALENT", lambda: simulation(
            "residue_multiples", "residue_multiples", "residue_multiples.sv",
            rounding + [mutant_copy("residue", folder, "fp32_round_mutant")], folder)),
        ("residue_multiples_control", "DIFFERENT", lambda: simulation(
            "residue_multiples_control", "residue_multiples", "residue_multiples.sv",
            rounding + [mutant_copy("residue_multiples_control", folder, "fp32_round_mutant")], folder)),
        ("accumulator_exponent", "EQUIVALENT", lambda: exponent_proof(
            "accumulator_exponent", "exponent_after", folder)),
        ("accumulator_exponent_control", "DIFFERENT", lambda: exponent_proof(
            "accumulator_exponent_control", "exponent_after_control", folder)),
        ("rounding_zero", "EQUIVALENT", lambda: zero_proof("rounding_zero", None, folder)),
        ("rounding_zero_control", "DIFFERENT", lambda: zero_proof(
            "rounding_zero_control", "rounding_zero_control", folder)),
        ("fifo_head", "EQUIVALENT", lambda: fifo_proof("fifo_head", None, folder)),
        ("fifo_head_control", "DIFFERENT", lambda: fifo_proof("fifo_head_control", "fifo_head_control", folder)),
    ]

    if arguments.only:
        names = arguments.only.split(",")
        unknown = [name for name in names if name not in [check[0] for check in checks]]
        if unknown:
            sys.exit(f"no comparison named {', '.join(unknown)}")
        checks = [check for check in checks if check[0] in names]

    failures = 0
    for name, expected, check in checks:
        start = time.monotonic()
        verdict = check()
        status = "ok" if verdict == expected else "UNEXPECTED"
        failures += verdict != expected
        print(f"{name:28s} {verdict:14s} expected {expected:12s} {status:10s} {time.monotonic() - start:7.1f} s",
              flush=True)
    print(f"{len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
