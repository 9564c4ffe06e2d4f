#!/usr/bin/env python3
"""Asynchronously asserted resets against registers that they do not clear"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
OR_TYPES = {"$or", "$logic_or", "$reduce_or", "$reduce_bool"}


def elaborate(files, top, work, extra_lib):
    """Read the RTL with Yosys and write the flattened design as JSON."""
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{top}.json")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libs = [os.path.join(platform, "lib", "NLDM", name) for name in extra_lib]
    libs += [os.path.join(platform, "lib", "NLDM", f"{name}.lib") for name in ("fakeram_256x64", "fakeram7_256x32")]
    script = []
    for lib in libs:
        script.append(f"read_liberty -lib {lib}")
    script += [
        f"read_slang -D SYNTHESIS --ignore-assertions --top {top} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt",
        f"write_json {netlist}",
    ]
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"reset_reach: FAIL yosys stopped, see {log}")
        sys.exit(1)
    with open(netlist) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*", help="RTL files instead of the design's")
    parser.add_argument("--top", help="top module instead of the design's")
    parser.add_argument("--work", default="build/checks/reset_reach")
    parser.add_argument("--edit", help="JSON case naming a file and a text to replace in it, to see the check fail")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = args.files or design["files"]

    # apply the case's edit to a copy of its file
    if args.edit:
        with open(args.edit) as handle:
            edit = json.load(handle)
        with open(edit["file"]) as handle:
            text = handle.read()
        if edit["old"] not in text:
            print(f"reset_reach: FAIL the case's text is not in {edit['file']}")
            sys.exit(1)
        os.makedirs(args.work, exist_ok=True)
        edited = os.path.join(args.work, os.path.basename(edit["file"]))
        with open(edited, "w") as handle:
            handle.write(text.replace(edit["old"], edit["new"]))
        files = [edited if name == edit["file"] else name for name in files]
        print(f"reset_reach: {edit['file']} edited: {edit['old']!r} to {edit['new']!r}")
    top = args.top or design["top"]
    platform_lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    lib_cells = [name for name in sorted(os.listdir(platform_lib))
                 if name.startswith(("asap7sc7p5t_SEQ_RVT_TT", "asap7sc7p5t_SEQ_LVT_TT"))]
    if not lib_cells:
        print(f"reset_reach: FAIL no sequential cell library in {platform_lib}")
        sys.exit(1)

    print(f"reset_reach: elaborating {top} from {len(files)} files")
    data = elaborate(files, top, args.work, lib_cells)
    module = data["modules"][top]
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name

    # drivers of each bit
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    flops = {name: cell for name, cell in cells.items() if cell["type"] in FLOP_TYPES}
    lib_flops = {name: cell for name, cell in cells.items()
                 if not cell["type"].startswith("$") and "CLK" in cell["connections"]}

    # asynchronously asserted resets: the synchronizer flops with an asynchronous clear
    sources = {}
    for name, cell in flops.items():
        if cell["type"] in ("$adff", "$adffe") and name.endswith("released"):
            q = cell["connections"]["Q"]
            clock = tuple(cell["connections"]["CLK"])
            top_bit = q[-1]
            sources[top_bit] = (name.replace("$driver$", ""), clock)
    if not sources:
        print("reset_reach: FAIL no reset synchronizer found (flops named released with an asynchronous clear)")
        sys.exit(1)
    for bit, (name, clock) in sources.items():
        print(f"reset_reach: reset source {name} (bit {names.get(bit, bit)})")

    # combinational cone of a list of bits, stopping at flops, kit cells and inputs
    def cone(bits):
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            cell_name = driver.get(bit)
            if cell_name is None:
                continue
            cell = cells[cell_name]
            if cell["type"] in FLOP_TYPES or not cell["type"].startswith("$"):
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
        return seen

    # the source bit reaches a reset net only through inversions and ORs when it clears the flop
    def implies(bit, source_bit, polarity):
        """True when source asserted forces this bit to the given polarity."""
        if bit == source_bit:
            return polarity == 0
        cell_name = driver.get(bit)
        if cell_name is None:
            return False
        cell = cells[cell_name]
        kind = cell["type"]
        inputs = [cell["connections"][port] for port, direction in cell["port_directions"].items()
                  if direction == "input"]
        if kind in ("$not", "$logic_not") and len(inputs[0]) == 1:
            return implies(inputs[0][0], source_bit, 1 - polarity)
        if kind in OR_TYPES and polarity == 1:
            return any(implies(b, source_bit, 1) for port in inputs for b in port)
        if kind in ("$and", "$logic_and", "$reduce_and") and polarity == 0:
            return any(implies(b, source_bit, 0) for port in inputs for b in port)
        return False

    misses = []
    checked = 0
    for name, cell in flops.items():
        if cell["type"] in ("$adff", "$adffe") and name.endswith("released"):
            continue
        clock = tuple(cell["connections"]["CLK"])
        inputs = []
        for port in ("D", "EN", "SRST", "CE"):
            inputs += cell["connections"].get(port, [])
        reach = cone(inputs)
        for source_bit, (source_name, source_clock) in sources.items():
            if source_clock != clock:
                continue
            checked += 1
            if source_bit not in reach:
                continue
            cleared = False
            if "SRST" in cell["connections"]:
                polarity = int(str(cell["parameters"].get("SRST_POLARITY", "1")), 2) & 1
                cleared = implies(cell["connections"]["SRST"][0], source_bit, polarity) \
                    and cell["type"] != "$sdffce"
            if not cleared:
                q = cell["connections"]["Q"]
                label = names.get(q[0], name)
                misses.append((f"{label} ({len(q)} bits)", source_name))

    for name, source_name in sorted(misses):
        print(f"reset_reach: miss {name} is not cleared by {source_name}, which reaches its next state")
    print(f"reset_reach: {len(flops)} flops and {len(lib_flops)} kit flops read, {checked} flop and reset pairs "
          f"in one clock, {len(misses)} misses")
    if misses:
        print("reset_reach: FAIL")
        sys.exit(1)
    print("reset_reach: PASS")


if __name__ == "__main__":
    main()
