"""Base matrix of the Lengthwise-BHS code, table legality and the read schedule."""

import itertools
import random
from functools import lru_cache

import numpy as np

Z = 80
LAYERS = 12
COLUMNS = 116
WEIGHT = 4
N = Z * COLUMNS
LAYER_LENGTHS = (39,) * 8 + (38,) * 4
LATENCY = 6
MIN_LAYER = 36
MAX_LAYER = 56
MAX_CIRCULANTS = 512
SEED = 20261219


# Column layer sets
def _layer_patterns():
    patterns = []
    for layers in itertools.combinations(range(LAYERS), WEIGHT):
        gaps = [(layers[(i + 1) % WEIGHT] - layers[i]) % LAYERS for i in range(WEIGHT)]
        if min(gaps) >= 2:
            patterns.append(layers)
    return patterns


def _assign_layers(rng, lengths=LAYER_LENGTHS):
    patterns = _layer_patterns()
    columns = [rng.choice(patterns) for _ in range(COLUMNS)]
    degree = [0] * LAYERS
    for layers in columns:
        for layer in layers:
            degree[layer] += 1

    def cost(deg):
        return sum(abs(d - t) for d, t in zip(deg, lengths))

    current = cost(degree)
    while current:
        c = rng.randrange(COLUMNS)
        candidate = rng.choice(patterns)
        trial = list(degree)
        for layer in columns[c]:
            trial[layer] -= 1
        for layer in candidate:
            trial[layer] += 1
        trial_cost = cost(trial)
        if trial_cost <= current:
            columns[c] = candidate
            degree = trial
            current = trial_cost
    return columns


# Shifts without 4-cycles
def _assign_shifts(rng, columns):
    used = {pair: set() for pair in itertools.combinations(range(LAYERS), 2)}
    shifts = []
    for layers in columns:
        for _ in range(10000):
            shift = {layer: rng.randrange(Z) for layer in layers}
            differences = [((a, b), (shift[a] - shift[b]) % Z)
                           for a, b in itertools.combinations(layers, 2)]
            if all(d not in used[pair] for pair, d in differences):
                for pair, d in differences:
                    used[pair].add(d)
                shifts.append(shift)
                break
        else:
            raise RuntimeError("no 4-cycle-free shift found")
    return shifts


# Stall-free layer order
def bubble(length, following, wrap=False):
    """Cycles between two layers' reads. Across the iteration end the next
    iteration's first write-back must also come after the stop decision, one
    cycle later than the write port alone needs."""
    if wrap:
        return length - following + 1 if length >= following else 0
    return max(0, length - following)


def layer_starts(lengths):
    """First-read cycle of each layer in a stall-free iteration, and the period."""
    starts = []
    t = 0
    for layer, length in enumerate(lengths):
        starts.append(t)
        following = lengths[(layer + 1) % len(lengths)]
        t += length + bubble(length, following, layer == len(lengths) - 1)
    return starts, t


def read_margins(table, latency=LATENCY):
    """Slack in cycles of every read behind the write-back it depends on, steady state.

    A read at cycle t of a column whose last write-back is at cycle w has margin
    t - w - 1, so a negative margin is a stall.
    """
    lengths = [len(layer) for layer in table]
    starts, period = layer_starts(lengths)
    where = {}
    for layer, circulants in enumerate(table):
        for position, (column, _) in enumerate(circulants):
            where.setdefault(column, []).append((layer, position))
    margins = []
    for column, places in where.items():
        for i, (layer, position) in enumerate(places):
            previous_layer, previous_position = places[i - 1]
            write = (starts[previous_layer] + lengths[previous_layer] - 1
                     + latency + previous_position)
            if i == 0:
                write -= period
            read = starts[layer] + position
            margins.append(read - write - 1)
    return margins


def _order_layers(rng, columns, shifts):
    phase = [rng.random() for _ in range(COLUMNS)]
    table = []
    for layer in range(LAYERS):
        members = [c for c in range(COLUMNS) if layer in columns[c]]
        members.sort(key=lambda c: phase[c])
        table.append([(c, shifts[c][layer]) for c in members])

    def score(t):
        margins = read_margins(t)
        low = min(margins)
        return (low, -margins.count(low))

    best = score(table)
    for _ in range(3000):
        layer = rng.randrange(LAYERS)
        i = rng.randrange(len(table[layer]))
        j = rng.randrange(len(table[layer]))
        if i == j:
            continue
        row = table[layer]
        row[i], row[j] = row[j], row[i]
        trial = score(table)
        if trial >= best:
            best = trial
        else:
            row[i], row[j] = row[j], row[i]
    return table


@lru_cache(maxsize=None)
def _default_table():
    rng = random.Random(SEED)
    columns = _assign_layers(rng)
    shifts = _assign_shifts(rng, columns)
    table = _order_layers(rng, columns, shifts)
    return tuple(tuple(layer) for layer in table)


def default_table():
    """The project's base matrix: 12 layers of (column, shift) in schedule order."""
    return [list(layer) for layer in _default_table()]


