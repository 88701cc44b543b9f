#!/usr/bin/env python3
"""Writes the markers of the DRC rules that a sign-off run failed, for the flow's DRC repair stage."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--out-dir", required=True, help="the sign-off run's folder")
parser.add_argument("--run", required=True, help="name of the run, for the header")
parser.add_argument("--markers", required=True, help="file to write")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.out_dir)
report = json.loads((folder / "report.json").read_text())
items = report["checks"]["drc"]["items"]
failed = {item["name"].split("/", 1)[1] for item in items
          if item["name"].startswith("rule/") and item["status"] == "fail"}
lines = [f"# DRC markers of the rules that sign-off run {arguments.run} failed ({', '.join(sorted(failed)) or 'none'}).",
         "# Written by scripts/drc_markers.py from that run's drc/violations.txt; rule and box in um."]
for line in (folder / "drc" / "violations.txt").read_text().splitlines():
    fields = line.split()
    if fields and fields[0] in failed:
        if len(fields) != 5:
            raise SystemExit(f"unreadable marker: {line}")
        lines.append(line)
pathlib.Path(arguments.markers).write_text("\n".join(lines) + "\n")
print(f"{arguments.markers}: {len(lines) - 2} markers of {len(failed)} failed rules")
