"""Soft-read channel and the mapping of 3-bit soft samples to LLRs."""

import numpy as np

from model import decoder

LLR_LIMIT = decoder.CHANNEL_LIMIT
DEFAULT_LLR = (11, 8, 5, 2, -2, -5, -8, -11)


def stored_llr(value):
    """LLR table entry as stored after a write of a 6-bit field (0..63 or -32..31)."""
    value = int(value) & 0x3F
    if value >= 32:
        value -= 64
    return min(max(value, -LLR_LIMIT), LLR_LIMIT)


def llr_from_samples(samples, table=DEFAULT_LLR):
    return np.asarray([stored_llr(v) for v in table], dtype=np.int64)[np.asarray(samples)]


def soft_samples(codeword, error_rate, seed, spread=0.35, flip_spread=0.25):
    """3-bit samples of a codeword read at one offset.

    Sample 0 is a strong 0 and 7 a strong 1. A correct bit lands on level m
    (0 strongest) with weight spread**m, a flipped bit with weight
    flip_spread**(3 - m), so flips mostly look weak.
    """
    rng = np.random.default_rng(seed)
    codeword = np.asarray(codeword, dtype=np.int64)
    flips = rng.random(codeword.size) < error_rate
    levels = np.arange(4)
    correct = spread ** levels
    flipped = flip_spread ** (3 - levels)
    level = np.where(flips,
                     rng.choice(4, size=codeword.size, p=flipped / flipped.sum()),
                     rng.choice(4, size=codeword.size, p=correct / correct.sum()))
    value = codeword ^ flips
    return np.where(value == 0, level, 7 - level)
