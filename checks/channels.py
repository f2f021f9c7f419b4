# Channel widths at the top: between the four partitions and from the north-east partition
# to the notch of the die.
# Run as: openroad -python -exit checks/channels.py -- DATABASE [--partition bhs_dec]

import argparse
import math

import physical
import targets


def gap(first, second):
    """Clear distance between two boxes given as (x1, y1, x2, y2), and its axis."""
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    if dx and dy:
        return math.hypot(dx, dy), "xy"
    return (dx, "x") if dx else (dy, "y")


def check_channels(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--partition", default="bhs_dec")
    args = parser.parse_args(physical.arguments())

    block = physical.open_block(check, args.database)
    um = lambda value: physical.um(block, value)
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.partition]
    if len(partitions) != targets.PARTITIONS:
        check.fail(f"{len(partitions)} instances of {args.partition}, expected {targets.PARTITIONS}")
    boxes = {}
    for inst in partitions:
        box = inst.getBBox()
        boxes[inst.getName()] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    # Array corners by position: south-west, south-east, north-west, north-east
    def centre(name):
        x1, y1, x2, y2 = boxes[name]
        return (x1 + x2) / 2, (y1 + y2) / 2

    by_y = sorted(boxes, key=lambda name: centre(name)[1])
    south = sorted(by_y[:2], key=lambda name: centre(name)[0])
    north = sorted(by_y[2:], key=lambda name: centre(name)[0])
    pairs = [(south[0], south[1]), (north[0], north[1]), (south[0], north[0]), (south[1], north[1])]
    channels = [(f"{a} to {b}", *gap(boxes[a], boxes[b])) for a, b in pairs]

    # The notch is the corner of the die's bounding box that the die polygon leaves out
    points = [(um(p.getX()), um(p.getY())) for p in block.getDieAreaPolygon().getPoints()]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        check.fail(f"die polygon with {len(points)} points has {len(inner)} inner corners, not one notch")
    notch_x, notch_y = inner[0]
    missing = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys)) if (x, y) not in points]
    if len(missing) != 1:
        check.fail(f"die polygon leaves out {len(missing)} corners of its bounding box")
    corner_x, corner_y = missing[0]
    notch = (min(notch_x, corner_x), min(notch_y, corner_y), max(notch_x, corner_x), max(notch_y, corner_y))
    channels.append((f"{north[1]} to the notch", *gap(boxes[north[1]], notch)))

    # At most the target, and at most the allowance below it
    low = targets.CHANNEL_UM - targets.CHANNEL_ALLOWANCE_UM
    wrong = []
    for name, width, axis in channels:
        ok = low - 1e-6 <= width <= targets.CHANNEL_UM + 1e-6
        check.detail(f"{name}: {width:.3f} um across {axis} ({'ok' if ok else 'off'})")
        if not ok:
            wrong.append(name)
    check.detail(f"target {low:.1f} to {targets.CHANNEL_UM:.1f} um")
    widths = [width for _, width, _ in channels]
    check.finish(not wrong, f"{min(widths):.3f}..{max(widths):.3f} um, {len(wrong)} of {len(channels)} channels off")


physical.run("channels", check_channels)
