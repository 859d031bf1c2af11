"""A bad input for scripts/flat_timing.tcl's parasitics check.

Writes a copy of a SPEF file without the first *D_NET section of a net that has more than one
connection, so that a loaded net of the design has no parasitics. flat_timing.tcl, run on a
results folder with this copy as the top's 6_final.spef, must stop with "loaded nets without
parasitics". Usage: python3 drop_net.py IN.spef OUT.spef
"""
import sys


def main(source, target):
    dropped = None
    with open(source) as spef_in, open(target, "w") as spef_out:
        block = []
        for line in spef_in:
            if dropped is None and line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    connections = [l for l in block if l.startswith(("*I ", "*P "))]
                    if len(connections) > 1:
                        dropped = block[0].split()[1]
                    else:
                        spef_out.writelines(block)
                    block = []
                continue
            spef_out.write(line)
    if dropped is None or block:
        sys.exit("drop_net.py: no net with more than one connection, or an unended *D_NET")
    print(f"drop_net.py: dropped net {dropped}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