# Legality
def legal(table):
    """Reasons why a table is not legal; an empty list means legal."""
    reasons = []
    if len(table) != LAYERS:
        reasons.append(f"{len(table)} layers instead of {LAYERS}")
    total = sum(len(layer) for layer in table)
    if total > MAX_CIRCULANTS:
        reasons.append(f"{total} circulants, more than {MAX_CIRCULANTS}")
    weight = [0] * COLUMNS
    for index, layer in enumerate(table):
        if not MIN_LAYER <= len(layer) <= MAX_LAYER:
            reasons.append(f"layer {index} has {len(layer)} circulants, "
                           f"outside {MIN_LAYER}..{MAX_LAYER}")
        seen = set()
        for column, shift in layer:
            if not 0 <= column < COLUMNS:
                reasons.append(f"layer {index} column {column} out of range")
                continue
            if not 0 <= shift < Z:
                reasons.append(f"layer {index} column {column} shift {shift} out of range")
            if column in seen:
                reasons.append(f"layer {index} has column {column} twice")
            else:
                weight[column] += 1
            seen.add(column)
    for column, count in enumerate(weight):
        if not 1 <= count <= WEIGHT:
            reasons.append(f"column {column} in {count} layers")
    return reasons


def four_cycles(table):
    """Pairs of circulant pairs that close a 4-cycle (empty for a good code)."""
    shift_of = {}
    for layer, circulants in enumerate(table):
        for column, shift in circulants:
            shift_of[(layer, column)] = shift
    found = []
    for a, b in itertools.combinations(range(len(table)), 2):
        common = sorted({c for c, _ in table[a]} & {c for c, _ in table[b]})
        seen = {}
        for column in common:
            difference = (shift_of[(a, column)] - shift_of[(b, column)]) % Z
            if difference in seen:
                found.append((a, b, seen[difference], column))
            seen[difference] = column
    return found


def shares_neighbour_columns(table):
    """Pairs of cyclically consecutive layers that share a column."""
    pairs = []
    for layer in range(len(table)):
        following = (layer + 1) % len(table)
        common = {c for c, _ in table[layer]} & {c for c, _ in table[following]}
        if common:
            pairs.append((layer, following, sorted(common)))
    return pairs


# Read schedule
def schedule_cycles(table, iterations=4, latency=LATENCY):
    """Cycles of each iteration and the number of stall cycles over all iterations.

    Reads issue one per cycle in schedule order. A layer whose last read is at
    cycle t writes its circulant at position p back at t + latency + p, and where
    a layer is longer than the next the next one starts that many cycles later
    (see bubble).
    A read waits until the last write-back of its column is at an earlier cycle.
    Iteration i's figure is the spacing of the last write-backs of layer 11 in
    iterations i - 1 and i, and iteration 1 counts from its first read.
    """
    lengths = [len(layer) for layer in table]
    last_write = {}
    stalls = 0
    t = -1
    previous_length = None
    ends = []
    for _ in range(iterations):
        for layer, circulants in enumerate(table):
            earliest = t + 1
            if previous_length is not None:
                earliest += bubble(previous_length, lengths[layer], layer == 0)
            for column, _ in circulants:
                ready = last_write.get(column, -1) + 1
                issue = max(earliest, ready)
                stalls += issue - earliest
                t = issue
                earliest = t + 1
            for position, (column, _) in enumerate(circulants):
                last_write[column] = t + latency + position
            previous_length = lengths[layer]
        ends.append(t + latency + lengths[-1] - 1)
    cycles = [ends[0] + 1] + [b - a for a, b in zip(ends, ends[1:])]
    return cycles, stalls


# Parity-check structure
def check_indices(layer):
    """Codeword bit of lane r of every circulant in a layer, shape (len, 80)."""
    lanes = np.arange(Z)
    return np.array([Z * column + (lanes + shift) % Z for column, shift in layer],
                    dtype=np.int64).reshape(len(layer), Z)


def syndrome(table, hard):
    """Check parities, shape (layers, 80), of hard decisions (0/1 per bit)."""
    hard = np.asarray(hard, dtype=np.uint8)
    return np.array([np.bitwise_xor.reduce(hard[check_indices(layer)], axis=0)
                     for layer in table], dtype=np.uint8)


def last_in_iteration(table):
    """Per layer, per position: whether this is the column's highest layer."""
    highest = {}
    for layer, circulants in enumerate(table):
        for column, _ in circulants:
            highest[column] = layer
    return [[highest[column] == layer for column, _ in circulants]
            for layer, circulants in enumerate(table)]


# Text form
def format_table(table):
    lines = []
    for layer, circulants in enumerate(table):
        entries = " ".join(f"{column}:{shift}" for column, shift in circulants)
        lines.append(f"layer {layer} {len(circulants)}: {entries}")
    return "\n".join(lines) + "\n"


def parse_table(text):
    table = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        _, entries = line.split(":", 1)
        layer = []
        for entry in entries.split():
            column, shift = entry.split(":")
            layer.append((int(column), int(shift)))
        table.append(layer)
    return table
