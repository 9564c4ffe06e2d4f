#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

PATTERN_BITS = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")

parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it.")
parser.add_argument("netlist", help="final Verilog netlist")
parser.add_argument("--cells", required=True, help="cell models from checks/cell_models.py")
parser.add_argument("--models", nargs="*", default=[], help="macro models")
parser.add_argument("--work", required=True, help="folder for the testbench, the build and the chain order")
parser.add_argument("--edit", help="JSON file of edits applied to a copy of the netlist, for a run that must fail")
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
start = time.time()


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Read pin directions from the models
output_pins = {}
for path in [args.cells, *args.models]:
    with open(path) as handle:
        text = handle.read()
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        outputs = re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
        output_pins[module] = set(outputs)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(text):
    """Ports, instances and net connections of a flat netlist."""
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", text, re.MULTILINE):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports.append((direction, plain(name), width))
    instances = {}
    for cell, name, body in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", text, re.MULTILINE | re.DOTALL):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.MULTILINE):
        alias[plain(left)] = plain(right)
    return ports, instances, alias


def connectivity(instances, alias):
    def root(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    sinks = {}
    driver = {}
    for name, (cell, pins) in instances.items():
        outputs = output_pins.get(cell)
        if outputs is None:
            fail(f"no model for cell {cell} of {name}")
        for pin, net in pins.items():
            net = root(net)
            if pin in outputs:
                driver[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))
    return sinks, driver, root


