"""Top-level statistics: histogram, trajectories, fitted shifts, block scores and ranking."""

from dataclasses import dataclass, field

from model import decoder

OFFSETS = 8
RANKED = 16
NOT_RANKED = 31
FAILED_WEIGHT = 1024

ACTION_KEEP = 0
ACTION_REFRESH = 1
ACTION_RETIRE = 2


def make_tag(wordline, offset, index):
    return (wordline & 0xFF) | ((offset & 7) << 8) | ((index & 15) << 11)


def split_tag(tag):
    return tag & 0xFF, (tag >> 8) & 7, (tag >> 11) & 15


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


@dataclass
class Record:
    corrected: int = 0
    done: int = 0
    failed: int = 0
    highest: int = 0

    def word(self):
        return self.corrected | (self.done << 16) | (self.failed << 20) | (self.highest << 24)


def histogram_update(record, status, iterations, corrected):
    return Record(saturate(record.corrected + corrected, 16),
                  saturate(record.done + 1, 4),
                  saturate(record.failed + (status != decoder.STATUS_SUCCESS), 4),
                  max(record.highest, iterations))


def trajectory_update(fields, iteration, unsat):
    """Iteration-end unsat into its 16-bit field and every later one (iterations 1..4)."""
    fields = list(fields)
    if 1 <= iteration <= 4:
        for k in range(iteration - 1, 4):
            fields[k] = unsat & 0xFFFF
    return fields


def trajectory_word(fields):
    return fields[0] | (fields[1] << 16) | (fields[2] << 32) | (fields[3] << 48)


@dataclass
class Fit:
    errors: list
    best: int
    quarter: int
    shift: int
    failed: int

    def word(self):
        return ((self.shift & 0x3F) | (self.best << 6)
                | (saturate(self.errors[self.best], 24) << 32) | (saturate(self.failed, 8) << 56))


def fit(records):
    """Argmin over the offsets and the quarter-step refinement."""
    errors = [r.corrected + FAILED_WEIGHT * r.failed for r in records]
    best = errors.index(min(errors))
    quarter = 0
    if 0 < best < OFFSETS - 1:
        d = 2 * (errors[best - 1] + errors[best + 1] - 2 * errors[best])
        if d != 0:
            n = errors[best - 1] - errors[best + 1]
            k = 2 if 8 * abs(n) >= 3 * d else 1 if 8 * abs(n) >= d else 0
            quarter = k if n > 0 else -k
    return Fit(errors, best, quarter, 4 * best + quarter, sum(r.failed for r in records))


@dataclass
class Entry:
    block: int
    score: int


class RankedList:
    """The 16 worst blocks, highest score first.

    A block is placed after every entry whose score is greater or equal, so among
    equal scores the earlier entry stays ahead and is the one kept when the list
    is full. An update takes the block out and places it again the same way.
    """

    def __init__(self):
        self.entries = []

    def offer(self, block, score):
        """Rank position of the block after it is offered, or 31 when it is not ranked."""
        present = [i for i, e in enumerate(self.entries) if e.block == block]
        if present:
            del self.entries[present[0]]
        elif len(self.entries) == RANKED:
            if score <= self.entries[-1].score:
                return NOT_RANKED
            del self.entries[-1]
        position = sum(1 for e in self.entries if e.score >= score)
        self.entries.insert(position, Entry(block, score))
        return position

    def registers(self):
        """(RANK_BLOCK, RANK_SCORE) for k = 0..15."""
        values = []
        for k in range(RANKED):
            if k < len(self.entries):
                values.append(((1 << 31) | self.entries[k].block, self.entries[k].score))
            else:
                values.append((0, 0))
        return values


@dataclass
class Block:
    score: int = 0
    fitted: int = 0
    failed: int = 0
    retire: bool = False
    worst: int = None
    worst_error: int = -1
    worst_shift: int = 0


@dataclass
class Settings:
    """Block settings as the core samples them at a block's first beat."""

    codewords_per_read: int
    wordlines_per_block: int
    block_number: int
    refresh_threshold: int


class BlockWaits(Exception):
    """A new block's first beat offered before the previous block was scored."""


