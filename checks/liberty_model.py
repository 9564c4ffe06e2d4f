#!/usr/bin/env python3
# Liberty model against flat timing

import argparse
import os
import re
import subprocess
import sys
import time

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                sys.exit(f"liberty_model: FAIL cannot read the model near: {text[position:position + 60]!r}")
            return
        position = match.end()
        yield match.group(1) or match.group(2) or match.group(3)


def parse(stream):
    """Groups as (kind, arguments, attributes, children); complex attributes keep their arguments."""
    def group(kind, arguments):
        attributes, children = {}, []
        while True:
            word = next(stream)
            if word == "}":
                return (kind, arguments, attributes, children)
            following = next(stream)
            if following == ":":
                value = next(stream)
                if next(stream) != ";":
                    sys.exit(f"liberty_model: FAIL no ';' after {word} : {value}")
                attributes[word] = value.strip('"')
            elif following == "(":
                values = []
                for item in stream:
                    if item == ")":
                        break
                    if item != ",":
                        values.append(item.strip('"'))
                closing = next(stream)
                if closing == "{":
                    children.append(group(word, values))
                elif closing == ";":
                    attributes.setdefault(word, []).append(values)
                else:
                    sys.exit(f"liberty_model: FAIL unexpected {closing!r} after {word}(...)")
            else:
                sys.exit(f"liberty_model: FAIL unexpected {following!r} after {word}")
    kind = next(stream)
    if next(stream) != "(":
        sys.exit("liberty_model: FAIL the model does not start with a library group")
    arguments = []
    for item in stream:
        if item == ")":
            break
        arguments.append(item.strip('"'))
    if next(stream) != "{":
        sys.exit("liberty_model: FAIL the library group does not open")
    return group(kind, arguments)


def numbers(entries):
    return [float(number) for values in entries for value in values for number in value.split(",") if number.strip()]


def interpolate(axis, table, load):
    if len(table) == 1:
        return table[0]
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return table[index] + (table[index + 1] - table[index]) * (load - low) / (high - low)


def model_figures(path):
    """{(kind, port, edge): (clock, table or value, axis)} from the model's timing groups; kind is
    setup, hold, output (clock-to-output) or transition (the output's transition)."""
    with open(path) as handle:
        library = parse(tokens(handle.read()))
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty_model: FAIL {path} must hold one cell")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    figures = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    for pin in pins:
        port = pin[1][0]
        for timing in (child for child in pin[3] if child[0] == "timing"):
            timing_type = timing[2].get("timing_type")
            if timing_type not in kinds:
                if not timing_type.endswith("clock_tree_path"):
                    sys.exit(f"liberty_model: FAIL {port} has an arc of type {timing_type}, which the check does not read")
                continue
            clock = timing[2].get("related_pin")
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}.get(table[0])
                if edge is None:
                    continue
                kind = "transition" if table[0].endswith("_transition") else kinds[timing_type]
                axis = numbers(table[2].get("index_1", [[]]))
                figures[(kind, port, edge)] = (clock, numbers(table[2]["values"]), axis)
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--flat", required=True, help="flat figures, written here unless --reuse")
parser.add_argument("--reuse", action="store_true", help="read the flat figures from an earlier run")
parser.add_argument("--odb")
parser.add_argument("--spef")
arguments = parser.parse_args()
start = time.time()

# Time the routed block flat, unless an earlier run of the same mode and corner is named
if not arguments.reuse:
    if not arguments.odb or not arguments.spef:
        sys.exit("liberty_model: FAIL --odb and --spef are needed to time the block")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.flat)), exist_ok=True)
    environment = dict(os.environ, CHECKS_ODB=arguments.odb, CHECKS_SPEF=arguments.spef, CHECKS_CORNER=arguments.corner,
                       CHECKS_MODE=arguments.mode, CHECKS_FLAT=arguments.flat)
    with open(arguments.flat + ".log", "w") as log:
        process = subprocess.Popen(["openroad", "-no_splash", "-no_init", "-exit", "checks/liberty_model.tcl"],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("liberty_model:") or line.startswith("Error"):
                print(line, end="", flush=True)
        if process.wait() != 0:
            sys.exit(f"liberty_model: FAIL the timing run stopped, see {arguments.flat}.log")
if not os.path.exists(arguments.flat):
    sys.exit(f"liberty_model: FAIL no flat figures {arguments.flat}")

flat = {}
untimed = []
with open(arguments.flat) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "untimed":
            untimed.append(words[1])
        elif len(words) == 6 and words[0] in ("setup", "hold", "output", "transition"):
            kind, port, clock, edge, value, load = words
            flat[(kind, port, edge)] = (clock, float(value), None if load == "-" else float(load))
        else:
            sys.exit(f"liberty_model: FAIL cannot read this line of {arguments.flat}: {line.strip()}")
model = model_figures(arguments.model)
print(f"liberty_model: {arguments.model}: {len(model)} figures; flat timing: {len(flat)} figures, "
      f"{len(untimed)} ports with none", flush=True)

# Compare every figure, within the tolerance of the larger of 2 ps and 2%
failures = []
worst = {}
for key in sorted(set(model) | set(flat)):
    kind, port, edge = key
    if key not in flat:
        failures.append(f"{port} {kind} {edge}: in the model, but the flat timing has no such path")
        continue
    if key not in model:
        failures.append(f"{port} {kind} {edge}: {flat[key][1]:.1f} ps in the flat timing, missing from the model")
        continue
    clock, value, load = flat[key]
    model_clock, table, axis = model[key]
    if model_clock != clock:
        failures.append(f"{port} {kind} {edge}: the model relates it to {model_clock}, the flat timing to {clock}")
        continue
    expected = interpolate(axis, table, load) if kind in ("output", "transition") else table[0]
    difference = expected - value
    allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))
    if abs(difference) > allowed:
        failures.append(f"{port} {kind} {edge}: model {expected:.1f} ps, flat {value:.1f} ps, {difference:+.1f} ps")
    if kind not in worst or abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, port, edge, value)

for kind in ("setup", "hold", "output", "transition"):
    count = sum(1 for key in model if key[0] == kind)
    if kind in worst:
        difference, port, edge, value = worst[kind]
        print(f"liberty_model: {kind}: {count} figures, largest difference {difference:+.2f} ps at {port} {edge} "
              f"(flat {value:.1f} ps)")
if untimed:
    print(f"liberty_model: no arc in either, {len(untimed)} ports: {' '.join(untimed)}")
for failure in failures[:40]:
    print(f"liberty_model: FAIL {failure}")
if len(failures) > 40:
    print(f"liberty_model: FAIL and {len(failures) - 40} more")
print(f"liberty_model: {time.time() - start:.0f} s")
if failures:
    print(f"liberty_model: FAIL {len(failures)} figures of {arguments.model} differ from the flat timing at {arguments.corner}")
    sys.exit(1)
print(f"liberty_model: passed, {arguments.model} agrees with the flat timing at {arguments.corner} in mode {arguments.mode}")