def trace(instances, alias):
    """Follow each chain from scan_in[i] through SI and QN to scan_out[i]."""
    sinks, driver, root = connectivity(instances, alias)
    outputs = {root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    def reached(net):
        found = []
        stack = [(root(net), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("output", outputs[net], inverted))
            for name, pin in sinks.get(net, []):
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    stack.append((root(pins["Y"]), inverted))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    stack.append((root(pins["Y"]), inverted ^ 1))
        return found

    def clock_root(net):
        for _ in range(100):
            net = root(net)
            if net not in driver:
                return net
            name, _ = driver[net]
            cell, pins = instances[name]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK", "")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A", "")
            else:
                return name
        return net

    chains = []
    on_chain = set()
    problems = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        while True:
            found = reached(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                problems.append(f"chain {chain} after {len(members)} flops: {net} reaches {what}")
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "output":
                if target != chain:
                    problems.append(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chain:
                problems.append(f"chain {chain}: {target} is reached twice")
                break
            on_chain.add(target)
            cell, pins = instances[target]
            members.append(target)
            # A scan flop drives only QN, so every flop inverts.
            inversions += 1
            if "QN" not in pins:
                problems.append(f"chain {chain}: {target} has no QN net")
                break
            net = pins["QN"]
        if not members and not any(problem.startswith(f"chain {chain} ") for problem in problems):
            problems.append(f"chain {chain} holds no flops")
        domains = sorted({clock_root(instances[name][1].get("CLK", "")) for name in members})
        if len(domains) > 1:
            problems.append(f"chain {chain} mixes clocks {', '.join(domains)}")
        chains.append({"chain": chain, "length": len(members), "invert": inversions % 2,
                       "clock": ",".join(domains), "flops": members})
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops lie on no chain, {off_chain[0]} the first")
    return chains, problems, len(scan_flops), len(plain_flops)


def write_edited(text, chains, edits, path):
    """Reconnect pins of chain flops named by chain and position."""
    for key, pin in (("tie_scan_enable", "SE"), ("cut", "SI")):
        for chain, position in edits.get(key, []):
            name = chains[chain]["flops"][position]
            escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
            at = text.find(f" {escaped} (")
            if at < 0:
                fail(f"edit: {name} not found")
            end = text.find(");", at)
            body = re.sub(rf"\.{pin}\((\\\S+\s|[^()\s]*)\)", f".{pin}(1'b0)", text[at:end], count=1)
            text = text[:at] + body + text[end:]
            say(f"edit: {pin} of {name} (chain {chain}, position {position}) tied low")
    with open(path, "w") as handle:
        handle.write(text)
    return text


# Read the netlist, and leave out cells without models or connections (taps, fill, decap)
say(f"reading {args.netlist}")
with open(args.netlist) as handle:
    text = handle.read()
netlist = args.netlist
physical = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\);[ \t]*\n", re.MULTILINE)
left_out = [match.group(1) for match in physical.finditer(text) if match.group(1) not in output_pins]
if left_out:
    text = physical.sub(lambda match: match.group(0) if match.group(1) in output_pins else "", text)
    netlist = os.path.join(args.work, "logic.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    say(f"{len(left_out)} cells without pins or models left out ({', '.join(sorted(set(left_out)))})")
ports, instances, alias = read_netlist(text)
say(f"{len(instances)} instances, {len(ports)} ports")

# Take the chain count from the width of scan_in
widths = {name: width for _, name, width in ports}
if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
    fail("the netlist has no scan_in and scan_out ports of one width")
CHAINS = widths["scan_in"]
say(f"{CHAINS} chains, from the width of scan_in")

# Trace the chains
chains, problems, scan_count, plain_count = trace(instances, alias)
if args.edit and not problems:
    with open(args.edit) as handle:
        edits = json.load(handle)
    netlist = os.path.join(args.work, "edited.v")
    text = write_edited(text, chains, edits, netlist)
    ports, instances, alias = read_netlist(text)
    chains, problems, scan_count, plain_count = trace(instances, alias)

# Record the traced order
with open(os.path.join(args.work, "chains.txt"), "w") as handle:
    for chain in chains:
        handle.write(f"chain {chain['chain']} clock {chain['clock']} length {chain['length']} invert {chain['invert']}\n")
        for position, name in enumerate(chain["flops"]):
            handle.write(f"  {position} {name}\n")
for chain in chains:
    say(f"chain {chain['chain']:2d}: {chain['length']:5d} flops on {chain['clock'] or 'no clock'}, "
        f"{'inverting' if chain['invert'] else 'not inverting'}")
say(f"{scan_count} scan flops, {plain_count} other flops and latches")
for problem in problems:
    say(f"FAIL {problem}")
if problems:
    say(f"FAIL {len(problems)} chain faults found by tracing, so nothing was simulated")
    sys.exit(1)

# Write the testbench: every chain shifts its own pattern, and scan_out must give it back
# after exactly the chain's length, inverted where the chain has an odd number of inversions
rng = random.Random(1)
patterns = [rng.getrandbits(PATTERN_BITS) for _ in range(CHAINS)]
longest = max(chain["length"] for chain in chains)
connections = []
for direction, name, width in ports:
    if name in ("core_clk", "host_clk", "cfg_clk"):
        value = "clock"
    elif name in ("core_rst_n", "host_rst_n", "cfg_rst_n", "scan_en", "scan_mode"):
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{name}({value})")
lines = [
    "// Generated by checks/scan_shift.py; do not edit.",
    "`timescale 1ns/1ps",
    "module xtr_scan_tb;",
    f"  localparam int CHAINS = {CHAINS};",
    f"  localparam int PATTERN_BITS = {PATTERN_BITS};",
    f"  localparam int CYCLES = {longest + PATTERN_BITS};",
    "  logic clock = 1'b0;",
    "  logic [CHAINS-1:0] scan_in = '0;",
    "  wire [CHAINS-1:0] scan_out;",
    "  int length [CHAINS];",
    "  bit invert [CHAINS];",
    "  logic [PATTERN_BITS-1:0] pattern [CHAINS];",
    "  int errors [CHAINS];",
    "  int compared [CHAINS];",
    "  int failed;",
    "  int shift;",
    "  logic expected;",
    "",
    "  xtr dut (",
    ",\n".join(connections),
    "  );",
    "",
    "  always #5 clock = ~clock;",
    "",
    "  initial begin",
]
for chain in chains:
    index = chain["chain"]
    lines.append(f"    length[{index}] = {chain['length']};")
    lines.append(f"    invert[{index}] = 1'b{chain['invert']};")
    lines.append(f"    pattern[{index}] = {PATTERN_BITS}'h{patterns[index]:0{PATTERN_BITS // 4}x};")
lines += [
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      errors[chain] = 0;",
    "      compared[chain] = 0;",
    "    end",
    "    $display(\"scan_shift: shifting %0d cycles\", CYCLES);",
    "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    "      @(negedge clock);",
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;",
    "      end",
    "      @(posedge clock);",
    "      #1;",
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        shift = cycle + 1 - length[chain];",
    "        if (shift >= 0 && shift < PATTERN_BITS) begin",
    "          expected = pattern[chain][shift] ^ invert[chain];",
    "          compared[chain]++;",
    "          if (scan_out[chain] !== expected) begin",
    "            if (errors[chain] < 3) begin",
    "              $display(\"scan_shift:   chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
    "            end",
    "            errors[chain]++;",
    "          end",
    "        end",
    "      end",
    "      if (cycle % 256 == 255) begin",
    "        $display(\"scan_shift: cycle %0d of %0d\", cycle + 1, CYCLES);",
    "      end",
    "    end",
    "    failed = 0;",
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      $display(\"scan_shift: chain %0d: %0d of %0d bits wrong\", chain, errors[chain], compared[chain]);",
    "      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS) begin",
    "        failed++;",
    "      end",
    "    end",
    "    if (failed != 0) begin",
    "      $display(\"SCAN FAIL %0d chains\", failed);",
    "    end else begin",
    "      $display(\"SCAN PASS\");",
    "    end",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
bench = os.path.join(args.work, "xtr_scan_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")
say(f"wrote {bench}, {longest + PATTERN_BITS} cycles")

# Build and run
sources = [args.cells, *args.models, netlist, bench]
log = os.path.join(args.work, "simulation.log")
if args.simulator == "verilator":
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "xtr_scan_tb", "-Mdir", os.path.join(args.work, "obj"), "-CFLAGS", "-O1", *sources]
    run = [os.path.join(args.work, "obj", "Vxtr_scan_tb")]
else:
    image = os.path.join(args.work, "xtr_scan_tb.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "xtr_scan_tb", *sources]
    run = ["vvp", "-n", image]
say(f"building with {args.simulator}")
with open(log, "w") as handle:
    result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"{args.simulator} build failed, see {log}")
say(f"built in {time.time() - start:.0f} s, simulating")
finished = False
passed = False
with open(log, "a") as handle:
    process = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        handle.write(line)
        if line.startswith("scan_shift:"):
            print(line, end="", flush=True)
        if line.startswith("SCAN "):
            print(line, end="", flush=True)
            finished = True
            passed = line.startswith("SCAN PASS")
    process.wait()
if not finished:
    fail(f"the simulation ended without a verdict, see {log}")
longest_chain = max(chains, key=lambda chain: chain["length"])
say(f"figure: {CHAINS} chains, {sum(chain['length'] for chain in chains)} flops, longest {longest_chain['length']} "
    f"(chain {longest_chain['chain']}), {time.time() - start:.0f} s")
if not passed:
    fail("scan_out did not return every pattern")
say("passed")
