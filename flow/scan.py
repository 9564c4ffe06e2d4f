# Xtr scan insertion

import argparse
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

CHAIN_LIMIT = 999
FIRST_STAGE = re.compile(r"\.first_stage(\\?\[\d+\\?\])?\$")
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

parser = argparse.ArgumentParser(description="Swap flops for scan flops, stitch chains or trace them.")
parser.add_argument("step", choices=["swap", "stitch", "trace"])
parser.add_argument("source", help="database to read")
parser.add_argument("output", help="database to write (swap, stitch) or chain file (trace)")
args = parser.parse_args()


def log(text):
    print(f"scan: {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(args.source)
design.evalTclString("source flow/common.tcl")
block = design.getBlock()
db = block.getDataBase()


def scan_twin(master):
    """Scan flop with the same edge, drive and threshold, or None."""
    match = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master.getName())
    if not match:
        return None
    return db.findMaster(f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB\d)", inst.getMaster().getName()) is not None


def driver(net):
    """Driving instance pin or port of a net."""
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


clock_of_net = {}


def clock_of(inst):
    """Clock port that reaches a flop, through repeaters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None
    if net.getId() not in clock_of_net:
        clock_of_net[net.getId()] = clock_of_net_uncached(net)
    return clock_of_net[net.getId()]


def clock_of_net_uncached(net):
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif is_repeater(cell):
            net = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


def scan_ports(prefix):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{prefix}\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match.group(1))] = bterm
    return [ports[index] for index in sorted(ports)]


def hilbert(x, y, order=16):
    """Index of a point on a Hilbert curve over a 2^order grid."""
    index = 0
    side = 1 << (order - 1)
    while side > 0:
        rx = 1 if x & side else 0
        ry = 1 if y & side else 0
        index += side * side * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        side >>= 1
    return index


def centre(inst, die, scale):
    box = inst.getBBox()
    return (int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale),
            int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale))


def allocate(counts, ports):
    """Chains per clock: each gets what keeps its chains under the limit, the largest takes what is left."""
    need = {clock: max(1, math.ceil(count / CHAIN_LIMIT)) for clock, count in counts.items()}
    chains = dict(need)
    order = sorted(counts, key=counts.get, reverse=True)
    if sum(need.values()) > ports:
        for clock in order[1:]:
            chains[clock] = need[clock]
        chains[order[0]] = ports - sum(chains[clock] for clock in order[1:])
        if chains[order[0]] < 1:
            sys.exit(f"scan: {ports} scan ports cannot hold {len(counts)} clock domains")
    else:
        # Spend spare ports on the clock with the longest chains.
        for _ in range(ports - sum(need.values())):
            longest = max(order, key=lambda clock: counts[clock] / chains[clock])
            chains[longest] += 1
    return need, chains


# Swap every flop that has a scan twin, with its enable on scan_en
if args.step == "swap":
    scan_en = block.findBTerm("scan_en").getNet()
    swapped = {}
    kept = {}
    for inst in list(block.getInsts()):
        if not is_flop(inst) or is_scan_flop(inst):
            continue
        twin = scan_twin(inst.getMaster())
        if twin is None:
            kept[inst.getMaster().getName()] = kept.get(inst.getMaster().getName(), 0) + 1
            continue
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
        placed = inst.isPlaced()
        origin = inst.getLocation()
        orient = inst.getOrient()
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_en)
        # Hold SI on D until the chains are stitched, so that the flop adds no endpoint and no net.
        scan.findITerm("SI").connect(nets["D"])
        if placed:
            scan.setOrient(orient)
            scan.setLocation(*origin)
            scan.setPlacementStatus("PLACED")
        swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1
    design.evalTclString("global_connect")
    for master, count in sorted(swapped.items()):
        log(f"{count} flops swapped to {master}")
    for master, count in sorted(kept.items()):
        log(f"{count} flops of {master} kept, no scan twin")
    design.writeDb(args.output)
    log(f"wrote {args.output}")
    sys.exit(0)

# Group the scan flops by clock
flops = {}
for inst in block.getInsts():
    if is_scan_flop(inst):
        clock = clock_of(inst)
        if clock is None:
            sys.exit(f"scan: no clock port found for {inst.getName()}")
        flops.setdefault(clock, []).append(inst)
counts = {clock: len(insts) for clock, insts in flops.items()}
log("scan flops per clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())))
scan_in = scan_ports("scan_in")
scan_out = scan_ports("scan_out")
if len(scan_in) != len(scan_out):
    sys.exit(f"scan: {len(scan_in)} scan inputs but {len(scan_out)} scan outputs")

# Stitch chains along a Hilbert curve, so that each chain covers one patch of the die
if args.step == "stitch":
    need, chains = allocate(counts, len(scan_in))
    log(f"{sum(need.values())} chains needed under {CHAIN_LIMIT + 1} flops "
        f"({', '.join(f'{clock} {count}' for clock, count in sorted(need.items()))}), {len(scan_in)} scan ports")
    if sum(need.values()) > len(scan_in):
        log(f"WARNING only {len(scan_in)} scan ports, so chains run over {CHAIN_LIMIT} flops; "
            f"the netlist needs {sum(need.values())} scan_in and scan_out bits")
    die = block.getDieArea()
    scale = ((1 << 16) - 1) / max(die.dx(), die.dy())
    port = 0
    plan = []
    for clock in sorted(counts, key=counts.get, reverse=True):
        ordered = sorted(flops[clock], key=lambda inst: hilbert(*centre(inst, die, scale)))
        total = len(ordered)
        for chain in range(chains[clock]):
            members = ordered[chain * total // chains[clock]:(chain + 1) * total // chains[clock]]
            # End no chain on a synchronizer's first stage: move the nearest other flop to the end.
            for position in range(len(members) - 1, -1, -1):
                if not FIRST_STAGE.search(members[position].getName()):
                    members.append(members.pop(position))
                    break
            else:
                sys.exit(f"scan: chain {port} holds only synchronizer first stages")
            plan.append((port, clock, members))
            port += 1

    def place_at_port(inst, port):
        """Put a buffer on the row site nearest its port, so that it sits on the rails until legalized."""
        pin = next(iter(port.getBPins())).getBBox()
        x = (pin.xMin() + pin.xMax()) // 2
        y = (pin.yMin() + pin.yMax()) // 2
        best = None
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite().getWidth()
            column = max(box.xMin(), min(x, box.xMax() - inst.getMaster().getWidth()))
            column = box.xMin() + (column - box.xMin()) // site * site
            distance = abs(column - x) + abs(box.yMin() - y)
            if best is None or distance < best[0]:
                best = (distance, column, box.yMin(), row.getOrient())
        _, column, row_y, orient = best
        inst.setOrient(orient)
        inst.setLocation(column, row_y)
        inst.setPlacementStatus("PLACED")

    for index, clock, members in plan:
        # Buffer the chain input at its port
        port_net = scan_in[index].getNet()
        if port_net is None:
            port_net = odb.dbNet_create(block, scan_in[index].getName())
            scan_in[index].connect(port_net)
        buffer = odb.dbInst_create(block, db.findMaster(PORT_BUFFER), f"scan_in_buffer{index}")
        buffer.findITerm("A").connect(port_net)
        head = odb.dbNet_create(block, f"scan_in_buffered{index}")
        buffer.findITerm("Y").connect(head)
        place_at_port(buffer, scan_in[index])
        previous = head

        # Link each flop's SI to the output of the one before
        for inst in members:
            inst.findITerm("SI").disconnect()
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
                inst.findITerm("QN").connect(previous)

        # Hand the chain output to the port's buffer in place of its tie cell
        net = scan_out[index].getNet()
        while True:
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm):
                sys.exit(f"scan: {scan_out[index].getName()} has no driving cell")
            cell = source.getInst()
            if cell.getMaster().getName().startswith("TIELO"):
                break
            if not is_repeater(cell):
                sys.exit(f"scan: {scan_out[index].getName()} is driven by {cell.getName()}, not a tie cell")
            feed = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal())
            net = feed.getNet()
        for iterm in list(net.getITerms()):
            if iterm.getInst() != cell:
                iterm.disconnect()
                iterm.connect(previous)
        odb.dbInst_destroy(cell)
        if list(net.getBTerms()):
            # Buffer a port that the tie cell drove directly
            buffer = odb.dbInst_create(block, db.findMaster(PORT_BUFFER), f"scan_out_buffer{index}")
            buffer.findITerm("A").connect(previous)
            buffer.findITerm("Y").connect(net)
            place_at_port(buffer, scan_out[index])
        else:
            odb.dbNet_destroy(net)
        log(f"chain {index}: {clock}, {len(members)} flops, {scan_in[index].getName()} to {scan_out[index].getName()}")

    # Report unused ports, whose outputs stay tied low
    for index in range(len(plan), len(scan_in)):
        log(f"WARNING {scan_in[index].getName()} and {scan_out[index].getName()} carry no chain")
    design.evalTclString("global_connect")
    design.writeDb(args.output)
    log(f"wrote {args.output}")
    sys.exit(0)


# Trace each chain from its input port through repeaters and scan flops
def loads(net, inverted):
    """Scan inputs and ports that a net reaches through repeaters, with the inversion on the way."""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append((bterm, inverted))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append((inst, inverted))
            elif is_repeater(inst):
                output = next(term for term in inst.getITerms() if term.getIoType() == "OUTPUT").getNet()
                if output is not None:
                    pending.append((output, inverted ^ inst.getMaster().getName().startswith("INV")))
    return found


traced = []
problems = []
reached = set()
for index, port in enumerate(scan_in):
    net = port.getNet()
    if net is None:
        problems.append(f"{port.getName()} drives nothing")
        continue
    members = []
    chain_flops = []
    inverted = False
    end = None
    step = loads(net, False)
    while True:
        if len(step) != 1:
            problems.append(f"chain {index} forks or stops after {len(members)} flops ({len(step)} loads)")
            break
        item, inverted = step[0]
        if isinstance(item, odb.dbBTerm):
            end = item.getName()
            break
        if item.getId() in reached:
            problems.append(f"chain {index} runs into {item.getName()} twice")
            break
        reached.add(item.getId())
        chain_flops.append(item)
        members.append({"name": item.getName().replace("\\", ""), "inverted": inverted})
        # SDFH has only QN, so every flop inverts.
        step = loads(item.findITerm("QN").getNet(), not inverted)
    clocks = sorted({clock_of(inst) for inst in chain_flops})
    traced.append({
        "chain": index,
        "clock": clocks[0] if len(clocks) == 1 else clocks,
        "scan_in": port.getName(),
        "scan_out": end,
        "length": len(members),
        "inverting": inverted,
        "flops": members,
    })
    log(f"chain {index}: {'/'.join(clocks)}, {len(members)} flops, {port.getName()} to {end}, "
        f"{'inverting' if inverted else 'not inverting'}")
unchained = sum(counts.values()) - len(reached)
with open(args.output, "w") as handle:
    json.dump({"generator": "flow/scan.py trace", "database": args.source, "chains": traced,
               "unchained_flops": unchained, "problems": problems}, handle, indent=1)
with open(os.path.splitext(args.output)[0] + ".txt", "w") as handle:
    handle.write(f"# generated by flow/scan.py trace from {args.source}\n")
    handle.write("# chain clock scan_in scan_out length inverting\n")
    for chain in traced:
        handle.write(f"{chain['chain']} {chain['clock']} {chain['scan_in']} {chain['scan_out']} "
                     f"{chain['length']} {int(chain['inverting'])}\n")
for problem in problems:
    log(f"WARNING {problem}")
log(f"{len(reached)} scan flops in {len(traced)} chains, {unchained} outside any chain; wrote {args.output}")
