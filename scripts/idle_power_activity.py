#!/usr/bin/env python3
"""Toggle rate and duty of every bit under one scope of a VCD file."""

import re
import sys

VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: idle_power_activity.py VCD SCOPE OUT")
    vcd_path, scope, out_path = sys.argv[1:]
    scope_parts = scope.split("/")

    # Header
    names = {}
    path = []
    time_scale = None
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
                if not unit:
                    sys.exit(f"{vcd_path}: unread timescale {line.strip()}")
                exponent = {"s": 0, "ms": -3, "us": -6, "ns": -9, "ps": -12, "fs": -15}[unit.group(2)]
                time_scale = int(unit.group(1)) * 10.0**exponent
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var":
                if path[: len(scope_parts)] != scope_parts:
                    continue
                match = VAR.match(line.strip())
                if not match:
                    sys.exit(f"{vcd_path}: unread variable {line.strip()}")
                width, code, name, high, low = match.groups()
                width = int(width)
                prefix = ".".join(path[len(scope_parts):] + [name])
                if high is None:
                    bits = [prefix] if width == 1 else [f"{prefix}[{bit}]" for bit in range(width - 1, -1, -1)]
                else:
                    high = int(high)
                    low = high if low is None else int(low)
                    step = -1 if high >= low else 1
                    bits = [f"{prefix}[{bit}]" for bit in range(high, low + step, step)]
                if len(bits) != width:
                    sys.exit(f"{vcd_path}: {name} has {width} bits but a range of {len(bits)}")
                names.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if time_scale is None:
            sys.exit(f"{vcd_path}: no timescale")
        if not names:
            sys.exit(f"{vcd_path}: nothing under {scope}")

        # Value changes
        # Each bit counts its transitions after the first value, and its time at 1. A step to or
        # from x or z counts half, as in OpenSTA's own VCD reader.
        width = {code: len(bits[0]) for code, bits in names.items()}
        value = {}
        toggles = {code: [0.0] * width[code] for code in names}
        high_time = {code: [0] * width[code] for code in names}
        rise = {code: [0] * width[code] for code in names}
        first = None
        time = 0
        for line in vcd:
            if not line or line[0] in "$\n ":
                continue
            if line[0] == "#":
                time = int(line[1:])
                if first is None:
                    first = time
                continue
            if line[0] in "bB":
                bus, code = line[1:].split()
            elif line[0] in "rR":
                continue
            else:
                bus, code = line[0], line[1:].strip()
            if code not in names:
                continue
            size = width[code]
            bus = bus.lower()
            if len(bus) < size:
                bus = (bus[0] if bus[0] in "xz" else "0") * (size - len(bus)) + bus
            old = value.get(code)
            value[code] = bus
            counts = toggles[code]
            highs = high_time[code]
            rises = rise[code]
            if old is None:
                for bit, new in enumerate(bus):
                    if new == "1":
                        rises[bit] = time
                continue
            if size == 1 or "x" in old or "z" in old or "x" in bus or "z" in bus:
                changed = [bit for bit, (before, after) in enumerate(zip(old, bus)) if before != after]
            else:
                # wide buses: only the bits that differ, from the XOR of both values
                difference = int(old, 2) ^ int(bus, 2)
                changed = []
                while difference:
                    lowest = difference & -difference
                    changed.append(size - lowest.bit_length())
                    difference ^= lowest
            for bit in changed:
                before = old[bit]
                after = bus[bit]
                counts[bit] += 0.5 if before in "xz" or after in "xz" else 1.0
                if before == "1":
                    highs[bit] += time - rises[bit]
                if after == "1":
                    rises[bit] = time
    if first is None or time <= first:
        sys.exit(f"{vcd_path}: no time span")

    # Rates in transitions per second
    span = time - first
    seconds = span * time_scale
    with open(out_path, "w") as out:
        out.write(f"# written by scripts/idle_power_activity.py from {vcd_path}, {seconds * 1e9:.1f} ns\n")
        for code, aliases in names.items():
            final = value.get(code, "")
            for bit in range(width[code]):
                high = high_time[code][bit]
                if bit < len(final) and final[bit] == "1":
                    high += time - rise[code][bit]
                rate = toggles[code][bit] / seconds
                duty = high / span
                for bits in aliases:
                    out.write(f"{bits[bit]} {rate:.6g} {duty:.4f}\n")


if __name__ == "__main__":
    main()
