#!/usr/bin/env python3
# Four-state simulation of the RTL after each reset

import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run the RTL in Icarus and fail on an unknown control output after reset.")
parser.add_argument("--work", required=True, help="folder for the build and the log")
parser.add_argument("--drop-reset", help="a JSON file naming an RTL file and a register whose reset value is removed")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
start = time.time()


def say(text):
    print(f"four_state: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Collect the RTL, the macro and clock-gate models and the testbench
with open("design.json") as handle:
    design = json.load(handle)
sources = list(design["files"])
if args.drop_reset:
    with open(args.drop_reset) as handle:
        fault = json.load(handle)
    with open(fault["file"]) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*" + re.escape(fault["register"]) + r"\s*<=\s*[^;]*'b0\s*;\s*\n", re.MULTILINE)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        fail(f"no reset assignment of {fault['register']} in {fault['file']}")
    copy = os.path.join(args.work, os.path.basename(fault["file"]))
    with open(copy, "w") as handle:
        handle.write(text)
    sources = [copy if source == fault["file"] else source for source in sources]
    say(f"reset of {fault['register']} removed from a copy of {fault['file']}")
models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join("tb", "models")) if name.endswith(".sv"))
with open(os.path.join("rtl", "xtr.sv")) as handle:
    channels = re.search(r"parameter\s+int\s+NUM_CHANNELS\s*=\s*(\d+)", handle.read()).group(1)
say(f"{len(sources)} RTL files, {len(models)} models, NUM_CHANNELS {channels}")

# Build. Icarus warns once per process on constant part-selects; those lines go to the log only.
image = os.path.join(args.work, "xtr_four_state_tb.vvp")
log = os.path.join(args.work, "simulation.log")
build = ["iverilog", "-g2012", "-o", image, "-s", "xtr_four_state_tb", f"-Pxtr_four_state_tb.N={channels}",
         *models, *sources, "checks/xtr_four_state_tb.sv"]
with open(log, "w") as handle:
    result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT)
if result.returncode != 0:
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if "error" in line.lower()]
    for line in errors[:10]:
        say(f"  {line}")
    fail(f"Icarus could not build the RTL ({len(errors)} errors), see {log}")
say(f"built in {time.time() - start:.0f} s, simulating")

# Run
verdict = None
with open(log, "a") as handle:
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        handle.write(line)
        if line.startswith("four_state:"):
            print(line, end="", flush=True)
        if line.startswith("FOUR STATE "):
            print(line, end="", flush=True)
            verdict = line.split()[2]
    process.wait()
if verdict is None:
    fail(f"the simulation ended without a verdict, see {log}")
say(f"{time.time() - start:.0f} s")
if verdict != "PASS":
    fail("a control output was X or Z after reset")
say("passed")
