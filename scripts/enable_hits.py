#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Add up the enable-term counts of the lockstep runs and fail on a "
                                             "gate, term or collision that no run hits.")
parser.add_argument("--dir", required=True, help="folder with RUN.hits.txt of each run")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--random", default="random", help="run whose own counts get a column")
parser.add_argument("--out", required=True, help="report written here")
args = parser.parse_args()

# READ
# Rows keep the order in which they first appear, and every run must list all of them.
order = []
run_keys = {}
hits = {}
only = {}
random_hits = {}
cycles = {}
failures = []

for run in args.runs:
    path = Path(args.dir) / f"{run}.hits.txt"
    if not path.is_file():
        failures.append(f"{path} is missing, so run {run} is not counted")
        continue
    keys = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "run" and len(fields) == 3:
                cycles[run] = int(fields[2])
                continue
            if fields[0] == "gate" and len(fields) == 3:
                key = ("gate", fields[1], "enable")
                counts = (int(fields[2]), None)
            elif fields[0] == "term" and len(fields) == 6:
                key = (fields[1], fields[2], fields[3])
                counts = (int(fields[4]), int(fields[5]))
            else:
                raise ValueError
        except ValueError:
            failures.append(f"{path}:{number}: unreadable row")
            continue
        keys.append(key)
        hits[key] = hits.get(key, 0) + counts[0]
        if counts[1] is not None:
            only[key] = only.get(key, 0) + counts[1]
        if run == args.random:
            random_hits[key] = counts[0]
    if run not in cycles:
        failures.append(f"{path} has no run line")
    if not keys:
        failures.append(f"{path} has no rows")
    run_keys[run] = set(keys)
    order += keys

order = list(dict.fromkeys(order))
for run, keys in run_keys.items():
    missing = [key for key in order if key not in keys]
    if missing:
        failures.append(f"run {run} lacks {len(missing)} of the rows, the first {missing[0][1]}: {missing[0][2]}")
if not order:
    failures.append("no counts to add up")

# TABLE
# A gate row gives the cycles with its enable high, and the rows below it split them by term.
header = ("Gate or group", "Term", "Hits", "Only", f"Hits in {args.random}")
rows = []
previous = None
for key in order:
    _, name, term = key
    shown = "" if name == previous else name
    previous = name
    rows.append((shown, term, str(hits[key]), str(only[key]) if key in only else "",
                 str(random_hits[key]) if key in random_hits else ""))
    if hits[key] == 0:
        failures.append(f"{name}: {term} has no hit in any run")

widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]


def format_row(row):
    left = [row[column].ljust(widths[column]) for column in (0, 1)]
    right = [row[column].rjust(widths[column]) for column in (2, 3, 4)]
    return "  ".join(left + right).rstrip()


total_cycles = sum(cycles.values())
lines = [f"Enable-term hits of make lockstep, {len(cycles)} runs, {total_cycles} clk_core cycles",
         "Runs: " + ", ".join(f"{run} {count}" for run, count in cycles.items()), "",
         format_row(header), format_row(tuple("-" * width for width in widths))]
lines += [format_row(row) for row in rows]
lines += ["", f"{len(order)} rows, {sum(1 for key in order if hits[key] == 0)} without a hit"]
lines += [f"FAIL {failure}" for failure in failures]
Path(args.out).write_text("\n".join(lines) + "\n")
failure_lines = len(failures)

# SUMMARY
# The load branches and collisions are printed, the gates stay in the report.
for line in lines[:2]:
    print(line)
print(format_row(header))
for key, row in zip(order, rows):
    if key[0] != "gate":
        print(format_row(row))
print(lines[-1 - failure_lines])
for failure in failures[:20]:
    print(f"FAIL {failure}")
if failure_lines > 20:
    print(f"FAIL and {failure_lines - 20} more, listed in the report")
print(f"enable hits: {args.out}")
sys.exit(1 if failures else 0)
