import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the ECO's cell list")
parser.add_argument("--base", required=True, help="committed exceptions, the mask's own cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

removed = []
for number, line in enumerate(open(arguments.cells), 1):
    if not line.startswith("{remove}"):
        continue
    match = re.fullmatch(r"\{remove\} \{([^{}]+)\}.*", line.strip())
    if not match:
        sys.exit(f"{arguments.cells}:{number}: cannot read '{line.strip()}'")
    removed.append(match.group(1))
if not removed:
    sys.exit(f"{arguments.cells}: the ECO removes no frozen cell, where the old cfg_rdata select must go")

with open(arguments.base, "rb") as base:
    kept = tomllib.load(base)["frozen"]["except"]
names = kept + removed
with open(arguments.out, "w") as out:
    out.write(f"# Written by eco/frozen_except.py from {arguments.base} and the ECO's cell list.\n[frozen]\nexcept = [\n")
    out.writelines(f'  "{name}",\n' for name in names)
    out.write("]\n")
print(f"frozen exceptions: {len(kept)} patterns of the mask's cells, {len(removed)} removed frozen cells")
