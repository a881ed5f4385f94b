# ==============================================================================
# lane.py
# Bit-exact model of the lane partition
# ==============================================================================

from dataclasses import dataclass, field

SYMBOLS          = 24
SAMPLE_BITS      = 6
DECISION_LATENCY = 10
CDR_LATENCY      = 14
DROP_WINDOW      = 8
CDR_OPEN         = 16
CAPTURE_WORDS    = 128
FFE_TAPS         = 2

# Revisions and the final revision's decoder and counters
BASE             = 0
FINAL            = 1
PRECODE_EDGE     = 9
COUNT_LATENCY    = 12
COUNT_LIMIT      = 0xFFFF
BURST_CODES      = (4, 5)


# ------------------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(high, max(low, value))


def level(decision):
    return 2 * decision - 3


def slice_symbol(value, thresholds):
    t0, t1, t2 = thresholds
    if value >= t2:
        return 3
    if value >= t1:
        return 2
    if value >= t0:
        return 1
    return 0


def gray(decision):
    return decision ^ (decision >> 1)


def error_flag(value, decision, dlev):
    """A symbol whose value lies a quarter of the level spacing toward a neighbour."""
    error = value - dlev * level(decision)
    return int((2 * error >= dlev and decision < 3) or (2 * error <= -dlev and decision > 0))


def decode(decisions, previous):
    """1+D mod 4 decoding, previous being D of the symbol before the first."""
    earlier = [previous] + decisions[:-1]
    return [(d + e) % 4 for d, e in zip(decisions, earlier)]


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count, is_signed=False):
    values = [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]
    return [signed(value, width) for value in values] if is_signed else values


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class LaneConfig:
    ffe_coef: int = 0x00004000
    tap_h1:   int = 0x00
    tap_tail: int = 0x00000000
    thresh:   int = (64 << 20) | (0 << 10) | (-64 & 0x3FF)
    dlev:     int = 32
    cdr_kp:   int = 2
    cdr_ki:   int = 0
    cdr_hold: int = 0
    ffe_taps: int = FFE_TAPS

    @property
    def coefficients(self):
        return unpack(self.ffe_coef, 8, 4, True)[:self.ffe_taps]

    @property
    def taps(self):
        return [0, signed(self.tap_h1, 8)] + unpack(self.tap_tail, 8, 4, True)

    @property
    def thresholds(self):
        return tuple(unpack(self.thresh, 10, 3, True))

    def words(self):
        return [self.ffe_coef & 0xFFFFFFFF, self.tap_h1 & 0xFF, self.tap_tail & 0xFFFFFFFF,
                self.thresh & 0x3FFFFFFF, self.dlev & 0x1FF, self.cdr_kp & 7,
                self.cdr_ki & 7, self.cdr_hold & 1, self.ffe_taps]


def make_thresh(t0, t1, t2):
    return pack([t0, t1, t2], 10)


# ------------------------------------------------------------------------------
# Pipeline stages
# ------------------------------------------------------------------------------

def _saturate(value, width, name, saturations):
    clamped = sat(value, width)
    if saturations is not None and clamped != value:
        key = name + ("_high" if value > clamped else "_low")
        saturations[key] = saturations.get(key, 0) + 1
    return clamped


def ffe(samples, history, coefficients, saturations=None):
    """Equalized symbols of a word. history holds earlier samples, oldest first."""
    x = list(history) + list(samples)
    offset = len(history)
    outputs = []
    for j in range(SYMBOLS):
        acc = sum(c * x[offset + j - k] for k, c in enumerate(coefficients))
        outputs.append(_saturate(acc >> 4, 10, "ffe", saturations))
    return outputs


def tail_cancel(y, prelim, prelim_history, taps, saturations=None):
    """Tail-cancelled samples. prelim_history holds the previous five p, oldest first."""
    p = list(prelim_history) + list(prelim)
    offset = len(prelim_history)
    z = []
    for j, value in enumerate(y):
        tail = sum(taps[k] * level(p[offset + j - k]) for k in range(2, 6))
        z.append(_saturate(value - tail, 10, "tail", saturations))
    return z


def resolve(z, h1, thresholds, last):
    """Tap-1 resolution by speculation and prefix composition."""
    maps = [[slice_symbol(value - h1 * level(previous), thresholds) for previous in range(4)]
            for value in z]
    prefix = []
    composed = [0, 1, 2, 3]
    for symbol_map in maps:
        composed = [symbol_map[composed[previous]] for previous in range(4)]
        prefix.append(composed)
    decisions = [symbol_prefix[last] for symbol_prefix in prefix]
    previous = [last] + decisions[:-1]
    values = [value - h1 * level(d) for value, d in zip(z, previous)]
    return decisions, values


def phase_error(decisions, esigns, last_decision, last_esign):
    phi = 0
    previous_decision, previous_esign = last_decision, last_esign
    for decision, esign in zip(decisions, esigns):
        s = -1 if esign else 1
        s_previous = -1 if previous_esign else 1
        phi += s * level(previous_decision) - s_previous * level(decision)
        previous_decision, previous_esign = decision, esign
    return phi


