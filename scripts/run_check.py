import argparse
import os
import re
import signal
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--results", required=True, help="folder for the log and the result line")
parser.add_argument("--timeout", type=int, required=True, help="seconds")
parser.add_argument("--figure", default="^SUMMARY (.*)$", help="regex whose first group gives the figure")
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

os.makedirs(arguments.results, exist_ok=True)
log_path = os.path.join(arguments.results, f"{arguments.name}.log")
result_path = os.path.join(arguments.results, f"{arguments.name}.txt")
if os.path.exists(result_path):
    os.remove(result_path)

# RUN
# The check runs in its own process group, so that a time-out stops the
# tools that it started as well.
lines = []
problem = ""
with open(log_path, "w") as log:
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        process = None
        problem = f"{command[0] if command else 'no command'}: {error}"
    if process:
        signal.signal(signal.SIGALRM, lambda *_: os.killpg(process.pid, signal.SIGKILL))
        signal.alarm(arguments.timeout)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            lines.append(line.rstrip("\n"))
        code = process.wait()
        timed_out = signal.alarm(0) == 0 and code < 0
        if timed_out:
            problem = f"ran past {arguments.timeout} s"
        elif code:
            problem = f"ended with code {code}"

# RESULT
# The figure comes first. A failure adds the first reason that the check or
# its tool gave, or the way it ended where there was none.
pattern = re.compile(arguments.figure)
figures = [re.sub(r"\s+", " ", match.group(1)) for match in map(pattern.search, lines) if match]
reasons = [re.sub(r"^(FAIL|Error:?)\s+", "", line).strip() for line in lines if re.match(r"(FAIL|Error)\b", line)]
if not problem and not figures:
    problem = "gave no summary line"
verdict = "FAIL" if problem else "PASS"
detail = figures[-1] if figures else ""
if problem:
    reason = next((reason for reason in reasons if re.sub(r"\s+", " ", reason) not in detail), "")
    if not reason or "ran past" in problem:
        reason = "; ".join(part for part in (reason, problem) if part)
    detail = "; ".join(part for part in (detail, reason) if part)
with open(result_path, "w") as file:
    file.write(f"{arguments.name:<28} {verdict}  {detail}\n")
print(f"{arguments.name}: {verdict}  {detail} (log {log_path})")
sys.exit(1 if problem else 0)
