import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"


def moved(paths):
    return [prefix + path for path in paths]


# Sources, bench, model and specification come from the copy; flow settings
# and constraints stay at the project root.
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]

json.dump(design, sys.stdout, indent=2)
print()
