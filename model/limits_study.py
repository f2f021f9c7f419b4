#!/usr/bin/env python3
"""Codeword failures of the default code under several LLR tables and message limits.

Prints the table quoted in the specification (Decoding arithmetic, Numbers). Each
point decodes the same 80 random codewords (seeds 1000 to 1079) read through
model.channel.soft_samples at four iterations. A codeword counts as failed when it
does not end with success on the transmitted word.
"""

from multiprocessing import Pool

import numpy as np

from model import channel, code, decoder, encoder

RATES = (0.010, 0.013, 0.016)
CODEWORDS = 80
SETTINGS = {
    "table (15, 10, 6, 2), limits 31 and 30": ((15, 10, 6, 2, -2, -6, -10, -15), (31, 31)),
    "table (7, 6, 4, 2), limits 7 and 6": ((7, 6, 4, 2, -2, -4, -6, -7), (7, 6)),
    "table (11, 8, 5, 2), limits 11 and 5": ((11, 8, 5, 2, -2, -5, -8, -11), (11, 5)),
}


def failed(job):
    rate, k, table, limits = job
    rng = np.random.default_rng(1000 + k)
    word = encoder.default_encoder().random_codewords(rng, 1)[0]
    samples = channel.soft_samples(word, rate, 2000 + k)
    llr = np.asarray(table, dtype=np.int64)[np.asarray(samples)]
    result = decoder.decode_detail(code.default_table(), llr, 0, 4,
                                   limits=decoder.Limits(*limits))
    decided = (result.posterior < 0).astype(np.int64)
    return int(result.status != decoder.STATUS_SUCCESS or not np.array_equal(decided, word))


def main():
    with Pool(4) as pool:
        for name, (table, limits) in SETTINGS.items():
            counts = []
            for rate in RATES:
                jobs = [(rate, k, table, limits) for k in range(CODEWORDS)]
                counts.append(sum(pool.map(failed, jobs)))
            print(name + ": " + ", ".join(f"{n} of {CODEWORDS} at {r}" for n, r in zip(counts, RATES)))


if __name__ == "__main__":
    main()
