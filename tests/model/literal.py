"""Plain per-lane transcription of the decoding rules, to cross-check the model."""

from model import code


def sat31(x):
    return min(max(x, -31), 31)


def reduce_magnitude(m):
    return min(max(m - 1, 0), 5)


def decode(table, llr, tag, max_iterations):
    z = code.Z
    posterior = [min(max(int(v), -11), 11) for v in llr]
    channel = [int(v < 0) for v in llr]

    def hard(n):
        return int(posterior[n] < 0)

    def layer_unsat(layer):
        count = 0
        for r in range(z):
            parity = 0
            for column, shift in table[layer]:
                parity ^= hard(z * column + (r + shift) % z)
            count += parity
        return count

    def column_count(column):
        return sum(hard(z * column + b) ^ channel[z * column + b] for b in range(z))

    def pass_word(iteration, layer, corrected, unsat):
        return (1 << 62) | (tag << 46) | (iteration << 43) | (layer << 39) | (corrected << 25) | (unsat << 15)

    def final_word(status, iterations, corrected, unsat):
        return (2 << 62) | (tag << 46) | (status << 44) | (iterations << 41) | (corrected << 27) | (unsat << 17)

    unsat = [layer_unsat(layer) for layer in range(len(table))]
    if sum(unsat) == 0:
        return [final_word(0, 0, 0, 0)]
    minima = [None] * len(table)
    signs = [None] * len(table)
    counts = {}
    reports = []
    for iteration in range(1, max_iterations + 1):
        for layer, circulants in enumerate(table):
            for column, _ in circulants:
                counts[column] = column_count(column)
            new_minima = []
            new_signs = []
            priors = []
            for r in range(z):
                m1, m2, index, parity = 31, 31, 0, 0
                lane_priors = []
                lane_signs = []
                for p, (column, shift) in enumerate(circulants):
                    value = posterior[z * column + (r + shift) % z]
                    if iteration == 1:
                        old = 0
                    else:
                        om1, om2, oidx, opar = minima[layer][r]
                        mag = om2 if p == oidx else om1
                        old = -reduce_magnitude(mag) if opar ^ signs[layer][r][p] else reduce_magnitude(mag)
                    q = sat31(value - old)
                    sq = int(q < 0)
                    a = abs(q)
                    if a < m1:
                        m2, m1, index = m1, a, p
                    elif a < m2:
                        m2 = a
                    parity ^= sq
                    lane_priors.append(q)
                    lane_signs.append(sq)
                new_minima.append((m1, m2, index, parity))
                new_signs.append(lane_signs)
                priors.append(lane_priors)
            for r in range(z):
                m1, m2, index, parity = new_minima[r]
                for p, (column, shift) in enumerate(circulants):
                    mag = m2 if p == index else m1
                    e = -reduce_magnitude(mag) if parity ^ new_signs[r][p] else reduce_magnitude(mag)
                    posterior[z * column + (r + shift) % z] = sat31(priors[r][p] + e)
            minima[layer] = new_minima
            signs[layer] = new_signs
            if layer < len(table) - 1:
                unsat[layer] = layer_unsat(layer)
            else:
                unsat = [layer_unsat(k) for k in range(len(table))]
            reports.append(pass_word(iteration, layer, sum(counts.values()), sum(unsat)))
        if sum(unsat) == 0:
            reports.append(final_word(0, iteration, sum(column_count(c) for c in range(code.COLUMNS)), 0))
            return reports
    reports.append(final_word(1, max_iterations, sum(column_count(c) for c in range(code.COLUMNS)), sum(unsat)))
    return reports