def cdr_update(phase, integ, phi, kp, ki):
    next_phase = (phase + phi * (1 << kp) + (integ >> 4)) & 0xFFFF
    next_integ = sat(integ + phi * (1 << ki), 16)
    return next_phase, next_integ


def capture_segments(samples, decisions, esigns):
    """The eight 32-bit read segments of one captured word."""
    sample_field = pack(samples, SAMPLE_BITS)
    decision_field = pack(decisions, 2)
    esign_field = pack(esigns, 1)
    segments = [(sample_field >> (32 * s)) & 0xFFFFFFFF for s in range(4)]
    segments.append((sample_field >> 128) & 0xFFFF)
    segments.append(decision_field & 0xFFFFFFFF)
    segments.append((decision_field >> 32) & 0xFFFF)
    segments.append(esign_field & 0xFFFFFF)
    return segments


# ------------------------------------------------------------------------------
# Word-level lane
# ------------------------------------------------------------------------------

@dataclass
class WordResult:
    samples:   list
    y:         list
    prelim:    list
    z:         list
    v:         list
    decisions: list
    esigns:    list
    phi:       int
    previous:  int = 0
    flags:     list = None

    @property
    def dec_data(self):
        return pack([gray(d) for d in self.decisions], 2)

    @property
    def decoded(self):
        return decode(self.decisions, self.previous)

    def output(self, precode):
        symbols = self.decoded if precode else self.decisions
        return pack([gray(d) for d in symbols], 2)


# ------------------------------------------------------------------------------
# Error-burst counters
# ------------------------------------------------------------------------------

