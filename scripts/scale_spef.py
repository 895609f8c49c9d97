#!/usr/bin/env python3
# ===========================================================================
# scale_spef.py : SPEF with every capacitance scaled
# ===========================================================================

"""Writes a copy of a SPEF file with the capacitances of its *CAP sections
and the totals of its *D_NET lines multiplied by one factor, resistances
unchanged. Sign-off takes the slow and fast corners' parasitics as the
nominal extraction's capacitance times 1.12 and 0.88."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py INPUT OUTPUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"unparsed line: {line.rstrip()}")
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    nets += 1
                if keyword in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"unparsed line: {line.rstrip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"{source}: no *D_NET found")
    print(f"{target}: {nets} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
