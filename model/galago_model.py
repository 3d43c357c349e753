# Galago-IVTC reference model

import re
from pathlib import Path

import numpy as np

import test_pictures

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "galago_pkg.sv"


def read_search_width(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+SEARCH_WIDTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError(f"SEARCH_WIDTH not found in {path}")
    width = int(found.group(1))
    if width % 2 == 0 or not 25 <= width <= 41:
        raise RuntimeError(f"SEARCH_WIDTH {width} is not odd in 25 to 41")
    return width


SEARCH_WIDTH = read_search_width()

# Register addresses
ID, COMMIT, WIDTH, HEIGHT = 0x00, 0x01, 0x02, 0x03
COMB_T0, COMB_T1, COMB_T2, CLEAN_T, MOTION_T, LOCK = 0x04, 0x05, 0x06, 0x07, 0x08, 0x09
STATUS, ERRORS, CADENCE = 0x10, 0x11, 0x12

ID_VALUE = 0x4956
CONFIG_ADDRESSES = (WIDTH, HEIGHT, COMB_T0, COMB_T1, COMB_T2, CLEAN_T, MOTION_T, LOCK)
DEFAULTS = {WIDTH: 15, HEIGHT: 135, COMB_T0: 8, COMB_T1: 24, COMB_T2: 64,
            CLEAN_T: 12, MOTION_T: 24, LOCK: 0x0348}

# Error bits
PARITY, LINE_LENGTH, EARLY_SOF, NO_SOF = 0x1, 0x2, 0x4, 0x8

# Field command error codes. ERROR_ONE_BEAT and ERROR_TWO_BEATS end the error
# line with s_axis_tlast on pixel 0 and pixel 1, and send nothing more of the field.
ERROR_NONE, ERROR_SHORT, ERROR_LONG, ERROR_EARLY, ERROR_NO_SOF = 0, 1, 2, 3, 4
ERROR_ONE_BEAT, ERROR_TWO_BEATS = 5, 6
STUB_ERRORS = (ERROR_ONE_BEAT, ERROR_TWO_BEATS)

# Cadence patterns as (en, ep) per position
PATTERNS = {
    1: ((1, 0), (0, 1), (1, 0), (1, 1), (0, 1)),
    2: ((1, 0), (0, 1)),
}

HISTORY_FIELDS = 10
REGIONS = 32


class Config:
    def __init__(self, registers):
        self.registers = {address: registers[address] for address in CONFIG_ADDRESSES}
        self.width_units = self.registers[WIDTH]
        self.height_units = self.registers[HEIGHT]
        self.width = 128 * self.width_units
        self.height = 4 * self.height_units
        self.comb_t = (self.registers[COMB_T0], self.registers[COMB_T1], self.registers[COMB_T2])
        self.clean_t = self.registers[CLEAN_T]
        self.motion_t = self.registers[MOTION_T]
        lock = self.registers[LOCK]
        self.lock_start = lock & 0xF
        self.unlock_step = (lock >> 4) & 0xF
        self.film_run = (lock >> 8) & 0xF

    def vector(self):
        r = self.registers
        return (r[WIDTH] | r[HEIGHT] << 4 | r[COMB_T0] << 12 | r[COMB_T1] << 20
                | r[COMB_T2] << 28 | r[CLEAN_T] << 36 | r[MOTION_T] << 44
                | (r[LOCK] & 0xFFF) << 52)

    def __eq__(self, other):
        return isinstance(other, Config) and self.registers == other.registers

    def __repr__(self):
        return f"Config({self.vector():#018x})"


# Comb triplets per parity of field n. Each row gives the first stream line
# ("last" for y = H-1 only) and the samples (a, b, c) as (field, line offset),
# where "1" is field n-1 and "X" is field n or field n-2.
COMB_TRIPLETS = {
    1: ((1, (("1", -1), ("X", -1), ("1", 0))),
        (1, (("X", -1), ("1", 0), ("X", 0)))),
    0: ((1, (("X", -1), ("1", -1), ("X", 0))),
        (2, (("1", -2), ("X", -1), ("1", -1))),
        ("last", (("1", -1), ("X", 0), ("1", 0)))),
}


def comb_score(a, b, c):
    peak = (b > a) & (b > c)
    dip = (b < a) & (b < c)
    return np.where(peak, np.minimum(b - a, b - c),
                    np.where(dip, np.minimum(a - b, c - b), 0))


def comb_triplets(parity, height):
    for first, samples in COMB_TRIPLETS[parity]:
        lines = [height - 1] if first == "last" else range(first, height)
        for y in lines:
            yield y, samples


def comb_counts(field_1, field_x, parity, thresholds, region_row, region_col):
    height, width = field_1.shape
    sources = {"1": field_1, "X": field_x}
    source_parity = {"1": 1 - parity, "X": parity}
    counts = np.zeros((REGIONS, 3), dtype=np.int64)
    woven_scored = np.zeros(2 * height, dtype=np.int64)

    for y, samples in comb_triplets(parity, height):
        a, b, c = (sources[name][y + offset] for name, offset in samples)

        # Check that the triplet is three adjacent woven lines
        woven = [2 * (y + offset) + source_parity[name] for name, offset in samples]
        assert woven[0] + 1 == woven[1] == woven[2] - 1, (parity, y, samples)
        woven_scored[woven[1]] += 1

        score = comb_score(a, b, c)
        regions = 8 * region_row[y] + region_col
        for k, threshold in enumerate(thresholds):
            counts[:, k] += np.bincount(regions, weights=score > threshold,
                                        minlength=REGIONS).astype(np.int64)

    # Every interior woven line is scored exactly once
    assert woven_scored[0] == 0 and woven_scored[-1] == 0, woven_scored
    assert np.all(woven_scored[1:-1] == 1), woven_scored
    return counts


def search_offsets(search_width=SEARCH_WIDTH):
    reach = (search_width - 1) // 2
    return [(dy, dx) for dy in (-1, 0, 1) for dx in range(-reach, reach + 1)]


def offset_excluded(j, s, dy, dx, width):
    return j + dy < 0 or 16 * s + dx < 0 or 16 * s + 15 + dx > width - 1


def mcd_segments(field_n, field_2, search_width=SEARCH_WIDTH):
    """Return the segment minimum M and zero-offset SAD Z for lines 0 to H-2."""
    height, width = field_n.shape
    reach = (search_width - 1) // 2
    segments = width // 16
    lines = height - 1

    # Pad so that every offset can be read, then mask the excluded ones
    padded = np.zeros((height + 1, width + 2 * reach), dtype=np.int64)
    padded[1:, reach:reach + width] = field_2
    current = field_n[:lines]
    line_index = np.arange(lines)[:, None]
    segment_start = 16 * np.arange(segments)[None, :]

    minimum = np.full((lines, segments), np.iinfo(np.int64).max, dtype=np.int64)
    zero = None
    for dy, dx in search_offsets(search_width):
        shifted = padded[1 + dy:1 + dy + lines, reach + dx:reach + dx + width]
        sad = np.abs(current - shifted).reshape(lines, segments, 16).sum(axis=2)
        excluded = ((line_index + dy < 0) | (segment_start + dx < 0)
                    | (segment_start + 15 + dx > width - 1))
        minimum = np.where(excluded, minimum, np.minimum(minimum, sad))
        if dy == 0 and dx == 0:
            assert not excluded.any()
            zero = sad

    assert np.all(minimum <= zero)
    return minimum, zero


def region_statistics(field_n, field_1, field_2, parity, config, search_width=SEARCH_WIDTH):
    height, width = config.height, config.width
    assert field_n.shape == (height, width)
    region_height = height // 4
    region_width = width // 8
    region_row = np.arange(height) // region_height
    region_col = np.arange(width) // region_width

    stats = np.zeros((REGIONS, 8), dtype=np.int64)
    stats[:, 0:3] = comb_counts(field_1, field_n, parity, config.comb_t, region_row, region_col)
    stats[:, 3:6] = comb_counts(field_1, field_2, parity, config.comb_t, region_row, region_col)

    minimum, zero = mcd_segments(field_n, field_2, search_width)
    segment_col = region_col[16 * np.arange(width // 16)]
    for j in range(height - 1):
        regions = 8 * region_row[j] + segment_col
        stats[:, 6] += np.bincount(regions, weights=minimum[j], minlength=REGIONS).astype(np.int64)
        stats[:, 7] += np.bincount(regions, weights=zero[j], minlength=REGIONS).astype(np.int64)

    # No sum exceeds 32 bits
    assert stats.min() >= 0 and stats.max() < 1 << 32, stats.max()
    return stats


def normalization_constants(q):
    bits = q.bit_length()
    multiplier = ((1 << (bits + 7)) - 1) // q
    assert 128 <= multiplier <= 255, (q, multiplier)
    return bits, multiplier


def normalize(stats, config):
    q = config.width_units * config.height_units
    bits, multiplier = normalization_constants(q)

    def scale(total, shift):
        return min(255, (int(total) * multiplier) >> shift)

    metrics = []
    for region in range(REGIONS):
        words = stats[region]
        metrics.append((scale(words[0:3].sum(), bits + 6), scale(words[3:6].sum(), bits + 6),
                        scale(words[6], bits + 9), scale(words[7], bits + 9)))

    totals = stats.sum(axis=0)
    metrics.append((scale(totals[0:3].sum(), bits + 11), scale(totals[3:6].sum(), bits + 11),
                    sum(metric[2] for metric in metrics) // REGIONS,
                    sum(metric[3] for metric in metrics) // REGIONS))
    return metrics


class Cadence:
    def __init__(self):
        self.history = [[None] * (REGIONS + 1) for _ in range(HISTORY_FIELDS)]
        self.valid = [False] * HISTORY_FIELDS
        self.mode = 0
        self.phase = 0
        self.count = 0
        self.runs = [0] * REGIONS

    @staticmethod
    def consistent(metrics, mode, position, config):
        en, ep = PATTERNS[mode][position]
        cn, cp = metrics[0], metrics[1]
        return (not en or cn <= config.clean_t) and (not ep or cp <= config.clean_t)

    @staticmethod
    def evidence(metrics, mode, position, config):
        en, ep = PATTERNS[mode][position]
        cn, cp = metrics[0], metrics[1]
        return (not en and cn > config.motion_t) or (not ep and cp > config.motion_t)

    def aged(self, field, entry, age):
        slot = (field - age) % HISTORY_FIELDS
        return self.history[slot][entry] if self.valid[slot] else None

    def candidates(self, field, mode, config):
        period = len(PATTERNS[mode])
        found = []
        for phase in range(period):
            consistent = True
            evidence = False
            for age in range(HISTORY_FIELDS):
                metrics = self.aged(field, REGIONS, age)
                position = (phase - age) % period
                consistent &= self.consistent(metrics, mode, position, config)
                evidence |= self.evidence(metrics, mode, position, config)
            if consistent and evidence:
                found.append(phase)
        return found

    def update(self, field, metrics, config):
        """Write the history of the field, then update frame and regions."""
        slot = field % HISTORY_FIELDS
        self.history[slot] = list(metrics)
        self.valid[slot] = True

        # Frame entry first
        frame = metrics[REGIONS]
        if self.mode:
            period = len(PATTERNS[self.mode])
            phase = (self.phase + 1) % period
            if self.consistent(frame, self.mode, phase, config):
                self.phase, self.count = phase, min(self.count + 1, 15)
            elif self.count > config.unlock_step:
                self.phase, self.count = phase, self.count - config.unlock_step
            else:
                self.mode, self.phase, self.count = 0, 0, 0
        else:
            self.mode, self.phase, self.count = 0, 0, 0
            if all(self.valid):
                three_two = self.candidates(field, 1, config)
                two_two = self.candidates(field, 2, config)
                if len(three_two) == 1:
                    self.mode, self.phase, self.count = 1, three_two[0], config.lock_start
                elif len(two_two) == 1:
                    self.mode, self.phase, self.count = 2, two_two[0], config.lock_start

        # Regions against the updated frame state
        film = []
        for region in range(REGIONS):
            if self.mode and self.consistent(metrics[region], self.mode, self.phase, config):
                self.runs[region] = min(self.runs[region] + 1, 15)
            else:
                self.runs[region] = 0
            film.append(bool(self.mode) and self.runs[region] >= config.film_run)
        return film

    def state_word(self):
        return self.mode | self.phase << 2 | self.count << 5


def decision(metrics, film, pattern, config):
    cn, cp = metrics[0], metrics[1]
    if film:
        return 1 if pattern[0] else 2
    if cn <= config.clean_t and cn <= cp:
        return 1
    if cp <= config.clean_t:
        return 2
    return 0


def map_words(metrics, film, runs, cadence, parity, parity_error, field, config):
    pattern = PATTERNS[cadence.mode][cadence.phase] if cadence.mode else None
    words = []
    for region in range(REGIONS):
        cn, cp, ms, _ = metrics[region]
        choice = decision(metrics[region], film[region], pattern, config)
        words.append(choice | int(film[region]) << 2 | runs[region] << 4
                     | cn << 8 | cp << 16 | ms << 24)

    ms, zs = metrics[REGIONS][2], metrics[REGIONS][3]
    words.append(cadence.state_word() | int(parity_error) << 9 | parity << 10
                 | (field % 16) << 12 | ms << 16 | zs << 24)

    assert all(0 <= word < 1 << 32 for word in words)
    return words


def field_map(lumas, parity, config, cadence, field, parity_error, search_width=SEARCH_WIDTH):
    """Measure one field and return its 33 map words. Updates the cadence."""
    field_n, field_1, field_2 = (luma >> 2 for luma in lumas)
    stats = region_statistics(field_n, field_1, field_2, parity, config, search_width)
    metrics = normalize(stats, config)
    film = cadence.update(field, metrics, config)
    return map_words(metrics, film, cadence.runs, cadence, parity, parity_error, field, config)


class Field:
    """One field command of a scenario."""

    def __init__(self, pictures, parity, tickers=None, error=ERROR_NONE, error_line=0,
                 line_period=160, reset_line=None):
        self.pictures = tuple(pictures)
        self.parity = parity
        self.tickers = tuple(tickers) if tickers else None
        self.error = error
        self.error_line = error_line
        self.line_period = line_period
        self.reset_line = reset_line

    def lumas(self, config):
        return test_pictures.stream_fields(self.pictures, self.parity, config.width,
                                           config.height, self.tickers)


class Galago:
    """Galago-IVTC at the level of fields and register operations.

    The caller keeps the scenario free of races that the model cannot see. A
    commit is polled to completion, or made during a field, before the field
    that must use it. A core reset never meets a map, and no reset meets a
    status transfer in flight. Every status reaches the ring, so the ring
    state is the one after the last map, abandonment or error. A ring reset
    can be held while fields run, and the status that waits is sent once it
    ends.
    """

    def __init__(self, search_width=SEARCH_WIDTH):
        self.search_width = search_width
        self.reset_ring_state()
        self.applied = Config(DEFAULTS)
        self.reset_core_state()
        self.core_reset()

    # Ring side

    def reset_ring_state(self):
        self.registers = dict(DEFAULTS)
        self.snapshot = dict(DEFAULTS)
        self.in_flight = None
        self.waiting = None
        self.status_field = 0
        self.status_cadence = 0
        self.errors = 0
        self.ring_held = False

    def commit(self):
        self.snapshot = dict(self.registers)
        if self.in_flight is None:
            self.in_flight = Config(self.snapshot)
        else:
            self.waiting = Config(self.snapshot)

    def ring_write(self, address, data, hop=0, done=0):
        assert not self.ring_held, "ring write during a ring reset"
        if hop or done:
            return
        data &= 0xFFFF
        if address == COMMIT:
            if data & 1:
                self.commit()
        elif address == WIDTH:
            self.registers[WIDTH] = (data & 0xF) or 1
        elif address == HEIGHT:
            self.registers[HEIGHT] = min(max(data & 0xFF, 2), 135)
        elif address in (COMB_T0, COMB_T1, COMB_T2, CLEAN_T, MOTION_T):
            self.registers[address] = data & 0xFF
        elif address == LOCK:
            self.registers[LOCK] = data & 0xFFF
        elif address == ERRORS:
            self.errors &= ~data & 0xF

    def ring_read(self, address):
        assert not self.ring_held, "ring read during a ring reset"
        if address == ID:
            return ID_VALUE
        if address == COMMIT:
            return int(self.in_flight is not None) | int(self.waiting is not None) << 1
        if address in CONFIG_ADDRESSES:
            return self.registers[address]
        if address == STATUS:
            return (self.status_field & 0xFF) << 8 | int(self.core_ready)
        if address == ERRORS:
            return self.errors
        if address == CADENCE:
            return self.status_cadence
        return 0

    # Core side

    def reset_core_state(self):
        self.cadence = Cadence()
        self.field_count = 0
        self.last_parity = None
        self.pending_errors = 0
        self.discarding = False
        self.partial = None
        self.map_pending = False
        self.last_state = 0
        self.last_field = 0
        self.core_ready = False

    def map_out(self):
        """The last map beat has been taken, so the status transfer of the field leaves."""
        if self.map_pending:
            self.map_pending = False
            self.send_status()

    def settle(self):
        """The core is between fields: apply the transfers that wait for it."""
        if self.in_flight is not None:
            self.map_out()
        while self.in_flight is not None:
            self.applied = self.in_flight
            self.core_ready = True
            self.in_flight, self.waiting = self.waiting, None

    def core_reset(self):
        assert not self.map_pending, "core reset during a map"
        self.reset_core_state()
        self.applied = Config(DEFAULTS)

        # The ring commits its last snapshot when the core leaves reset
        self.in_flight = Config(self.snapshot)
        self.waiting = None
        self.settle()

    def ring_reset(self):
        self.reset_ring_state()
        self.in_flight = Config(DEFAULTS)

    def ring_hold(self):
        """Assert the ring reset and keep it. The core keeps its configuration."""
        self.reset_ring_state()
        self.ring_held = True

    def ring_release(self):
        """End a held ring reset: the ring commits its defaults on its own."""
        assert self.ring_held
        self.ring_held = False
        self.in_flight = Config(DEFAULTS)

    def both_resets(self):
        self.reset_ring_state()
        self.core_reset()

    def send_status(self):
        self.status_field = self.last_field
        self.status_cadence = self.last_state
        self.errors |= self.pending_errors
        self.pending_errors = 0

    def report(self, error):
        """An error leaves at once, with the newest field count and cadence state."""
        self.pending_errors |= error
        self.send_status()

    def abandon(self, error):
        self.partial = None
        self.report(error)

    def field(self, command, writes=()):
        """Run one field command. Return its map, or None for no map."""
        self.map_out()
        if command.error != ERROR_NO_SOF and self.partial is not None:
            self.abandon(EARLY_SOF)
        assert self.waiting is None, "two commits still crossing when a field starts"
        self.settle()
        config = self.applied

        # Beats without a start of field
        if command.error == ERROR_NO_SOF:
            assert self.partial is None, "a field without start of field would join the partial field"
            assert not writes
            if not self.discarding:
                self.report(NO_SOF)
            return None

        parity_error = self.last_parity is not None and command.parity == self.last_parity
        if parity_error:
            self.report(PARITY)
        self.last_parity = command.parity
        self.discarding = False

        # Ring writes issued during the field change the ring side only
        for address, data in writes:
            self.ring_write(address, data)

        if command.error in (ERROR_SHORT, ERROR_LONG) + STUB_ERRORS:
            assert command.error_line < config.height
            self.discarding = True
            self.abandon(LINE_LENGTH)
            return None

        if command.error == ERROR_EARLY:
            assert command.error_line < config.height - 1
            self.partial = command
            return None

        # A core reset at the start of a line ends the field without a map
        if command.reset_line is not None:
            assert 1 <= command.reset_line < config.height
            self.core_reset()
            return None

        words = field_map(command.lumas(config), command.parity, config, self.cadence,
                          self.field_count, parity_error, self.search_width)
        self.last_state = self.cadence.state_word()
        self.last_field = self.field_count
        self.field_count += 1
        self.map_pending = True
        return words