class BurstCounter:
    """Burst count and longest burst since the last hold, with the run in progress."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.bursts = 0
        self.longest = 0
        self.run = 0
        self.held = (0, 0)

    def add(self, flags):
        for flag in flags:
            if not flag:
                self.run = 0
                continue
            if self.run == 0:
                self.bursts = min(COUNT_LIMIT, self.bursts + 1)
            self.run = min(COUNT_LIMIT, self.run + 1)
            self.longest = max(self.longest, self.run)

    def hold(self):
        self.held = (self.bursts, self.longest)
        self.bursts = 0
        self.longest = 0


class LaneCore:
    def __init__(self, config, revision=BASE):
        self.config = config
        self.revision = revision
        self.saturations = {}

        # Counted by simulate, at the edges of the counter updates and holds
        self.bursts = BurstCounter()
        self.reset()

    def reset(self):
        self.sample_history = [0, 0, 0]
        self.prelim_history = [0] * 5
        self.last_decision = 0
        self.last_esign = 0
        self.phase = 0
        self.integ = 0
        self.word_count = 0
        self.error_count = 0
        self.last_phi = 0
        self.bursts.reset()

    def _count(self, name, hit):
        if hit:
            self.saturations[name] = self.saturations.get(name, 0) + 1

    def process(self, samples):
        config = self.config
        thresholds = config.thresholds
        taps = config.taps

        # FFE, preliminary slicer and tail
        y = ffe(samples, self.sample_history, config.coefficients, self.saturations)
        prelim = [slice_symbol(value, thresholds) for value in y]
        z = tail_cancel(y, prelim, self.prelim_history, taps, self.saturations)

        # Tap-1 resolution and error slicer
        decisions, v = resolve(z, taps[1], thresholds, self.last_decision)
        esigns = [1 if value - config.dlev * level(d) < 0 else 0 for value, d in zip(v, decisions)]
        flags = [error_flag(value, d, config.dlev) for value, d in zip(v, decisions)]
        previous = self.last_decision

        # Phase detector and loop filter
        phi = phase_error(decisions, esigns, self.last_decision, self.last_esign)
        if not config.cdr_hold:
            _saturate(self.integ + phi * (1 << config.cdr_ki), 16, "integ", self.saturations)
            self._count("phase_wrap",
                        not 0 <= self.phase + phi * (1 << config.cdr_kp) + (self.integ >> 4) < 65536)
            self.phase, self.integ = cdr_update(self.phase, self.integ, phi,
                                                config.cdr_kp, config.cdr_ki)

        # Histories and counters
        self.sample_history = (self.sample_history + list(samples))[-3:]
        self.prelim_history = (self.prelim_history + prelim)[-5:]
        self.last_decision = decisions[-1]
        self.last_esign = esigns[-1]
        self.word_count = (self.word_count + 1) & 0xFFFFFFFF
        self.error_count = (self.error_count + sum(esigns)) & 0xFFFFFFFF
        self.last_phi = phi
        return WordResult(list(samples), y, prelim, z, v, decisions, esigns, phi, previous, flags)

    @property
    def cdr_code(self):
        return self.phase >> 9

    def status(self, code):
        values = {
            0: ((self.integ & 0xFFFF) << 16) | self.phase,
            1: self.word_count,
            2: self.error_count,
            3: 0,
            4: self.bursts.bursts if self.revision else 0,
            5: self.bursts.longest if self.revision else 0,
            6: self.last_phi & 0xFFFFFFFF,
            7: (self.revision << 4) | self.config.ffe_taps,
        }
        return values[code]


# ------------------------------------------------------------------------------
# Cycle-level lane
# ------------------------------------------------------------------------------

@dataclass
class Edge:
    rst_n:      int = 1
    cap_arm:    int = 0
    adc_valid:  int = 0
    adc_data:   int = 0
    tag:        object = None
    precode_en: int = 0
    stat_sel:   int = 0


@dataclass
class ExpectLine:
    care_dec:  int
    dec_valid: int
    care_cdr:  int
    cdr_code:  int
    dec_data:  int
    care_stat: int = 0
    stat_data: int = 0

    def word(self, revision=BASE):
        line = ((self.care_dec << 63) | (self.dec_valid << 62) | (self.care_cdr << 61)
                | (self.cdr_code << 48) | self.dec_data)
        if revision:
            line |= (self.care_stat << 96) | (self.stat_data << 64)
        return line


@dataclass
class LaneRun:
    expect:   list
    words:    list = field(default_factory=list)
    capture:  list = None
    status:   dict = None
    core:     LaneCore = None


def stim_word(edge, revision=BASE):
    line = (edge.rst_n << 146) | (edge.cap_arm << 145) | (edge.adc_valid << 144) | edge.adc_data
    if revision:
        line |= (edge.stat_sel << 148) | (edge.precode_en << 147)
    return line


def simulate(config, stim, drain=20, revision=BASE):
    # Drain edges keep the last precoding enable and status select
    last = stim[-1] if stim else Edge()
    edges = list(stim) + [Edge(precode_en=last.precode_en, stat_sel=last.stat_sel)
                          for _ in range(drain)]
    count = len(edges)
    resets = [index for index, edge in enumerate(edges) if not edge.rst_n]
    latency = DECISION_LATENCY + revision
    window = DROP_WINDOW + revision

    def clean(first, last):
        return all(edges[e].rst_n for e in range(first, min(last + 1, count)))

    def kept(n):
        return bool(edges[n].adc_valid) and clean(n, n + window)

    core = LaneCore(config, revision)
    decisions_at = {}
    counted_at = {}
    snapshots = []
    words = []
    capture = None
    capture_words = None

    for index, edge in enumerate(edges):
        if not edge.rst_n:
            core.reset()
            capture = None
            capture_words = None
            continue
        if kept(index):
            result = core.process(unpack(edge.adc_data, SAMPLE_BITS, SYMBOLS, True))
            if revision:
                precode = edges[min(index + PRECODE_EDGE, count - 1)].precode_en
                decisions_at[index + latency] = result.output(precode)
                if clean(index, index + COUNT_LATENCY - 1):
                    counted_at[index + COUNT_LATENCY] = result.flags
            else:
                decisions_at[index + latency] = result.dec_data
            snapshots.append((index, core.phase >> 9))
            words.append((index, edge.tag, result))
            if capture_words is not None and len(capture_words) < CAPTURE_WORDS:
                capture_words.append(result)
                if len(capture_words) == CAPTURE_WORDS:
                    capture = capture_words
        if edge.cap_arm:
            capture = None
            capture_words = []

    # Burst counters and their holds, edge by edge. stat_data sampled at edge E shows
    # the held values after edge E-1 for the code sampled at edge E-2.
    held_at = {}
    if revision:
        bursts = core.bursts
        bursts.reset()
        selected = False
        for index in range(1, count):
            before = edges[index - 1]
            if not before.rst_n:
                bursts.reset()
                selected = False
                continue
            chosen = before.stat_sel in BURST_CODES
            if chosen and not selected:
                bursts.hold()
            if index in counted_at:
                bursts.add(counted_at[index])
            selected = chosen
            held_at[index] = bursts.held

    # Output timing and care rules. cdr_code is left open from R+1 to R+16 after a reset
    # edge R, except while no word after the reset can be reflected yet, where it is 0.
    expect = []
    snapshot_index = 0
    last_code = 0
    last_source = None
    for index in range(count):
        while snapshot_index < len(snapshots) and snapshots[snapshot_index][0] <= index - CDR_LATENCY:
            last_source, last_code = snapshots[snapshot_index]
            snapshot_index += 1
        earlier = [r for r in resets if r <= index - 2]
        last_reset = earlier[-1] if earlier else None
        empty = last_source is None or (last_reset is not None and last_source <= last_reset)
        code = 0 if empty else last_code
        open_window = any(r + 1 <= index <= r + CDR_OPEN for r in resets)
        care_cdr = int(index >= 2 and (not open_window or empty))
        care_dec = int(index >= 2)
        valid = int(index in decisions_at)
        line = ExpectLine(care_dec, valid, care_cdr, code, decisions_at.get(index, 0))
        if revision and index >= 2 and index - 1 in held_at:
            select = edges[index - 2].stat_sel
            if select in BURST_CODES:
                line.care_stat = 1
                line.stat_data = held_at[index - 1][BURST_CODES.index(select)]
        expect.append(line)

    status = {code: core.status(code) for code in range(8)}
    return LaneRun(expect, words, capture, status, core)
