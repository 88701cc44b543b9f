import json
import sys

path = sys.argv[1]
try:
    with open(path) as file:
        report = json.load(file)
    verdict = report["verdict"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL  {path}: {error}")
    sys.exit(1)
print(f"SUMMARY SIGNOFF {verdict} ({report.get('name', '?')}, {path})")
sys.exit(0 if verdict == "PASS" else 1)
