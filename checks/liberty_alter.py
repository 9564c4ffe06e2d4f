#!/usr/bin/env python3
# Liberty model with one arc changed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--arc", required=True, help="timing_type of the arc, for example setup_rising")
parser.add_argument("--table", default="rise_constraint")
parser.add_argument("--add", type=float, required=True, help="ps added to every value of the table")
arguments = parser.parse_args()

with open(arguments.model) as handle:
    lines = handle.read().splitlines()

# Find the pin, then the arc within it, then the table's values
state = "pin"
changed = None
for index, line in enumerate(lines):
    if state == "pin" and line.strip() == f'pin("{arguments.pin}") {{':
        state = "arc"
    elif state == "arc" and re.match(rf"\s*timing_type\s*:\s*{arguments.arc}\s*;", line):
        state = "table"
    elif state == "table" and line.strip().startswith(f"{arguments.table}("):
        state = "values"
    elif state == "values" and line.strip().startswith("values("):
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        old = [float(value) for value in match.group(2).split(",")]
        new = [value + arguments.add for value in old]
        lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3)
        changed = (old, new)
        break
    elif state != "pin" and re.match(r'\s*pin\("', line):
        break
if changed is None:
    sys.exit(f"liberty_alter: no {arguments.table} of a {arguments.arc} arc on pin {arguments.pin} in {arguments.model}")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"liberty_alter: {arguments.pin} {arguments.arc} {arguments.table} changed from {changed[0][0]:.1f} to "
      f"{changed[1][0]:.1f} ps in {arguments.output}")
