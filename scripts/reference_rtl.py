#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the RTL of a commit with every module and package name prefixed.")
parser.add_argument("--commit", default="52c2f40", help="commit whose RTL is written (release 1.3 by default)")
parser.add_argument("--out", required=True, help="folder for the renamed files and their list files.f")
parser.add_argument("--prefix", default="r13_")
parser.add_argument("--repo", default=str(Path(__file__).resolve().parent.parent))
args = parser.parse_args()

# GIT AND COMMIT
if shutil.which("git") is None:
    sys.exit("reference_rtl: git is not on PATH")


def git(*command, failure=None):
    result = subprocess.run(["git", "-C", args.repo, *command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"reference_rtl: {failure or 'git ' + ' '.join(command) + ' failed'}: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "--verify", f"{args.commit}^{{commit}}",
             failure=f"commit {args.commit} is not available in {args.repo}").strip()

# FILE LIST
files = json.loads(git("show", f"{commit}:design.json"))["files"]
if not files:
    sys.exit(f"reference_rtl: design.json of {args.commit} lists no RTL file")
sources = {name: git("show", f"{commit}:{name}") for name in files}

# NAMES
# Modules and packages defined in the commit's own files are renamed. Library cells and SRAM
# macros are defined elsewhere and stay shared by both copies.
definition = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
names = sorted({name for text in sources.values() for name in definition.findall(text)})
shared = [name for name in names if name.startswith("sg13g2_")]
if shared:
    sys.exit(f"reference_rtl: {args.commit} defines library cells {shared}, which must stay shared")
if not names:
    sys.exit(f"reference_rtl: no module found in the RTL of {args.commit}")
clashes = [name for name in names if name.startswith(args.prefix)]
if clashes:
    sys.exit(f"reference_rtl: names {clashes} already carry the prefix {args.prefix}")
pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

# OUTPUT
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for stale in out.glob("*.sv"):
    stale.unlink()
written = []
for name in files:
    text = pattern.sub(lambda match: args.prefix + match.group(1), sources[name])
    target = out / (args.prefix + Path(name).name)
    if target in written:
        sys.exit(f"reference_rtl: two RTL files map to {target.name}")
    target.write_text(text)
    written.append(target)
(out / "files.f").write_text("".join(f"{path}\n" for path in written))
(out / "commit").write_text(commit + "\n")
print(f"reference_rtl: {len(written)} files of {commit[:12]} in {out}, {len(names)} names prefixed with {args.prefix}")
