import json
import sys

source = sys.argv[1]
copied = ("rtl/", "tb/")


def relocate(paths):
    return [f"{source}/{path}" if path.startswith(copied) else path for path in paths]


for name in sys.argv[2:]:
    path = f"{source}/{name}"
    with open(path) as file:
        design = json.load(file)
    design["files"] = relocate(design["files"])
    design["bench"]["files"] = relocate(design["bench"]["files"])
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
