# ECO 1 design description
#
# Run as: python3 scripts/eco1_design.py SOURCE_JSON TARGET_JSON COPY
#
# Writes the patched copy's design description with every path of the
# copy's files counted from the repository's root, and the case folder of
# the copy given to each bench run.

import json
import os
import sys


def main():
    source, target, copy = sys.argv[1:4]
    design = json.load(open(source))

    def moved(path):
        candidate = os.path.join(copy, path)
        if not os.path.exists(candidate):
            sys.exit("eco1_design: %s is not in the patched copy" % path)
        return candidate

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s/" % (args, os.path.join(copy, "tests/cases")) for args in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    with open(target, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    print("eco1_design: wrote %s (%d RTL files, %d bench runs)" % (target, len(design["files"]), len(bench["plusargs"])))


main()
