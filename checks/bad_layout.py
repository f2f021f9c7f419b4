# Broken copies of a good layout, one fault each, for showing that the physical checks fail.
# Run as: openroad -python -exit checks/bad_layout.py -- CASE GOOD BAD

import re
import sys

import odb
from openroad import Design, Tech

import physical

case, good, bad = physical.arguments()[:3]
tech = Tech()
design = Design(tech)
design.readDb(good)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def chain_start(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    return [t for t in physical.through_repeaters(net) if not isinstance(t, odb.dbBTerm) and t.getMTerm().getName() == "SI"][0]


def chain_end(index):
    return block.findBTerm(f"scan_out[{index}]")


if case == "utilization":
    # core shrunk until the cells and macros fill 90% of it
    core = block.getCoreArea()
    x1, y1 = core.xMin(), core.yMin()
    side = (sum(physical.occupied_area(block)) / 0.9 / physical.core_area(block)) ** 0.5
    block.setCoreArea(odb.Rect(x1, y1, x1 + int(core.dx() * side), y1 + int(core.dy() * side)))

elif case == "channels":
    # u_dec1 moved east until its channel to u_dec0 is 12.05 um, 50 nm over the target
    inst = block.findInst("u_dec1")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    width = inst.getBBox().xMin() - block.findInst("u_dec0").getBBox().xMax()
    inst.setLocation(x + round(12.05 * dbu) - width, y)
    inst.setPlacementStatus(status)

elif case == "slvt":
    # every third logic cell on its SLVT twin
    cells = [inst for inst in block.getInsts() if physical.is_logic_cell(inst)]
    db = block.getDataBase()
    for inst in cells[::3]:
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
        if twin is not None:
            inst.swapMaster(twin)

elif case == "chain_length":
    # chain 0 continued into chain 1
    output = chain_end(0)
    net = output.getNet()
    output.disconnect()
    start = chain_start(1)
    start.disconnect()
    start.connect(net)

elif case == "chain_domain":
    # the first flop of the first own chain moved onto the clock of a chain in another domain
    starts = {}
    for term in block.getBTerms():
        found = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
        flops = [t for t in physical.through_repeaters(term.getNet()) if found and term.getNet()
                 and not isinstance(t, odb.dbBTerm) and t.getMTerm().getName() == "SI"] if found else []
        if flops:
            starts[int(found.group(1))] = flops[0].getInst()
    roots = {index: physical.clock_root(inst) for index, inst in starts.items()}
    first = min(starts)
    other = next(index for index in sorted(starts) if roots[index] != roots[first])
    clock = starts[first].findITerm("CLK")
    clock.disconnect()
    clock.connect(starts[other].findITerm("CLK").getNet())

elif case == "chain_route":
    # scan_in[0] wired to the second partition
    port = block.findBTerm("scan_in[0]")
    wrong = block.findInst("u_dec1").findITerm("scan_in[0]")
    right = block.findInst("u_dec0").findITerm("scan_in[0]")
    net, other = port.getNet(), wrong.getNet()
    right.disconnect()
    wrong.disconnect()
    wrong.connect(net)
    right.connect(other)

elif case == "trunk":
    # a long M2 detour on the clock root net
    net = block.findBTerm("clk").getNet()
    box = block.getDieArea()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.getDB().getTech().findLayer("M2"), "ROUTED")
    y = box.yMin() + box.dy() // 2
    for _ in range(4):
        encoder.addPoint(box.xMin() + dbu, y)
        encoder.addPoint(box.xMax() - dbu, y)
    encoder.end()

else:
    sys.exit(f"unknown case {case}")

design.writeDb(bad)
print(f"{case}: {bad} written from {good}")
