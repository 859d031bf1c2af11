#!/usr/bin/env python3
# Four-state reset check: no control output of das_head or mezdra_das is unknown after reset

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEAD = "das_head"
TOP = "mezdra_das"
LEVELS = (HEAD, TOP)
MACRO_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_64x28.v"]
GATE_MODEL = "tb/cells/asap7_icg.v"
TIMEOUT = 900


class CheckError(Exception):
    pass


def run(command, log, timeout=TIMEOUT):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    seconds = time.monotonic() - start
    print(f"  {command[0]}: exit {result.returncode}, {seconds:.1f} s, log {log}")
    return result


def tool_versions():
    lines = []
    for command in (["yosys", "-V"], ["iverilog", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        lines.append((result.stdout.splitlines() or ["unknown version"])[0])
    return ", ".join(lines)


def rtl_files(level):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = design["files"]
    for name in files + MACRO_MODELS + [GATE_MODEL]:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing file {name}")
    return files


def defines_module(path, module):
    pattern = re.compile(rf"^\s*module\s+{module}\b", re.MULTILINE)
    return bool(pattern.search((ROOT / path).read_text()))


# RTL to plain Verilog
# Icarus cannot compile the RTL directly, so Yosys elaborates it and writes it out with every
# register left without an initial value. Bitwise muxes become AND-OR logic, because Icarus has
# no model of the $bwmux cell.
def convert(level, out, head_netlist=None):
    files = rtl_files(level)
    netlist = out / f"{level}.v"
    blackboxes = MACRO_MODELS + [GATE_MODEL]
    if level == TOP:
        files = [name for name in files if not defines_module(name, HEAD)]
        blackboxes = blackboxes + [str(head_netlist)]
    script = "; ".join([
        "read_verilog -lib " + " ".join(blackboxes),
        "read_slang " + " ".join(files) + f" --top {level}",
        f"hierarchy -top {level}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    result = run(["yosys", "-q", "-p", script], out / f"yosys_{level}.log")
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"conversion of {level} failed")
    return netlist


# netlist checks
# An initial value would hide the unknown state at power-up, so the check would pass vacuously.
def check_netlist(level, netlist):
    text = netlist.read_text()
    if not re.search(rf"^module {level}\(", text, re.MULTILINE):
        raise CheckError(f"{netlist} holds no module {level}")
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*initial\b", line) or re.match(r"\s*reg\b[^;]*=", line):
            raise CheckError(f"{netlist}:{number}: initial value in the netlist: {line.strip()}")
        if re.match(r"\s*\\?\$\w+", line):
            raise CheckError(f"{netlist}:{number}: internal Yosys cell left: {line.strip()}")


def output_ports(level, netlist):
    body = netlist.read_text().split(f"module {level}(", 1)[1].split("endmodule", 1)[0]
    ports = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s+)?(\w+)\s*;", body, re.MULTILINE)
    if not ports:
        raise CheckError(f"no output ports found in {level}")
    return set(ports)


def simulate(level, netlists, out):
    bench = f"tb/reset/{level}_reset_tb.sv"
    if not (ROOT / bench).is_file():
        raise CheckError(f"missing file {bench}")
    image = out / f"{level}.vvp"
    sources = [bench] + [str(name) for name in netlists] + MACRO_MODELS + [GATE_MODEL]
    compiled = run(["iverilog", "-g2012", "-s", f"{level}_reset_tb", "-o", str(image)] + sources,
                   out / f"iverilog_{level}.log")
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed on {level}")

    # A width mismatch at a port would leave bits floating, and floating bits read as Z.
    for line in (compiled.stdout + compiled.stderr).splitlines():
        if "warning" in line and "Port" in line:
            raise CheckError(f"iverilog: {line}")

    result = run(["vvp", "-n", str(image)], out / f"vvp_{level}.log")
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode} on {level}")
    return result.stdout + result.stderr


# bench transcript
PATTERNS = {
    "control": re.compile(r"CONTROL (\w+)$"),
    "data": re.compile(r"DATA (\w+)$"),
    "start": re.compile(r"START unknown=(\d+) time=[\d.]+$"),
    "reset": re.compile(r"RESET \w+ low_edges=\d+ released=[\d.]+$"),
    "unknown": re.compile(r"UNKNOWN \w+ value=\S+ time=[\d.]+ phase=\w+$"),
    "summary": re.compile(r"SUMMARY \w+ unknown_samples=\d+ first=[\d.]+ last=[\d.]+$"),
    "data_end": re.compile(r"DATA_END (\w+ (?:known|unknown))$"),
    "samples": re.compile(r"SAMPLES (\d+) until=[\d.]+$"),
    "done": re.compile(r"DONE$"),
    "error": re.compile(r"ERROR .+$"),
    "finish": re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$"),
}


def judge(transcript, ports):
    found = {key: [] for key in PATTERNS}
    misses = []
    for line in transcript.splitlines():
        if not line.strip():
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups()[0] if match.groups() else line)
                break
        else:
            misses.append(f"unparsed line: {line}")

    controls = set(found["control"])
    data = set(found["data"])
    if not controls:
        misses.append("the bench lists no control output")
    if controls & data:
        misses.append(f"listed as both control and data: {sorted(controls & data)}")
    if controls | data != ports:
        missing = sorted(ports - controls - data)
        extra = sorted((controls | data) - ports)
        misses.append(f"bench and netlist disagree on outputs: unlisted {missing}, not ports {extra}")
    if len(found["start"]) != 1 or int(found["start"][0]) == 0:
        misses.append("no control output was unknown at time 0, so the netlist is not four-state")
    if not found["reset"]:
        misses.append("no reset release reported")
    if len(found["samples"]) != 1 or int(found["samples"][0]) == 0:
        misses.append("no samples taken after reset")
    if len(found["done"]) != 1:
        misses.append("the bench did not finish")
    misses += [f"bench: {line}" for line in found["error"]]
    misses += [f"{line}" for line in found["unknown"] + found["summary"]]
    return controls, found, misses


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of das_head and mezdra_das")
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to check, both when not given")
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_four_state"),
                        help="build folder")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=FILE",
                        help="use FILE instead of the converted netlist of MODULE")
    arguments = parser.parse_args()

    levels = arguments.level or list(LEVELS)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    given = {}
    for item in arguments.netlist:
        module, _, name = item.partition("=")
        if module not in LEVELS or not Path(name).is_file():
            print(f"FAIL: bad --netlist {item}")
            return 1
        given[module] = Path(name).resolve()

    failed = False
    versions = ""
    start = time.monotonic()
    netlists = {}
    for level in levels:
        print(f"{level}:")
        try:
            for tool in ("yosys", "iverilog", "vvp"):
                if shutil.which(tool) is None:
                    raise CheckError(f"missing tool {tool}")
            if not versions:
                versions = tool_versions()
                print(f"  tools: {versions}")

            # The top keeps das_head as a module of its own, so the partition is converted first.
            needed = [HEAD] if level == HEAD else [HEAD, TOP]
            for module in needed:
                if module not in netlists:
                    netlist = given.get(module) or convert(module, out, netlists.get(HEAD))
                    check_netlist(module, netlist)
                    netlists[module] = netlist

            ports = output_ports(level, netlists[level])
            transcript = simulate(level, [netlists[module] for module in needed], out)
            controls, found, misses = judge(transcript, ports)
        except CheckError as error:
            print(f"  FAIL: {error}")
            failed = True
            continue

        for line in found["data_end"]:
            print(f"  data output at the end: {line}")
        for miss in misses:
            print(f"  FAIL: {miss}")
        if misses:
            failed = True
        else:
            print(f"  PASS: {len(controls)} control outputs known in {found['samples'][0]} samples "
                  f"after reset, {len(ports) - len(controls)} data outputs not checked")

    print(f"reset four-state: {'FAIL' if failed else 'PASS'} ({time.monotonic() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
