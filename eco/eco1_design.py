# ------------------------------------------------------------------------------
# eco1_design.py  Design description of the patched source copy
# ------------------------------------------------------------------------------

# python3 eco/eco1_design.py DESIGN_JSON SOURCE_COPY OUTPUT
# signoff reads the paths of a design description from the project root, so
# the copy's RTL, bench, specification and model are named through the copy's
# folder. The flow configuration and constraints stay the checkout's, since
# the change leaves them as they are.

import json
import sys

if len(sys.argv) != 4:
    raise SystemExit("usage: eco1_design.py DESIGN_JSON SOURCE_COPY OUTPUT")
source, copy, output = sys.argv[1:]
prefix = copy.rstrip("/") + "/"

design = json.load(open(source))


def moved(paths):
    return [prefix + path for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{output}: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files under {prefix}")
