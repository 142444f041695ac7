"""Writes a level's sign-off configuration with one of its modes alone."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("mode")
parser.add_argument("output")
args = parser.parse_args()

text = Path(args.config).read_text()
name = Path(args.config).stem
head, *tables = re.split(r"\n(?=(?:#[^\n]*\n)*\[)", text)
modes = re.findall(r'^\[\[mode\]\]\nname = "(\w+)"', text, re.M)
if args.mode not in modes:
    raise SystemExit(f"{args.config} has no mode {args.mode}")

# keep every table but the other modes and the entries that name only other modes
kept = []
for table in tables:
    if table.lstrip().startswith("[[mode]]") or "\n[[mode]]" in table:
        found = re.search(r'^name = "(\w+)"', table, re.M)
        if found is None:
            raise SystemExit(f"a mode without a name in {args.config}")
        if found.group(1) != args.mode:
            continue
    named = re.search(r"^modes = \[(.*)\]$", table, re.M)
    if named and args.mode not in re.findall(r'"(\w+)"', named.group(1)):
        continue
    kept.append(table)

if re.search(r"^name = ", head, re.M):
    raise SystemExit(f"{args.config} names itself; this script sets the name")
Path(args.output).write_text(f'name = "{name}"\n' + "\n".join([head] + kept) + "\n")
