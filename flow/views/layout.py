#!/usr/bin/env python3
# Netlists and raw abstract of the routed block

import argparse
import json
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--netlist", required=True)
parser.add_argument("--power-netlist", required=True)
parser.add_argument("--abstract", required=True, help="raw abstract from write_abstract_lef")
parser.add_argument("--json", required=True)
arguments = parser.parse_args()
start = time.time()

# Load the routed block
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"layout: read {arguments.database}, die {die.dx() / dbu} x {die.dy() / dbu} um", flush=True)

# Write the netlists without taps and fill, which have no signal pins
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if all(term.getSigType() in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())})
print(f"layout: {len(physical)} physical masters left out of the netlists: {', '.join(physical)}")
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {arguments.netlist}")
design.evalTclString(f"write_verilog -include_pwr_gnd -remove_cells {{{' '.join(physical)}}} {arguments.power_netlist}")
print(f"layout: wrote {arguments.netlist} and {arguments.power_netlist}", flush=True)

# Write the raw abstract, whose pins are kept and whose obstructions are drawn again
design.evalTclString(f"write_abstract_lef {arguments.abstract}")
print(f"layout: wrote {arguments.abstract}", flush=True)

# Find the layers that signal wires use, from the routed wires themselves
decoder = odb.dbWireDecoder()
wire_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
signal_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in wire_ops:
            signal_layers.add(decoder.getLayer().getName())
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            signal_layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        elif operation == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            signal_layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        operation = decoder.next()

# Find the layers of the supply wires and of the supply pins
supply_layers = set()
supply_pins = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                supply_layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
            else:
                supply_layers.add(box.getTechLayer().getName())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        supply_pins[bterm.getName()] = {"use": bterm.getSigType(), "layers": sorted(layers)}

# Routing and cut layers from the bottom up, with the spacing that a pin keep-out needs
layers = []
for layer in block.getDb().getTech().getLayers():
    if layer.getType() in ("ROUTING", "CUT"):
        layers.append({"name": layer.getName(), "type": layer.getType(), "spacing_um": layer.getSpacing() / dbu})

ports = {bterm.getName(): {"direction": bterm.getIoType(), "use": bterm.getSigType()} for bterm in block.getBTerms()}
with open(arguments.json, "w") as handle:
    json.dump({"die_um": [die.dx() / dbu, die.dy() / dbu], "origin_um": [die.xMin() / dbu, die.yMin() / dbu],
               "signal_layers": sorted(signal_layers), "supply_layers": sorted(supply_layers),
               "supply_pins": supply_pins, "layers": layers, "ports": ports}, handle, indent=1)
print(f"layout: signal wires on {' '.join(sorted(signal_layers))}, supply wires on {' '.join(sorted(supply_layers))}")
print(f"layout: wrote {arguments.json} in {time.time() - start:.0f} s")
