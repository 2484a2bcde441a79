#!/usr/bin/env python3
"""Write a per-net RC table with nets on met1 to met3 and none on met4.

The table has the columns of scripts/fit_layer_rc.tcl: 400 two-pin nets,
each on one of met1 to met3 and spanning five gcells, with 0.15 fF/um and
1.2 ohm/um. The layer fit
must refuse it, since met4 carries nothing. Usage: fit_layer_rc_no_met4.py OUT.csv
"""

import random
import sys

HEADER = ("net,fanout,estimated_ohm,estimated_f,extracted_ohm,extracted_f,"
          "nwell,pwell,li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5,span_gcells")


def main():
    random.seed(1)
    lines = [HEADER]
    for index in range(400):
        lengths = [0.0, 0.0, 0.0, 0.0]
        lengths[index % 3] = random.uniform(10.0, 200.0)
        farads = sum(lengths) * 0.15e-15
        ohms = sum(lengths) * 1.2 + 20.0
        lines.append(f"n{index},1,0.0,{farads * 1.3:.4e},{ohms:.3f},{farads:.4e},0,0,0.0,2,"
                     f"{lengths[0]:.2f},2,{lengths[1]:.2f},2,{lengths[2]:.2f},0,{lengths[3]:.2f},0,0.0,5.0")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
