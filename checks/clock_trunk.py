# Clock trunk layers: the routed length of the trunk (clock nets whose loads are all clock
# buffers, inverters or gates, from the root to the last level before the leaf drivers) must
# lie mostly on the level's trunk layers.
# Run as: openroad -python -exit checks/clock_trunk.py -- DATABASE

import argparse
from collections import Counter

import odb

import physical
import targets


def clock_nets(block):
    """Nets typed as clock, and every net found walking up from a clock pin through repeaters and gates."""
    found = {net.getId(): net for net in block.getNets() if net.getSigType() == "CLOCK"}
    stack = []
    for inst in block.getInsts():
        if physical.REPEATER.match(inst.getMaster().getName()) and not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            if term.isInputSignal() and term.getMTerm().getSigType() == "CLOCK" and term.getNet() is not None:
                stack.append(term.getNet())
    walked = set()
    while stack:
        net = stack.pop()
        if net.getId() in walked or net.getSigType() in ("POWER", "GROUND"):
            continue
        walked.add(net.getId())
        found[net.getId()] = net
        source = physical.driver(net)
        if source is None:
            continue
        inst = source.getInst()
        name = inst.getMaster().getName()
        if physical.CLOCK_GATE.match(name):
            upstream = inst.findITerm("CLK")
        elif physical.REPEATER.match(name):
            upstream = inst.findITerm("A")
        else:
            continue
        if upstream is not None and upstream.getNet() is not None:
            stack.append(upstream.getNet())
    return list(found.values())


def is_trunk(net):
    if any(term.getIoType() == "OUTPUT" for term in net.getBTerms()):
        return False
    cells = [term.getInst().getMaster() for term in physical.loads(net)]
    return bool(cells) and all(not master.isBlock() and (physical.REPEATER.match(master.getName())
                                                         or physical.CLOCK_GATE.match(master.getName()))
                               for master in cells)


def routed_length(wire):
    """Routed length by layer in database units, from the wire's path encoding."""
    lengths = Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    points = {}
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif kind == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            previous = points.get(decoder.getJunctionValue())
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = (point[0], point[1])
            points[decoder.getJunctionId()] = point
            if previous is not None and layer is not None:
                lengths[layer.getName()] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if kind == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = previous
    return lengths


def check_trunk(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args(physical.arguments())

    block = physical.open_block(check, args.database)
    level = block.getName()
    if level not in targets.TRUNK_LAYERS:
        check.fail(f"no trunk layers for a block named {level}")
    wanted = targets.TRUNK_LAYERS[level]

    clocks = clock_nets(block)
    trunk = [net for net in clocks if is_trunk(net)]
    if not trunk:
        check.fail(f"{level}: {len(clocks)} clock nets, none of them a trunk net (no clock tree built?)")
    lengths = Counter()
    unrouted = []
    for net in trunk:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        lengths.update(routed_length(wire))
    if unrouted:
        check.detail(f"unrouted trunk nets {unrouted[:5]}")
        check.fail(f"{len(unrouted)} of {len(trunk)} trunk nets not routed")
    total = sum(lengths.values())
    if total <= 0:
        check.fail(f"{len(trunk)} trunk nets with no routed length")
    share = sum(lengths[name] for name in wanted) / total
    dbu = block.getDbUnitsPerMicron()
    check.detail(f"{level}: {len(trunk)} trunk nets of {len(clocks)} clock nets, {total / dbu:.1f} um routed")
    check.detail(", ".join(f"{name} {lengths[name] / dbu:.1f} um" for name in sorted(lengths)))
    check.detail(f"target at least {100 * targets.TRUNK_SHARE:.0f}% on {' and '.join(wanted)}")
    check.finish(share >= targets.TRUNK_SHARE, f"{level}: {100 * share:.1f}% on {' and '.join(wanted)}")


physical.run("clock_trunk", check_trunk)
