# Shared pieces of the physical checks: database, verdict line and netlist tracing

import os
import re
import sys
import traceback

import odb
from openroad import Design, Tech

FILL = ("FILLER", "DECAP")
TAP = "TAPCELL"
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
FLOP = re.compile(r"(DFF|SDF)")
SCAN_FLOP = re.compile(r"SDF")

_sessions = []


class Check:
    def __init__(self, name):
        self.name = name
        self.details = []

    def detail(self, text):
        self.details.append(text)

    def finish(self, ok, figure):
        print(f"CHECK {self.name} {'PASS' if ok else 'FAIL'} {figure}")
        for line in self.details:
            print(f"  {line}")
        sys.stdout.flush()
        sys.exit(0 if ok else 1)

    def fail(self, reason):
        self.finish(False, reason)


def arguments():
    return sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]


def run(name, body):
    """Runs body(check); anything it cannot read or compute is a failure."""
    check = Check(name)
    try:
        body(check)
    except SystemExit:
        raise
    except Exception as error:
        check.detail(traceback.format_exc().strip().splitlines()[-1])
        check.fail(f"could not run: {error}")
    check.fail("ended without a verdict")


def open_block(check, path):
    if not os.path.isfile(path):
        check.fail(f"no database {path}")
    # The Tech and Design objects must outlive the block, or the session crashes
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    _sessions.append((tech, design))
    block = design.getBlock()
    if block is None:
        check.fail(f"no block in {path}")
    return block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def polygon_area(points):
    """Shoelace area of a polygon given as (x, y) pairs."""
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def core_area(block):
    """Core area in um2 over the core polygon, so an L-shaped core counts right."""
    points = [(um(block, p.getX()), um(block, p.getY())) for p in block.getCoreAreaPolygon().getPoints()]
    return polygon_area(points)


def occupied_area(block):
    """Cell (with taps) and macro areas in um2; fillers and decaps take no part."""
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(block, master)
        elif not master.getName().startswith(FILL):
            cells += master_area(block, master)
    return cells, macros


def is_logic_cell(inst):
    """A standard cell that does logic: no macro, tap, filler or decap."""
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(FILL + (TAP,))


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def through_repeaters(net, limit=4096):
    """Input pins (and output ports) reached from a net through buffers and inverters."""
    found = []
    nets = [net] if net is not None else []
    seen = set()
    while nets and len(seen) < limit:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(term)
        for term in loads(net):
            inst = term.getInst()
            if not inst.getMaster().isBlock() and REPEATER.match(inst.getMaster().getName()):
                nets += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            else:
                found.append(term)
    return found


def clock_root(inst, pin="CLK"):
    """Where a register's clock comes from, through repeaters and clock gates."""
    term = inst.findITerm(pin)
    for _ in range(256):
        net = term.getNet() if term else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        if CLOCK_GATE.match(name):
            term = cell.findITerm("CLK")
        elif REPEATER.match(name):
            term = cell.findITerm("A")
        else:
            return f"{cell.getName()}/{source.getMTerm().getName()}"
    return None
