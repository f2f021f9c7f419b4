"""Bit-exact layered offset min-sum decoder of one codeword, with its report words."""

from dataclasses import dataclass, field

import numpy as np

from model import code

LIMIT = 31
CHANNEL_LIMIT = 11
EXTRINSIC_LIMIT = 5
OFFSET = 1

STATUS_SUCCESS = 0
STATUS_FAILURE = 1
STATUS_TABLE_ERROR = 2


@dataclass(frozen=True)
class Limits:
    """Saturation of the channel LLRs at load and of the extrinsic magnitudes.

    With a column in at most four layers, 11 + 4 x 5 = 31, so sat31 never cuts a
    posterior and every posterior stays its channel LLR plus its extrinsics.
    """

    channel: int = CHANNEL_LIMIT
    extrinsic: int = EXTRINSIC_LIMIT


def sat31(x):
    return np.clip(x, -LIMIT, LIMIT)


def load_llr(llr, limits=Limits()):
    return np.clip(llr, -limits.channel, limits.channel)


def pass_word(tag, iteration, layer, corrected, unsat):
    return ((1 << 62) | ((tag & 0xFFFF) << 46) | (iteration << 43) | (layer << 39)
            | (corrected << 25) | (unsat << 15))


def final_word(tag, status, iterations, corrected, unsat):
    return ((2 << 62) | ((tag & 0xFFFF) << 46) | (status << 44) | (iterations << 41)
            | (corrected << 27) | (unsat << 17))


def describe(word):
    """Fields of a report word as a dict, for messages and tests."""
    kind = word >> 62
    tag = (word >> 46) & 0xFFFF
    if kind == 1:
        return {"kind": "pass", "tag": tag, "iteration": (word >> 43) & 7,
                "layer": (word >> 39) & 15, "corrected": (word >> 25) & 0x3FFF,
                "unsat": (word >> 15) & 0x3FF}
    if kind == 2:
        return {"kind": "final", "tag": tag, "status": (word >> 44) & 3,
                "iterations": (word >> 41) & 7, "corrected": (word >> 27) & 0x3FFF,
                "unsat": (word >> 17) & 0x3FF}
    return {"kind": "invalid", "word": word}


@dataclass
class Result:
    reports: list
    status: int
    iterations: int
    posterior: np.ndarray
    unsat_at_iteration_end: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)


def first_bad_layer(table):
    """Layer at which the decoder meets a table error in its first pass, or None.

    These are the breaches the decoder detects while reading: a column twice in
    one layer, a layer outside 36..56 circulants, or a table running past edge
    word 255.
    """
    total = 0
    for layer, circulants in enumerate(table):
        columns = [column for column, _ in circulants]
        total += len(circulants)
        if len(set(columns)) != len(columns):
            return layer
        if not code.MIN_LAYER <= len(circulants) <= code.MAX_LAYER:
            return layer
        if total > code.MAX_CIRCULANTS:
            return layer
    return None


def _check_decodable(table, llr, max_iterations):
    if len(table) != code.LAYERS:
        raise ValueError("the decoder reads exactly 12 layers")
    appearances = [0] * code.COLUMNS
    for circulants in table:
        for column, shift in circulants:
            if not (0 <= column < code.COLUMNS and 0 <= shift < code.Z):
                raise ValueError(f"circulant {column}:{shift} out of range")
            appearances[column] += 1
    if not all(1 <= count <= code.WEIGHT for count in appearances):
        raise ValueError("every column must appear 1 to 4 times")
    if llr.shape != (code.N,) or llr.min() < -LIMIT - 1 or llr.max() > LIMIT:
        raise ValueError("LLRs must be 9280 values in -32..31")
    if not 1 <= max_iterations <= 7:
        raise ValueError("maximum iterations must be 1..7")


