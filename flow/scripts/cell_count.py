#!/usr/bin/env python3
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def count(netlist):
    masters = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"cell_count: no instances found in {netlist}")
    return masters


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    masters = count(netlist)
    by_flavor = collections.Counter()
    flops = 0
    blocks = collections.Counter()
    for master, number in masters.items():
        flavor = FLAVOR.search(master)
        if not flavor:
            blocks[master] += number
            continue
        by_flavor[flavor.group(1)] += number
        if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
            flops += number
    cells = sum(by_flavor.values())
    lines = [f"cells {cells}", f"flops {flops}"]
    for flavor in ("L", "R", "SL"):
        share = 100.0 * by_flavor[flavor] / cells if cells else 0.0
        lines.append(f"vt_{flavor} {by_flavor[flavor]} {share:.1f}%")
    for master, number in sorted(blocks.items()):
        lines.append(f"block {master} {number}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