@dataclass
class Statistics:
    """State of the collector, fitter and ranker after a clear, fed with report words.

    Every codeword belongs to the block in which its first beat was taken, and a
    block starts at the first beat after a settings write or after construction
    (a core reset). A wordline's record belongs to the block of its first final
    report. The first final report of a later block clears its eight offsets
    before it is added, so a wordline used again by a later block holds that
    block's reports alone. A report of the record's own block adds to it, also
    after the block has been reported, and an extra report starts no second fit.
    Blocks that follow one another without a settings write share their records.
    A HIST window write belongs to the current block, or to the next one while
    its start is pending. A clear drops the codewords taken before it, and their
    reports change nothing but the count of codewords in flight. The fitted-shift
    word keeps the previous fit until the new one.

    Wordlines are fitted in the order their last final report arrives, and a
    block closes when its wordlines_per_block wordlines have been fitted. The
    four settings fields are the registers. A block uses the values sampled by
    start_codeword at its first beat.
    """

    codewords_per_read: int = 1
    wordlines_per_block: int = 256
    block_number: int = 0
    refresh_threshold: int = 0x10000
    active: Settings = None
    start_pending: bool = True
    in_flight: int = 0
    histogram: dict = field(default_factory=dict)
    trajectory: dict = field(default_factory=dict)
    fitted: dict = field(default_factory=dict)
    current_records: set = field(default_factory=set)
    next_records: set = field(default_factory=set)
    epoch: int = 0
    ranked: RankedList = field(default_factory=RankedList)
    block: Block = field(default_factory=Block)
    block_reports: list = field(default_factory=list)
    codewords_done: int = 0
    blocks_done: int = 0

    def __post_init__(self):
        if self.active is None:
            self.active = self.registers()

    def registers(self):
        return Settings(self.codewords_per_read, self.wordlines_per_block,
                        self.block_number, self.refresh_threshold)

    def write_settings(self, **values):
        """AXI4-Lite writes of block settings, which ask for a new block."""
        for name, value in values.items():
            if name not in Settings.__dataclass_fields__:
                raise KeyError(name)
            setattr(self, name, value)
        self.start_pending = True

    def scored(self):
        """Every codeword taken has been counted and no block is open in the ranker."""
        return self.in_flight == 0 and self.block.fitted == 0

    def start_codeword(self):
        """First beat of a codeword taken from the stream, which returns its clear epoch."""
        if self.start_pending:
            if not self.scored():
                raise BlockWaits(f"{self.in_flight} codewords in flight, "
                                 f"{self.block.fitted} wordlines of the open block fitted")
            self.active = self.registers()
            self.start_pending = False
            self.current_records = self.next_records
            self.next_records = set()
        self.in_flight += 1
        return self.epoch

    def clear(self):
        """Statistics clear: the codewords in flight stay counted, and their reports are dropped."""
        in_flight = self.in_flight
        settings = (self.codewords_per_read, self.wordlines_per_block, self.block_number,
                    self.refresh_threshold)
        active, start_pending, epoch = self.active, self.start_pending, self.epoch
        self.__init__(*settings, active=active, start_pending=start_pending)
        self.in_flight = in_flight
        self.epoch = epoch + 1

    def write_histogram(self, wordline, offset, record):
        """HIST window write, which makes the word the block's own."""
        self.records(wordline)[offset] = record
        self.current_records.add(wordline)
        if self.start_pending:
            self.next_records.add(wordline)

    def records(self, wordline):
        return self.histogram.setdefault(wordline, [Record() for _ in range(OFFSETS)])

    def take(self, word, epoch=None):
        """A report word of the codeword that start_codeword gave the epoch (None: the current one)."""
        fields = decoder.describe(word)
        wordline, offset, index = split_tag(fields["tag"])
        if epoch is not None and epoch != self.epoch:
            if fields["kind"] != "pass":
                self.in_flight = max(self.in_flight - 1, 0)
            return
        if fields["kind"] == "pass":
            if fields["layer"] == 11 and offset == 0 and index == 0:
                old = self.trajectory.get(wordline, [0, 0, 0, 0])
                self.trajectory[wordline] = trajectory_update(old, fields["iteration"], fields["unsat"])
            return
        if wordline not in self.current_records:
            self.histogram[wordline] = [Record() for _ in range(OFFSETS)]
            self.current_records.add(wordline)
        records = self.histogram[wordline]
        before = records[offset].done
        records[offset] = histogram_update(records[offset], fields["status"],
                                           fields["iterations"], fields["corrected"])
        self.codewords_done += 1
        self.in_flight = max(self.in_flight - 1, 0)

        # offset reaching its count completes the wordline
        wanted = self.active.codewords_per_read
        if before != wanted and records[offset].done == wanted and all(r.done >= wanted for r in records):
            self._fit(wordline)

    def _fit(self, wordline):
        result = fit(self.records(wordline))
        self.fitted[wordline] = result
        block = self.block
        error = result.errors[result.best]
        block.score = saturate(block.score + error, 32)
        block.fitted += 1
        block.failed = saturate(block.failed + result.failed, 16)
        block.retire |= self.records(wordline)[result.best].failed > 0
        if error > block.worst_error:
            block.worst = wordline
            block.worst_error = error
            block.worst_shift = result.shift
        if block.fitted == self.active.wordlines_per_block:
            self._close_block()

    def _close_block(self):
        block = self.block
        number = self.active.block_number
        rank = self.ranked.offer(number, block.score)
        if block.retire:
            action = ACTION_RETIRE
        elif block.score >= self.active.refresh_threshold:
            action = ACTION_REFRESH
        else:
            action = ACTION_KEEP
        first = ((number & 0xFFFF) << 48) | (block.score << 16) | (rank << 11) | (action << 9)
        second = ((block.worst << 56) | ((block.worst_shift & 0x3F) << 50)
                  | (block.fitted << 41) | (block.failed << 25))
        self.block_reports.append([first, second])
        self.blocks_done += 1
        self.block = Block()

    def histogram_word(self, wordline):
        """The 256-bit histogram word of a wordline, offset o in [32o +: 32]."""
        return sum(r.word() << (32 * o) for o, r in enumerate(self.records(wordline)))

    def trajectory_value(self, wordline):
        return trajectory_word(self.trajectory.get(wordline, [0, 0, 0, 0]))

    def fitted_word(self, wordline):
        return self.fitted[wordline].word() if wordline in self.fitted else 0
