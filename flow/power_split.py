"""Power of the final netlist on the workload at TT, split by cell class.

Reads the per-instance table that the sign-off power run writes
(build/signoff/route_computer/power/instances.tsv: instance, cell,
internal, switching, leakage and total power in watts) and sums it by the
class of each cell and its threshold-voltage flavor. The classes follow the
cells' masters and the names that the flow gives its clock cells
(flow/cts.tcl). The table itself is sign-off's; this script only adds it up.

Usage: python3 flow/power_split.py INSTANCES_TSV
"""

import csv
import re
import sys

CLOCK_NAME = re.compile(r"^(clkbuf_|delaybuf_|clock_macro_|clock_leaf_|clock_align_|far_sinks_)")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ORDER = ["clock tree buffers", "clock gates", "flops", "logic", "buffers and inverters",
         "hold cells", "physical", "SRAMs"]


def classify(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs", "--"
    match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise ValueError(f"cell of no known form: {cell} ({instance})")
    base, flavor = match.group(1), FLAVORS[match.group(2)]
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical", flavor
    if base.startswith("ICG"):
        return "clock gates", flavor
    if base.startswith(("SDF", "DFF")):
        return "flops", flavor
    if base.startswith("HB") or re.match(r"^hold(_eco_)?[0-9]*$", instance):
        return "hold cells", flavor
    if base.startswith(("BUF", "INV")):
        if CLOCK_NAME.match(instance):
            return "clock tree buffers", flavor
        return "buffers and inverters", flavor
    return "logic", flavor


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sums = {}
    rows = 0
    with open(sys.argv[1], newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            key = classify(row["instance"], row["cell"])
            entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
                entry[index] += float(row[column])
            rows += 1
    if not rows:
        sys.exit("power_split: FAIL, no instances in " + sys.argv[1])
    print(f"power_split: {rows} instances from {sys.argv[1]}")
    print(f"{'class':24s}{'flavor':>7s}{'cells':>8s}{'internal mW':>13s}{'switching mW':>14s}"
          f"{'leakage mW':>12s}{'total mW':>10s}")
    logic = 0.0
    for name in ORDER:
        for key in sorted(k for k in sums if k[0] == name):
            count, internal, switching, leakage, total = sums[key]
            print(f"{name:24s}{key[1]:>7s}{count:8d}{internal * 1e3:13.3f}{switching * 1e3:14.3f}"
                  f"{leakage * 1e3:12.3f}{total * 1e3:10.3f}")
            if name != "SRAMs":
                logic += total
    print(f"power_split: logic power (all but the SRAMs) {logic * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
