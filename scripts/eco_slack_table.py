# Slack of an ECO's endpoints before and after
#
# Run as: python3 scripts/eco_slack_table.py BASE_TIMING ECO_TIMING PATTERN...
#
# Reads the slack tables (MODE/CORNER/sta.tsv) of two sign-off runs and gives,
# for each group of endpoints whose register name matches a pattern (* the
# only wildcard), the worst setup slack at ss and the worst hold slack at ff
# in functional mode, before and after, with the design's worst for scale.

import os
import re
import sys


def read(folder, corner):
    path = os.path.join(folder, "func", corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit("eco_slack_table: FAIL, %s is missing" % path)
    slacks = {}
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[2] in ("setup", "hold"):
            endpoint = fields[5]
            slacks[(fields[2], endpoint)] = min(float(fields[4]), slacks.get((fields[2], endpoint), 1e9))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    if not slacks:
        sys.exit("eco_slack_table: FAIL, no slack lines in %s" % path)
    return slacks, worst


def group_worst(slacks, check, regex):
    values = [value for (kind, endpoint), value in slacks.items() if kind == check and regex.match(endpoint)]
    return (min(values), len(values)) if values else (None, 0)


def main():
    base_folder, eco_folder = sys.argv[1:3]
    patterns = sys.argv[3:]
    tables = {}
    for name, folder in (("base", base_folder), ("eco", eco_folder)):
        tables[name] = {"setup": read(folder, "ss_100C_1v60"), "hold": read(folder, "ff_n40C_1v95")}
    print("%-48s %8s %8s %8s %8s %5s" % ("endpoints", "setup", "setup", "hold", "hold", "count"))
    print("%-48s %8s %8s %8s %8s %5s" % ("", "base", "eco", "base", "eco", ""))
    for pattern in patterns:
        regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        row = []
        count = 0
        for check in ("setup", "hold"):
            for name in ("base", "eco"):
                value, found = group_worst(tables[name][check][0], check, regex)
                row.append("%8s" % ("-" if value is None else "%.3f" % value))
                count = max(count, found)
        print("%-48s %s %s %s %s %5d" % (pattern, row[0], row[1], row[2], row[3], count))
    print("%-48s %8.3f %8.3f %8.3f %8.3f" % ("whole design (worst)", tables["base"]["setup"][1]["max"], tables["eco"]["setup"][1]["max"],
                                             tables["base"]["hold"][1]["min"], tables["eco"]["hold"][1]["min"]))


main()
