#!/usr/bin/env python3
"""Runs the top bench on copies of the RTL, each with one line changed, and requires every run to fail.

Usage: bench_faults.py TABLE WORK_DIR

TABLE is tab-separated, one fault a row: RTL file, line number, the line's text, the changed text and
the bench's plusargs. A row whose text does not match its line, a build that fails or a run that
passes makes the check fail. A run is caught when it does not pass as sign-off's bench check reads a
run: its last line BENCH PASS, with no BENCH FAIL, error, failed assertion or crash; a run that hangs
past 600 s counts as caught, as it does for sign-off's mutants.
"""

import json
import pathlib
import shutil
import subprocess
import sys

# split output at -O0: gcc spends half an hour at the default optimisation, and more than seven minutes at
# -O1, on the one 10 MB file of the bench's evaluation; at -O0 the build takes under two minutes and a
# run about four times as long as sign-off's
VERILATOR_ARGS = ["--binary", "--timing", "-j", "4", "--output-groups", "4", "--output-split-cfuncs", "1000",
                  "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Wno-lint", "-Wno-style", "-Wno-fatal",
                  "--timescale", "1ns/1ps", "-Itb", "--top-module", "manor_tp_tb"]
MODELS = ["scripts/prove_cells.sv", "models/fakeram_256x128.sv", "models/fakeregfile_128x64.sv"]


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 5")
        rtl, line_number, old, new, plusargs = fields
        rows.append((number, rtl, int(line_number), old, new, plusargs.split()))
    return rows


def main():
    table, work = sys.argv[1], pathlib.Path(sys.argv[2])
    design = json.load(open("design.json"))
    files = design["files"] + design["bench"]["files"]
    try:
        rows = read_table(table)
    except (OSError, ValueError) as error:
        print(f"FAIL bench_faults: {error}")
        return 1
    if not rows:
        print(f"FAIL bench_faults: {table} holds no fault")
        return 1
    caught = 0
    for number, rtl, line_number, old, new, plusargs in rows:
        name = f"fault of table line {number} ({rtl}:{line_number}, {' '.join(plusargs)})"
        if rtl not in design["files"]:
            print(f"{name}: not an RTL file of design.json")
            continue
        lines = pathlib.Path(rtl).read_text().split("\n")
        if line_number > len(lines) or lines[line_number - 1].strip() != old.strip():
            print(f"{name}: line {line_number} of {rtl} is not the row's text")
            continue
        folder = work / f"fault_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / pathlib.Path(rtl).parent).mkdir(parents=True)
        indent = lines[line_number - 1][:len(lines[line_number - 1]) - len(lines[line_number - 1].lstrip())]
        lines[line_number - 1] = indent + new.strip()
        faulted = folder / rtl
        faulted.write_text("\n".join(lines))
        sources = MODELS + [str(faulted) if f == rtl else f for f in files]
        build = subprocess.run(["verilator", *VERILATOR_ARGS, "-Mdir", str(folder / "obj"), "-o", "bench",
                                *sources], capture_output=True, text=True)
        (folder / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            print(f"{name}: build failed, see {folder / 'build.log'}")
            continue
        try:
            run = subprocess.run([str(folder / "obj" / "bench"), *plusargs, "+period_ns=1.0"],
                                 capture_output=True, text=True, timeout=600)
            output, code = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired as expired:
            output, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out after 600 s\n", None
        (folder / "run.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        reports = [line.strip() for line in lines if line.startswith("BENCH FAIL") or "%Error" in line
                   or "Assertion failed" in line]
        if code == 0 and lines and lines[-1].startswith("BENCH PASS") and not reports:
            print(f"{name}: survives, the run passes")
            continue
        caught += 1
        if code is None:
            print(f"{name}: caught, the run hangs (no end in 600 s)")
        else:
            print(f"{name}: caught, exit code {code}, {len(reports)} reports, the first: "
                  f"{reports[0] if reports else 'none, and no BENCH PASS at the end'}")
    if caught == len(rows):
        print(f"PASS bench_faults: the bench fails on {caught} of {len(rows)} faults of {table}")
        return 0
    print(f"FAIL bench_faults: the bench fails on {caught} of {len(rows)} faults of {table}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