def decode_detail(table, llr, tag=0, max_iterations=4, trace=False, limits=Limits()):
    """Decode with the full outcome.

    trace keeps the posteriors and every layer's current extrinsics after each
    layer pass.
    """
    llr = np.asarray(llr, dtype=np.int64)
    _check_decodable(table, llr, max_iterations)
    indices = [code.check_indices(circulants) for circulants in table]
    columns = [np.array([column for column, _ in circulants]) for circulants in table]
    lanes = np.arange(code.Z)
    channel = (llr < 0).reshape(code.COLUMNS, code.Z)
    posterior = load_llr(llr, limits)

    def layer_unsat(layer):
        hard = (posterior < 0).astype(np.uint8)
        return int(np.bitwise_xor.reduce(hard[indices[layer]], axis=0).sum())

    def corrected_sweep():
        return int(((posterior.reshape(code.COLUMNS, code.Z) < 0) != channel).sum())

    reports = []
    snapshots = []
    unsat = [layer_unsat(layer) for layer in range(code.LAYERS)]
    if sum(unsat) == 0:
        reports.append(final_word(tag, STATUS_SUCCESS, 0, 0, 0))
        return Result(reports, STATUS_SUCCESS, 0, posterior)

    bad_layer = first_bad_layer(table)
    extrinsic = [None] * code.LAYERS
    read_count = np.zeros(code.COLUMNS, dtype=np.int64)
    iteration_end = []
    for iteration in range(1, max_iterations + 1):
        for layer in range(code.LAYERS):
            if iteration == 1 and layer == bad_layer:
                reports.append(final_word(tag, STATUS_TABLE_ERROR, iteration, 0, 0))
                return Result(reports, STATUS_TABLE_ERROR, iteration, posterior,
                              iteration_end, snapshots)
            index = indices[layer]
            block = posterior.reshape(code.COLUMNS, code.Z)
            read_count[columns[layer]] = ((block[columns[layer]] < 0)
                                          != channel[columns[layer]]).sum(axis=1)

            # Prior and running minima
            old = 0 if iteration == 1 else extrinsic[layer]
            prior = sat31(posterior[index] - old)
            sign = prior < 0
            magnitude = np.abs(prior)
            first = magnitude.argmin(axis=0)
            minimum = magnitude[first, lanes]
            others = magnitude.copy()
            others[first, lanes] = LIMIT + 1
            second = np.minimum(others.min(axis=0), LIMIT)
            parity = np.bitwise_xor.reduce(sign, axis=0)

            # New extrinsic and posterior
            positions = np.arange(len(table[layer]))[:, None]
            chosen = np.where(positions == first[None, :], second, minimum)
            reduced = np.minimum(np.maximum(chosen - OFFSET, 0), limits.extrinsic)
            new = np.where(parity[None, :] ^ sign, -reduced, reduced)
            posterior[index] = sat31(prior + new)
            extrinsic[layer] = new

            # Pass report
            if layer < code.LAYERS - 1:
                unsat[layer] = layer_unsat(layer)
            else:
                unsat = [layer_unsat(k) for k in range(code.LAYERS)]
            reports.append(pass_word(tag, iteration, layer, int(read_count.sum()), sum(unsat)))
            if trace:
                snapshots.append((iteration, layer, posterior.copy(),
                                  [None if e is None else e.copy() for e in extrinsic]))

        total = sum(unsat)
        iteration_end.append(total)
        if total == 0:
            reports.append(final_word(tag, STATUS_SUCCESS, iteration, corrected_sweep(), 0))
            return Result(reports, STATUS_SUCCESS, iteration, posterior, iteration_end, snapshots)
    reports.append(final_word(tag, STATUS_FAILURE, max_iterations, corrected_sweep(), total))
    return Result(reports, STATUS_FAILURE, max_iterations, posterior, iteration_end, snapshots)


def decode(table, llr, tag=0, max_iterations=4, limits=Limits()):
    """Report words (64-bit integers) of one codeword, in the order they are sent."""
    return decode_detail(table, llr, tag, max_iterations, limits=limits).reports
