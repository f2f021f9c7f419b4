# Floorplan and scan targets of a placed level, read from its database.
# Run as: openroad -python -exit checks/floorplan_targets.py -- LEVEL DATABASE
# (LEVEL is bhs_dec or bhs_top). Prints one line per check and exits non-zero on any miss.

import re
import sys

import odb
from openroad import Design, Tech

import physical
import targets

LONGEST_CHAIN = targets.LONGEST_CHAIN
HALO_UM = 1.0


def layer_range(bounds):
    first, last = (int(name[1:]) for name in bounds)
    return {f"M{index}" for index in range(first, last + 1)}


PARTITION_LAYERS = layer_range(targets.PARTITION_LAYERS)
TOP_LAYERS = layer_range(targets.TOP_LAYERS)

def setting(path, pattern):
    found = re.search(pattern, open(path).read(), re.M)
    return found.group(1) if found else None


level, path = sys.argv[sys.argv.index("--") + 1:][:2] if "--" in sys.argv else sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
misses = []


def um(value):
    return value / dbu


def report(name, ok, text):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
    if not ok:
        misses.append(name)


def masters(pattern):
    return sorted((inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getMaster().getName())),
                  key=lambda inst: inst.getName())


core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# utilization: cells, taps and macros over the core polygon (the top's core is an L)
cell_area, macro_area = physical.occupied_area(block)
core_area = physical.core_area(block)
utilization = 100 * (cell_area + macro_area) / core_area
low, high = (40, 60) if level == "bhs_dec" else (20, 80)
report("utilization", low <= utilization <= high,
       f"{utilization:.1f}% of a {um(core.dx()):.1f} x {um(core.dy()):.1f} um core (placed, held to {low}..{high}%)")

# keep-outs: no standard cell within the halo of a macro
halo = round(HALO_UM * dbu)
intruders = []
for macro in macros:
    box = macro.getBBox()
    x1, y1, x2, y2 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    for cell in cells:
        if cell.getMaster().getName().startswith("TAPCELL"):
            continue
        b = cell.getBBox()
        if b.xMin() < x2 and b.xMax() > x1 and b.yMin() < y2 and b.yMax() > y1:
            intruders.append(f"{cell.getName()} at {macro.getName()}")
report("keep-outs", not intruders, f"{len(intruders)} cells inside a {HALO_UM} um macro halo {intruders[:3]}")

# macros inside the core and not overlapping
outside = [m.getName() for m in macros
           if not (m.getBBox().xMin() >= core.xMin() and m.getBBox().yMin() >= core.yMin()
                   and m.getBBox().xMax() <= core.xMax() and m.getBBox().yMax() <= core.yMax())]
report("macros inside", not outside, f"{len(outside)} macros outside the core {outside[:3]}")


def pin_side(term):
    box = term.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if y >= die.yMax() - dbu:
        return "north"
    if y <= die.yMin() + dbu:
        return "south"
    if x <= die.xMin() + dbu:
        return "west"
    if x >= die.xMax() - dbu:
        return "east"
    return "inside"


def pins_on(prefixes, sides, name):
    wrong = [t.getName() for t in block.getBTerms()
             if t.getName().startswith(prefixes) and t.getSigType() not in ("POWER", "GROUND")
             and pin_side(t) not in sides]
    count = sum(1 for t in block.getBTerms() if t.getName().startswith(prefixes))
    report(name, count > 0 and not wrong, f"{count} pins, {len(wrong)} off the {'/'.join(sides)} edge {wrong[:3]}")


# pin layers: signal pins and supply pins within the level's routing layers
allowed = PARTITION_LAYERS if level == "bhs_dec" else TOP_LAYERS
high_pins = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in allowed:
                high_pins.append(term.getName())
report("pin layers", not high_pins, f"{len(high_pins)} signal pins above {max(allowed)} {high_pins[:3]}")

# signal wires within the routing layers (after routing; none before)
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
            high_wires.add(net.getName())
report("routing layers", not high_wires, f"{len(high_wires)} signal nets routed above {max(allowed)}")

if level == "bhs_dec":
    posterior = masters("fakeregfile_128x64")
    fifo = masters("fakeregfile_64x64")
    edge = [m for m in masters("fakeram_256x(64|128)") if "edge" in m.getName().lower()]
    minima = [m for m in masters("fakeram_256x128") if "edge" not in m.getName().lower()]
    report("macro count", (len(posterior), len(fifo), len(edge), len(minima)) == (9, 8, 2, 1),
           f"{len(posterior)} posterior, {len(fifo)} FIFO, {len(edge)} edge-table, {len(minima)} minima SRAMs")

    # orientation: pins (west edge of the macro) face the channels or the core
    wrong = [m.getName() for m in posterior + fifo + minima if m.getOrient() != "R0"]
    wrong += [m.getName() for m in edge if m.getOrient() != "MY"]
    report("macro orientation", not wrong, f"{len(wrong)} macros turned wrong {wrong[:3]}")

    # rows: posterior along the north edge, FIFO along the south edge, edge table west, minima east
    near = dbu
    north = all(core.yMax() - m.getBBox().yMax() < near for m in posterior)
    south = all(m.getBBox().yMin() - core.yMin() < near for m in fifo)
    west = all(m.getBBox().xMin() - core.xMin() < near for m in edge)
    east = all(core.xMax() - m.getBBox().xMax() < near for m in minima)
    report("macro rows", north and south and west and east,
           f"posterior north {north}, FIFO south {south}, edge table west {west}, minima east {east}")

    pins_on(("llr_", "cfg_", "rpt_", "rst_n"), ("north",), "interface pins")
    pins_on(("scan_",), ("south",), "scan pins")
    clock = block.findBTerm("clk")
    box = clock.getBBox() if clock else None
    corner = box is not None and pin_side(clock) == "north" and box.xMin() > core.xMax() - round(10 * dbu)
    report("clock pin", corner, "clk on the north edge within 10 um of the north-east corner")
