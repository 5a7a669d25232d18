"""Writes a design file of the patched copy, with paths from the project's root.

Usage: python3 eco/copy_design.py COPY DESIGN OUTPUT

COPY is the folder of the patched sources (build/eco1/src), DESIGN the copy's
design file (COPY/designs/trf_lane.json). Every source, bench, data and model
path that lies in the copy is prefixed with COPY, and each bench run reads its
cases from the copy. The specification stays the project's document.
"""

import json
import os
import sys


def main(argv):
    copy, source, output = argv[1:4]

    def moved(path):
        return os.path.join(copy, path) if path and os.path.exists(os.path.join(copy, path)) else path

    design = json.load(open(source))
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    design["model"] = moved(design.get("model"))
    for macro in design.get("macros", []):
        if macro.get("model"):
            macro["model"] = moved(macro["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    cases = os.path.join(copy, "tests", "cases")
    bench["plusargs"] = ["{} +cases={}".format(run, cases) for run in bench["plusargs"]]
    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        raise SystemExit("copy_design: missing {}".format(" ".join(missing)))
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
