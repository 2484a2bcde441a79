#!/usr/bin/env python3
"""Setup slack shift between two sign-off timing runs of one design.

Reads the per-endpoint setup slacks that sign-off's timing check writes
(timing/MODE/CORNER/sta.tsv) for a layout before and after a change, takes
the N worst endpoints of the first, and prints how far each moved: the
distribution and the largest losses. The ECO stage's setup margin in the
specification's "Clock tree and power" section was derived with it.

Usage: slack_shift.py BEFORE_SIGNOFF_DIR AFTER_SIGNOFF_DIR [N] [MODE] [CORNER]
Exits 1 when a file is missing, holds no setup slack, or an endpoint of
the first run is missing from the second.
"""

import os
import statistics
import sys


def setup_slacks(run_dir, mode, corner):
    path = os.path.join(run_dir, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"slack_shift: FAIL no timing table {path}")
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                try:
                    slacks[fields[5]] = float(fields[4])
                except ValueError:
                    sys.exit(f"slack_shift: FAIL unparsed slack line in {path}: {line.strip()}")
    if not slacks:
        sys.exit(f"slack_shift: FAIL no setup slack in {path}")
    return slacks


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    before_dir, after_dir = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 500
    mode = sys.argv[4] if len(sys.argv) > 4 else "func"
    corner = sys.argv[5] if len(sys.argv) > 5 else "ss_100C_1v60"
    before = setup_slacks(before_dir, mode, corner)
    after = setup_slacks(after_dir, mode, corner)
    worst = sorted(before, key=before.get)[:count]
    missing = [endpoint for endpoint in worst if endpoint not in after]
    if missing:
        sys.exit(f"slack_shift: FAIL {len(missing)} endpoints missing after, first {missing[0]}")
    shifts = sorted((after[e] - before[e], e) for e in worst)
    values = [shift for shift, _ in shifts]
    print(f"slack_shift: {len(worst)} worst setup endpoints at {corner} in {mode}")
    print(f"slack_shift: shift {min(values):+.3f} to {max(values):+.3f} ns, "
          f"mean {statistics.mean(values):+.4f} ns, standard deviation {statistics.pstdev(values):.4f} ns")
    print(f"slack_shift: worst before {before[worst[0]]:+.3f} ns, worst after {min(after[e] for e in worst):+.3f} ns")
    for shift, endpoint in shifts[:10]:
        print(f"slack_shift: {shift:+.3f} ns  {before[endpoint]:+.3f} -> {after[endpoint]:+.3f}  {endpoint}")


if __name__ == "__main__":
    main()
