import os
import subprocess
import sys


def stop(message, verdict=None):
    print(f"FAIL  {message}")
    if verdict:
        print(verdict)
    sys.exit(1)


def run(command, log, timeout, verdict=None):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s (log {log})", verdict)
    except OSError as error:
        stop(f"{command[0]}: {error}", verdict)
    with open(log) as file:
        text = file.read()
    if result.returncode != 0:
        stop(f"{command[0]} ended with code {result.returncode} (log {log}): " + " | ".join(text.splitlines()[-5:]),
             verdict)
    return text


# The odb module exists only inside openroad -python, so it is imported here
# and the scripts that run under plain Python can still load this file.
def read_block(path):
    import odb

    if not os.path.isfile(path):
        stop(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path}: no block in the database")
    return chip.getBlock()
