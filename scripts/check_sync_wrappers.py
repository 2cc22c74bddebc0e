#!/usr/bin/env python3
"""Every synchroniser of the top is an instance of a synchroniser wrapper.

The requirements' deliverable puts every synchroniser behind a wrapper, and the
specification lists them: sync_2ff, sync_2ff_noreset and reset_sync. This
check reads the crossings table that sign-off's crossings check writes
(crossings/crossings.tsv: mode, from, clock, to, clock, entry) and the module
list of the RTL elaborated with its hierarchy kept (Yosys 'ls' after
read_slang --keep-hierarchy, one line 'MODULE$manor_tp.PATH' for each
instance). Every register that a crossing of the schemes 'synchroniser' or
'reset' reaches must lie inside an instance of a wrapper.

usage: check_sync_wrappers.py CROSSINGS_TSV MODULE_LIST
Prints PASS or FAIL lines; exits 1 on any miss, on an unread line or file,
and on a table with no synchroniser crossing, since it then judges nothing.
"""
import re
import sys

WRAPPERS = ("sync_2ff", "sync_2ff_noreset", "reset_sync")
HEADER = ["mode", "from", "clock", "to", "clock", "entry"]


def fail(message):
    print(f"FAIL sync_wrappers: {message}")
    sys.exit(1)


def wrapper_paths(module_list):
    paths = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\$manor_tp\.(\S+)\s*$")
    with open(module_list) as text:
        lines = text.read().splitlines()
    if not any(re.match(r"^\d+ modules:$", line.strip()) for line in lines):
        fail(f"{module_list} is no module list of Yosys 'ls'")
    for line in lines:
        found = pattern.match(line)
        if found and found.group(1) in WRAPPERS:
            paths.add(found.group(2))
    if not paths:
        fail(f"{module_list} names no instance of {', '.join(WRAPPERS)}")
    return paths


def main():
    if len(sys.argv) != 3:
        fail("usage: check_sync_wrappers.py CROSSINGS_TSV MODULE_LIST")
    tsv, module_list = sys.argv[1:]
    paths = wrapper_paths(module_list)
    with open(tsv) as text:
        rows = [line.split("\t") for line in text.read().splitlines() if line]
    if not rows or rows[0] != HEADER:
        fail(f"{tsv} has no header {' '.join(HEADER)}")
    misses = []
    stages = set()
    synchronisers = 0
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER) or "/" not in row[5]:
            fail(f"{tsv} line {number} unread: {' '.join(row)}")
        scheme = row[5].split("/", 1)[0]
        if scheme not in ("synchroniser", "reset"):
            continue
        synchronisers += scheme == "synchroniser"
        register = re.sub(r"\[\d+\]$", "", row[3])
        owner = next((path for path in paths if register.startswith(path + ".")), None)
        if owner is None:
            misses.append(f"{row[0]} {row[1]} -> {row[3]} ({row[5]})")
        else:
            stages.add(register)
    if synchronisers == 0:
        fail(f"{tsv} holds no synchroniser crossing")
    for miss in misses:
        print(f"  outside every wrapper: {miss}")
    if misses:
        fail(f"{len(misses)} crossings reach a register outside every wrapper instance")
    print(f"PASS sync_wrappers: {len(stages)} registers reached by synchroniser and reset crossings, "
          f"each inside one of {len(paths)} wrapper instances")


try:
    main()
except OSError as error:
    fail(f"cannot read {error.filename}: {error.strerror}")
