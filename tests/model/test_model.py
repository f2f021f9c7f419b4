import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import channel, code, decoder, encoder, image, top  # noqa: E402

import literal  # noqa: E402
import numpy as np  # noqa: E402
import pytest  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def read_llrs(folder):
    beats = read_hex(folder / "llr.hex")
    llrs = []
    for k in range(len(beats) // 232):
        llr = np.zeros(code.N, dtype=np.int64)
        for b in range(232):
            for j in range(40):
                field = (beats[232 * k + b] >> (6 * j)) & 0x3F
                llr[40 * b + j] = field - 64 if field >= 32 else field
        llrs.append(llr)
    return llrs


def read_samples(folder):
    beats = read_hex(folder / "soft.hex")
    words = []
    for k in range(len(beats) // 232):
        samples = np.zeros(code.N, dtype=np.int64)
        for b in range(232):
            for j in range(40):
                samples[40 * b + j] = (beats[232 * k + b] >> (3 * j)) & 7
        words.append(samples)
    return words


@pytest.fixture(scope="module")
def table():
    return code.default_table()


# Code
def test_default_code_is_legal_and_four_cycle_free(table):
    assert code.legal(table) == []
    assert code.four_cycles(table) == []
    assert code.shares_neighbour_columns(table) == []
    assert [len(layer) for layer in table] == list(code.LAYER_LENGTHS)
    weights = np.bincount([c for layer in table for c, _ in layer], minlength=code.COLUMNS)
    assert (weights == 4).all()


def test_four_cycle_check_finds_a_planted_cycle(table):
    bad = [list(layer) for layer in table]
    for a, b in [(0, 2), (0, 3), (0, 4), (0, 5)]:
        common = sorted({c for c, _ in bad[a]} & {c for c, _ in bad[b]})
        if len(common) >= 2:
            break
    shift = {(layer, c): s for layer in (a, b) for c, s in bad[layer]}
    first, second = common[:2]
    wanted = (shift[(a, first)] - shift[(b, first)] + shift[(b, second)]) % code.Z
    bad[a] = [(c, wanted if c == second else s) for c, s in bad[a]]
    assert code.four_cycles(bad)


def test_default_code_never_stalls(table):
    cycles, stalls = code.schedule_cycles(table)
    assert stalls == 0
    assert cycles[1:] == [465, 465, 465]
    assert min(code.read_margins(table)) >= 2


def test_slow_table_stalls_as_committed():
    slow = code.parse_table((CASES / "code_slow" / "base_matrix.txt").read_text())
    assert code.legal(slow) == []
    cycles, stalls = code.schedule_cycles(slow)
    assert stalls > 0
    assert read_hex(CASES / "code_slow" / "cycles.hex") == [cycles[-1], cycles[0], stalls]


def test_committed_images_match_the_model(table):
    folder = CASES / "code_default"
    assert code.parse_table((folder / "base_matrix.txt").read_text()) == table
    edge = read_hex(folder / "edge.hex")
    assert edge == image.edge_words(table)
    assert image.parse_edge_words(edge) == table
    assert read_hex(folder / "spare.hex") == image.spare_words(table)


def test_spare_rows_hold_every_column_layers(table):
    spare = image.spare_words(table)
    places = {}
    for layer, circulants in enumerate(table):
        for column, shift in circulants:
            places.setdefault(column, []).append((layer, shift))

    def slots(field, count):
        found = []
        for k in range(count):
            slot = (field >> (12 * k)) & 0xFFF
            if slot >> 11:
                found.append(((slot >> 7) & 15, slot & 0x7F))
        return found

    for column in range(code.COLUMNS):
        field = spare[132 + (column >> 1)] >> (48 * (column & 1))
        assert slots(field, 4) == places[column]
    flags = code.last_in_iteration(table)
    writers = [(layer, column) for layer, circulants in enumerate(table)
               for (column, _), last in zip(circulants, flags[layer]) if last]
    assert len(writers) == code.COLUMNS
    for k, (layer, column) in enumerate(writers):
        field = spare[190 + k // 3] >> (36 * (k % 3))
        assert slots(field, 3) == [p for p in places[column] if p[0] != layer]


@pytest.mark.parametrize("breach, expected", [
    (lambda t: t[:11], "layers"),
    (lambda t: [t[0][:35]] + t[1:], "outside"),
    (lambda t: [t[0] + [(c, 0) for c in range(116) if c not in {x for x, _ in t[0]}][:18]] + t[1:], "outside"),
    (lambda t: [[t[0][0]] + t[0][:38]] + t[1:], "twice"),
    (lambda t: [[(116, 0)] + t[0][1:]] + t[1:], "out of range"),
    (lambda t: [[(t[0][0][0], 80)] + t[0][1:]] + t[1:], "out of range"),
    (lambda t: [t[0][1:] + [(t[1][0][0], 3)]] + t[1:], "in 5 layers"),
    (lambda t: [[(c, s) for c, s in layer if c != t[0][0][0]] for layer in t], "in 0 layers"),
    (lambda t: [layer + [(c, 0) for c in range(116) if c not in {x for x, _ in layer}][:5]
                for layer in t], "more than 512"),
])
def test_legality_rejects_each_kind(table, breach, expected):
    reasons = code.legal(breach([list(layer) for layer in table]))
    assert any(expected in reason for reason in reasons), reasons


def test_bubble_table_as_committed():
    bubble = code.parse_table((CASES / "code_bubble" / "base_matrix.txt").read_text())
    lengths = [len(layer) for layer in bubble]
    assert code.legal(bubble) == []
    assert lengths[4] - lengths[5] == 14 and lengths[11] > lengths[0]
    assert sum(lengths) <= 464
    cycles, stalls = code.schedule_cycles(bubble)
    assert stalls == 0
    assert cycles[1:] == [464 + 14 + lengths[11] - lengths[0] + 1] * 3
    assert read_hex(CASES / "code_bubble" / "cycles.hex") == [cycles[-1], cycles[0], stalls]


def test_wrap_bubble_leaves_the_default_and_slow_tables_alone(table):
    assert code.bubble(38, 39, wrap=True) == 0
    assert code.bubble(38, 38, wrap=True) == 1
    assert code.bubble(38, 36, wrap=True) == 3
    assert code.bubble(38, 36) == 2
    slow = code.parse_table((CASES / "code_slow" / "base_matrix.txt").read_text())
    assert len(table[11]) < len(table[0]) and len(slow[11]) < len(slow[0])


def test_committed_illegal_table_is_rejected():
    illegal = code.parse_table((CASES / "code_illegal" / "base_matrix.txt").read_text())
    reasons = code.legal(illegal)
    assert len(reasons) == 1 and "twice" in reasons[0]
    assert decoder.first_bad_layer(illegal) == 0


# Generator matrix
def test_generator_matrix_is_orthogonal_to_h(table):
    enc = encoder.default_encoder()
    assert enc.rank == 959 and enc.k == code.N - 959
    gt = enc.generator_transpose_packed()
    assert encoder.check_generator(table, gt)
    words = enc.random_codewords(np.random.default_rng(3), 4)
    assert not code.syndrome(table, words[0]).any()
    assert not any(code.syndrome(table, w).any() for w in words[1:])


def test_generator_check_fails_on_a_damaged_generator(table):
    gt = encoder.default_encoder().generator_transpose_packed().copy()
    gt[100, 0] ^= np.uint64(1)
    assert not encoder.check_generator(table, gt)


# Channel and LLR table
def test_saturation_of_minus_32():
    assert decoder.sat31(-32) == -31
    assert decoder.sat31(40) == 31
    assert channel.stored_llr(0x20) == -11
    assert channel.stored_llr(-32) == -11
    assert channel.stored_llr(-12) == -11
    assert channel.stored_llr(-11) == -11
    assert channel.stored_llr(11) == 11
    assert channel.stored_llr(31) == 11
    assert list(decoder.load_llr(np.array([-32, -31, -12, -11, 0, 11, 12, 31]))) == [-11, -11, -11, -11, 0, 11, 11, 11]
    assert list(channel.llr_from_samples(range(8))) == [11, 8, 5, 2, -2, -5, -8, -11]


# Decoder
def test_decoder_corrects_light_errors(table):
    rng = np.random.default_rng(11)
    word = encoder.default_encoder().random_codewords(rng, 1)[0]
    llr = np.where(word == 1, -10, 10)
    flips = rng.choice(code.N, size=30, replace=False)
    llr[flips] = np.where(word[flips] == 1, 2, -2)
    result = decoder.decode_detail(table, llr, tag=0x1234)
    assert result.status == decoder.STATUS_SUCCESS
    assert ((result.posterior < 0) == (word == 1)).all()
    final = decoder.describe(result.reports[-1])
    assert final == {"kind": "final", "tag": 0x1234, "status": 0,
                     "iterations": result.iterations, "corrected": 30, "unsat": 0}
    assert len(result.reports) == 12 * result.iterations + 1


def test_decoder_agrees_with_the_plain_transcription(table):
    folder = CASES / "dec_iter1"
    llr = read_llrs(folder)[0]
    tag = read_hex(folder / "tags.hex")[0]
    assert literal.decode(table, llr, tag, 4) == decoder.decode(table, llr, tag, 4)


# Unsatisfied-check count at the iteration end
def plain_layer_sums(table, llr, snapshots):
    """Sum of per-layer counts, each refreshed only by its own layer, at every layer 11."""
    def layer_count(layer, posterior):
        bits = (posterior < 0).astype(np.uint8)[code.check_indices(table[layer])]
        return int(np.bitwise_xor.reduce(bits, axis=0).sum())

    counts = [layer_count(layer, llr) for layer in range(code.LAYERS)]
    sums = []
    for iteration, layer, posterior, _ in snapshots:
        counts[layer] = layer_count(layer, posterior)
        if layer == code.LAYERS - 1:
            sums.append(sum(counts))
    return sums


def test_layer_11_reports_give_the_exact_syndrome_weight(table):
    checked = 0
    lagging = 0
    for k in range(24):
        rng = np.random.default_rng(500 + k)
        word = encoder.default_encoder().random_codewords(rng, 1)[0]
        rate = 0.006 + 0.001 * (k % 12)
        llr = channel.llr_from_samples(channel.soft_samples(word, rate, 600 + k))
        result = decoder.decode_detail(table, llr, 0, 4, trace=True)
        passes = [decoder.describe(w) for w in result.reports if w >> 62 == 1]
        ends = [(p, posterior) for p, (_, _, posterior, _) in zip(passes, result.snapshots)
                if p["layer"] == 11]
        plain = plain_layer_sums(table, llr, result.snapshots)
        assert len(ends) == len(plain) == result.iterations
        for (report, posterior), total in zip(ends, plain):
            exact = int(code.syndrome(table, (posterior < 0).astype(np.uint8)).sum())
            assert report["unsat"] == exact
            checked += 1
            lagging += total != exact
    assert checked >= 40
    assert lagging > 0


def test_committed_unsat_case_tells_the_sums_apart(table):
    folder = CASES / "dec_unsat"
    for llr in read_llrs(folder):
        result = decoder.decode_detail(table, llr, 0, 4, trace=True)
        plain = plain_layer_sums(table, llr, result.snapshots)
        exact = [decoder.describe(w)["unsat"] for w in result.reports
                 if w >> 62 == 1 and decoder.describe(w)["layer"] == 11]
        assert any(a != b for a, b in zip(plain, exact))


# Posteriors never clip
def posterior_mismatches(table, llr, limits):
    """Bits over all layer passes whose posterior is not the channel LLR plus the
    column's current extrinsics, and how many of them have the wrong sign."""
    indices = [code.check_indices(layer) for layer in table]
    result = decoder.decode_detail(table, llr, 0, 4, trace=True, limits=limits)
    mismatches = 0
    flipped = 0
    for _, _, posterior, extrinsics in result.snapshots:
        expected = decoder.load_llr(llr, limits)
        for index, messages in zip(indices, extrinsics):
            if messages is not None:
                expected[index] += messages
        mismatches += int((expected != posterior).sum())
        flipped += int(((expected < 0) != (posterior < 0)).sum())
    return mismatches, flipped, result


def strong_errors(seed, count):
    """LLRs of +-31 around a codeword with count strong errors."""
    rng = np.random.default_rng(seed)
    word = encoder.default_encoder().random_codewords(rng, 1)[0]
    llr = np.where(word == 1, -31, 31)
    flips = rng.choice(code.N, size=count, replace=False)
    llr[flips] = -llr[flips]
    return llr


@pytest.mark.parametrize("name", ["dec_random", "dec_iter4", "dec_workload", "dec_extreme"])
def test_posterior_is_channel_plus_extrinsics(table, name):
    for llr in read_llrs(CASES / name):
        assert posterior_mismatches(table, llr, decoder.Limits())[:2] == (0, 0)


def test_wide_limits_clip_posteriors_and_flip_bits(table):
    # With channel and extrinsic magnitudes up to 31 and 30, twelve strong errors
    # among saturated LLRs clip posteriors, flip bits whose messages sum to the
    # right sign, and the codeword fails. The limits of 11 and 5 decode it.
    llr = strong_errors(5, 12)
    mismatches, flipped, wide = posterior_mismatches(table, llr, decoder.Limits(31, 31))
    assert mismatches > 0 and flipped > 0
    assert wide.status == decoder.STATUS_FAILURE
    mismatches, flipped, kept = posterior_mismatches(table, llr, decoder.Limits())
    assert (mismatches, flipped) == (0, 0)
    assert kept.status == decoder.STATUS_SUCCESS


def test_table_error_report(table):
    illegal = code.parse_table((CASES / "code_illegal" / "base_matrix.txt").read_text())
    llr = read_llrs(CASES / "code_illegal")[0]
    words = decoder.decode(illegal, llr, tag=0xE001)
    assert [decoder.describe(w) for w in words] == [
        {"kind": "final", "tag": 0xE001, "status": 2, "iterations": 1, "corrected": 0, "unsat": 0}]


@pytest.mark.parametrize("name", sorted(p.name for p in CASES.glob("dec_*"))
                         + ["code_illegal", "code_slow", "code_bubble", "code_reduced"])
def test_committed_decoder_vectors_replay(table, name):
    folder = CASES / name
    if name.startswith("code_"):
        table = code.parse_table((folder / "base_matrix.txt").read_text())
    if name == "dec_staged":
        table = code.parse_table((CASES / "code_staged" / "base_matrix.txt").read_text())
    count = read_hex(folder / "count.hex")
    words = []
    for llr, tag in zip(read_llrs(folder), read_hex(folder / "tags.hex")):
        words.extend(decoder.decode(table, llr, tag, count[1]))
    assert words == read_hex(folder / "expect.hex")
    assert count[0] == len(read_hex(folder / "tags.hex")) and count[2] == len(words)


# Top-level statistics
def test_fit_quarter_steps():
    def records(errors):
        return [top.Record(corrected=e) for e in errors]
    assert top.fit(records([9, 5, 3, 3, 6, 8, 9, 9])).shift == 4 * 2 + 2
    assert top.fit(records([9, 6, 3, 4, 6, 8, 9, 9])).shift == 4 * 2 + 1
    assert top.fit(records([9, 5, 1, 5, 6, 8, 9, 9])).shift == 8
    assert top.fit(records([9, 2, 1, 9, 9, 9, 9, 9])).shift == 8 - 2
    assert top.fit(records([1, 2, 3, 4, 5, 6, 7, 8])).shift == 0
    failing = top.fit([top.Record(corrected=5, failed=1)] + records([30] * 7))
    assert failing.best == 1 and failing.errors[0] == 1029


def test_ranked_list_rules():
    ranked = top.RankedList()
    for block in range(16):
        assert ranked.offer(block, 100) == block
    assert ranked.offer(99, 100) == top.NOT_RANKED
    assert ranked.offer(98, 101) == 0
    assert 15 not in [e.block for e in ranked.entries]
    assert ranked.offer(3, 5) == 15
    assert len(ranked.entries) == 16
    assert ranked.offer(4, 100) == 14
    assert ranked.offer(98, 100) == 14
    assert [e.block for e in ranked.entries][:3] == [0, 1, 2]


def test_committed_top_block_replays(table):
    folder = CASES / "top_block"
    config = dict((v >> 32, v & 0xFFFFFFFF) for v in read_hex(folder / "config.hex"))
    stats = top.Statistics(1, config[0x10], config[0x14], config[0x1C])
    for samples, tuser in zip(read_samples(folder), read_hex(folder / "tuser.hex")):
        for word in decoder.decode(table, channel.llr_from_samples(samples), tuser):
            stats.take(word)
    assert [r.word() for w in (0, 1) for r in stats.records(w)] == read_hex(folder / "hist.hex")
    assert [stats.fitted_word(w) for w in (0, 1)] == read_hex(folder / "fit.hex")
    assert [stats.trajectory_value(w) for w in (0, 1)] == read_hex(folder / "traj.hex")
    assert [w for pair in stats.block_reports for w in pair] == read_hex(folder / "block.hex")


def test_block_settings_sampled_at_first_beat():
    def finals(stats, wordline, corrected):
        for offset in range(top.OFFSETS):
            tag = top.make_tag(wordline, offset, 0)
            stats.take(decoder.final_word(tag, decoder.STATUS_SUCCESS, 1, corrected + abs(offset - 3), 0))

    stats = top.Statistics(1, 1, 7, 1)
    for _ in range(top.OFFSETS):
        stats.start_codeword()
    stats.write_settings(block_number=8, wordlines_per_block=2, refresh_threshold=0xFFFFFFFF)
    with pytest.raises(top.BlockWaits):
        stats.start_codeword()
    finals(stats, 20, 40)
    assert stats.block_reports[0][0] >> 48 == 7
    assert (stats.block_reports[0][0] >> 16) & 0xFFFFFFFF == 40
    assert (stats.block_reports[0][0] >> 9) & 3 == top.ACTION_REFRESH

    # block 8 runs on its own settings, and a write in its middle holds the stream
    for _ in range(top.OFFSETS):
        stats.start_codeword()
    finals(stats, 21, 30)
    stats.write_settings(block_number=9)
    with pytest.raises(top.BlockWaits):
        stats.start_codeword()
    assert len(stats.block_reports) == 1 and stats.active.block_number == 8


def final_reports(stats, wordline, corrected, offsets=range(top.OFFSETS)):
    """One codeword a read at each offset, taken and then reported."""
    for offset in offsets:
        stats.start_codeword()
        tag = top.make_tag(wordline, offset, 0)
        stats.take(decoder.final_word(tag, decoder.STATUS_SUCCESS, 1 + offset % 3,
                                      corrected + 2 * abs(offset - 5), 0))


def reported_records(corrected, offsets=range(top.OFFSETS)):
    return [top.Record(corrected + 2 * abs(o - 5), 1, 0, 1 + o % 3) if o in offsets else top.Record()
            for o in range(top.OFFSETS)]


def histogram_value(records):
    return sum(r.word() << (32 * o) for o, r in enumerate(records))


def test_wordline_used_again_starts_its_record_again():
    stats = top.Statistics(1, 1, 7, 0x10000)
    final_reports(stats, 174, 40)
    first_fit = top.fit(reported_records(40))
    assert stats.fitted_word(174) == first_fit.word()

    # first report of the next block alone, fit kept
    stats.write_settings(block_number=8)
    final_reports(stats, 174, 25, [0])
    assert stats.histogram_word(174) == histogram_value(reported_records(25, [0]))
    assert stats.fitted_word(174) == first_fit.word()

    final_reports(stats, 174, 25, range(1, top.OFFSETS))
    records = reported_records(25)
    assert stats.histogram_word(174) == histogram_value(records)
    assert stats.fitted_word(174) == top.fit(records).word()
    assert stats.blocks_done == 2 and stats.codewords_done == 16
    assert [pair[0] >> 48 for pair in stats.block_reports] == [7, 8]
    assert [(pair[0] >> 16) & 0xFFFFFFFF for pair in stats.block_reports] == [40, 25]
    assert all(pair[1] >> 56 == 174 and (pair[1] >> 41) & 0x1FF == 1 for pair in stats.block_reports)


def test_reuse_without_settings_write_adds_to_the_record():
    stats = top.Statistics(1, 1, 7, 0x10000)
    final_reports(stats, 174, 40)
    final_reports(stats, 174, 25, [0])
    records = reported_records(40)
    records[0] = top.histogram_update(records[0], decoder.STATUS_SUCCESS, 1, 25 + 10)
    assert stats.histogram_word(174) == histogram_value(records)
    assert stats.blocks_done == 1 and stats.block.fitted == 0


def failed_report(stats, wordline, offset, index, corrected, epoch=None):
    tag = top.make_tag(wordline, offset, index)
    stats.take(decoder.final_word(tag, decoder.STATUS_FAILURE, 7, corrected, 40), epoch)


def test_late_report_adds_to_its_own_block():
    stats = top.Statistics(1, 1, 5, 0)
    final_reports(stats, 156, 12)
    stats.start_codeword()
    assert stats.blocks_done == 1
    stats.write_settings(block_number=6)
    with pytest.raises(top.BlockWaits):
        stats.start_codeword()

    # the extra codeword lands after block 5 was reported
    failed_report(stats, 156, 6, 1, 101)
    records = reported_records(12)
    records[6] = top.histogram_update(records[6], decoder.STATUS_FAILURE, 7, 101)
    assert stats.histogram_word(156) == histogram_value(records)
    assert stats.codewords_done == 9 and stats.blocks_done == 1

    final_reports(stats, 156, 3)
    assert stats.histogram_word(156) == histogram_value(reported_records(3))
    assert stats.fitted_word(156) == top.fit(reported_records(3)).word()
    assert stats.block_reports[1][0] >> 48 == 6
    assert (stats.block_reports[1][1] >> 25) & 0xFFFF == 0


def test_clear_drops_the_reports_of_codewords_in_flight():
    stats = top.Statistics(1, 1, 5, 0)
    epochs = [stats.start_codeword() for _ in range(top.OFFSETS)]
    for offset in range(4):
        failed_report(stats, 249, offset, 0, 300, epochs[offset])
    stats.clear()
    stats.write_settings(block_number=6)
    with pytest.raises(top.BlockWaits):
        stats.start_codeword()
    for offset in range(4, top.OFFSETS):
        failed_report(stats, 249, offset, 0, 300, epochs[offset])
    assert stats.codewords_done == 0 and stats.histogram_word(249) == 0

    final_reports(stats, 249, 8)
    assert stats.histogram_word(249) == histogram_value(reported_records(8))
    assert len(stats.block_reports) == 1 and stats.block_reports[0][0] >> 48 == 6
    assert (stats.block_reports[0][1] >> 25) & 0xFFFF == 0
    assert stats.fitted_word(249) == top.fit(reported_records(8)).word()


def test_window_write_before_the_first_beat_goes_to_the_next_block():
    stats = top.Statistics(1, 1, 7, 0x10000)
    final_reports(stats, 40, 10)
    stats.write_settings(block_number=8)
    preset = top.Record(500, 1, 0, 2)
    stats.write_histogram(41, 3, preset)
    final_reports(stats, 41, 20, [o for o in range(top.OFFSETS) if o != 3])
    records = reported_records(20)
    records[3] = preset
    assert stats.histogram_word(41) == histogram_value(records)
    assert stats.fitted_word(41) == top.fit(records).word()
    assert stats.blocks_done == 2