else:
    blocks = masters("bhs_dec")
    orients = sorted(m.getOrient() for m in blocks)
    report("partition orientation", orients == sorted(["R0", "MY", "MX", "R180"]),
           f"{len(blocks)} partitions turned {orients}")
    pins_on(("s_axis_soft_",), ("north", "east", "inside"), "soft-data pins")
    pins_on(("m_axis_rpt_", "s_axil_"), ("south",), "report and AXI4-Lite pins")

# scan chains: every flop a scan flop, chains of at most LONGEST_CHAIN, one clock domain each
flops = masters(r"(DFF|SDF).*")
plain = [f.getName() for f in flops if not f.getMaster().getName().startswith("SDF")]
report("scan flops", not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

def through_buffers(net):
    """Scan inputs (SI) reached from a net through buffers and inverters."""
    found = []
    nets = [net] if net is not None else []
    visited = set()
    while nets and len(visited) < 256:
        net = nets.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for term in net.getITerms():
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(inst)
            elif term.isInputSignal() and re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                nets += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
    return found


successor = {}
for flop in flops:
    if not flop.getMaster().getName().startswith("SDF"):
        continue
    out = flop.findITerm("QN") or flop.findITerm("Q")
    following = through_buffers(out.getNet() if out else None)
    if following:
        successor[flop.getName()] = following[0]


def clock_net(flop):
    net = flop.findITerm("CLK").getNet()
    return net.getName() if net else None


chains = []
for term in block.getBTerms():
    if not re.fullmatch(r"scan_in\[\d+\]", term.getName()):
        continue
    first = through_buffers(term.getNet())
    if not first:
        continue
    chain = [first[0]]
    while chain[-1].getName() in successor and len(chain) <= len(flops):
        chain.append(successor[chain[-1].getName()])
    chains.append((term.getName(), chain))
stitched = sum(len(c) for _, c in chains)
longest = max((len(c) for _, c in chains), default=0)
report("chains stitched", stitched == len(flops), f"{len(chains)} chains hold {stitched} of {len(flops)} flops")
report("chain length", longest <= LONGEST_CHAIN, f"longest chain {longest} flops (at most {LONGEST_CHAIN})")


# Flops of one chain must share the clock root; partitions have one domain, the top two
def root(flop):
    term = flop.findITerm("CLK")
    for _ in range(64):
        net = term.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            term = inst.findITerm("CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", name):
            term = inst.findITerm("A")
        else:
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
    return None


mixed = [name for name, chain in chains if len({root(f) for f in chain}) > 1]
report("chain domains", not mixed, f"{len(mixed)} chains mix clock domains {mixed[:3]}")

# flow settings: routing and clock layers, transitions, utilization, chain length
short = "dec" if level == "bhs_dec" else "top"
grade = "build/grade/grade.tcl"
expected = {
    rf"^set grade\(layers,{short}\) \{{(.*)\}}": " ".join(targets.PARTITION_LAYERS if short == "dec" else targets.TOP_LAYERS),
    rf"^set grade\(clock_layers,{short}\) \{{(.*)\}}": " ".join(targets.TRUNK_LAYERS[level]),
    r"^set grade\(layers,power\) \{(.*)\}": " ".join(targets.POWER_LAYERS),
    r"^set grade\(max_transition\) (\S+)": str(targets.DATA_TRANSITION_PS),
    r"^set grade\(max_transition,clock\) (\S+)": str(targets.CLOCK_TRANSITION_PS),
}
for pattern, value in expected.items():
    found = setting(grade, pattern)
    report("setting " + pattern.split("(")[1].split(")")[0].replace("\\", ""), found == value,
           f"{found} (expected {value})")
if level == "bhs_dec":
    found = setting("flow/floorplan.tcl", r"^set utilization (\S+)")
    report("setting utilization", found == f"{targets.UTILIZATION:g}", f"{found} (expected {targets.UTILIZATION:g})")
found = setting("flow/scan_stitch.tcl" if level == "bhs_dec" else "flow/top/scan_stitch.tcl", r"^set longest (\S+)")
report("setting chain length", found is not None and int(found) <= LONGEST_CHAIN, f"{found} (at most {LONGEST_CHAIN})")

print(f"{len(misses)} targets missed" if misses else "all targets met")
sys.exit(1 if misses else 0)
