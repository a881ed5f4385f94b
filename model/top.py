# ==============================================================================
# top.py
# Register map and LMS engine pass of the top
# ==============================================================================

from dataclasses import dataclass

from lane import BASE, SYMBOLS, CAPTURE_WORDS, FFE_TAPS, pack, sat, signed, unpack

OKAY   = 0
SLVERR = 2
DECERR = 3

LANES        = 8
LANE_BASE    = 0x0100
LANE_STRIDE  = 0x40
WINDOW_BASE  = 0x8000
ID_MAGIC     = 0x5DFE


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

@dataclass
class Register:
    name:   str
    kind:   str
    reset:  int
    mask:   int


GLOBAL_REGISTERS = {
    0x00: Register("ID",            "RO", 0,          0x00000000),
    0x04: Register("LANE_ENABLE",   "RW", 0x000000FF, 0x000000FF),
    0x08: Register("LANE_STATE",    "RO", 0x000000FF, 0x00000000),
    0x0C: Register("ENGINE_CTRL",   "RW", 0x000FFF00, 0x000FFF01),
    0x10: Register("ENGINE_STATUS", "RO", 0x00000000, 0x00000000),
}

LANE_REGISTERS = {
    0x00: Register("FFE_COEF",      "RW", 0x00004000, 0xFFFFFFFF),
    0x04: Register("DFE_H1",        "RW", 0x00000000, 0x000000FF),
    0x08: Register("DFE_TAIL",      "RW", 0x00000000, 0xFFFFFFFF),
    0x0C: Register("THRESH_LOW",    "RW", 0x000003C0, 0x03FF03FF),
    0x10: Register("THRESH_HIGH",   "RW", 0x00000040, 0x000003FF),
    0x14: Register("DLEV",          "RW", 0x00000020, 0x000001FF),
    0x18: Register("CDR_CTRL",      "RW", 0x00000002, 0x00000177),
    0x1C: Register("STAT_SEL",      "RW", 0x00000000, 0x00000007),
    0x20: Register("STAT_DATA",     "RO", 0x00000000, 0x00000000),
    0x24: Register("CAP_CTRL",      "RW", 0x00000000, 0x00000000),
}

FINAL_LANE_REGISTERS = dict(LANE_REGISTERS)
FINAL_LANE_REGISTERS[0x28] = Register("PRECODE", "RW", 0x00000000, 0x00000001)


def lane_registers(revision=BASE):
    return FINAL_LANE_REGISTERS if revision else LANE_REGISTERS


def strobe_mask(strobe):
    return pack([0xFF if (strobe >> byte) & 1 else 0 for byte in range(4)], 8)


class RegisterMap:
    """Register contents and responses with every lane RUNNING, the engine idle and no capture."""

    def __init__(self, ffe_taps=FFE_TAPS, revision=BASE):
        self.ffe_taps = ffe_taps
        self.registers = lane_registers(revision)
        self.values = {}
        for offset, register in GLOBAL_REGISTERS.items():
            self.values[offset] = register.reset
        self.values[0x00] = (ID_MAGIC << 16) | (ffe_taps << 8) | revision
        for lane in range(LANES):
            for offset, register in self.registers.items():
                self.values[LANE_BASE + LANE_STRIDE * lane + offset] = register.reset
        self.running = 0xFF
        self.cap_status = [0] * LANES
        self.stat_data = [0] * LANES
        self.armed = []

    def decode(self, address):
        address &= 0xFFFC
        if address in GLOBAL_REGISTERS:
            return "global", None, GLOBAL_REGISTERS[address]
        if LANE_BASE <= address < LANE_BASE + LANE_STRIDE * LANES:
            lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
            if offset in self.registers:
                return "lane", lane, self.registers[offset]
            return None, None, None
        if address >= WINDOW_BASE:
            return "window", (address - WINDOW_BASE) >> 12, None
        return None, None, None

    def read(self, address):
        block, lane, register = self.decode(address)
        if block is None:
            return DECERR, 0
        # No capture is held, so every window read is refused
        if block == "window":
            return SLVERR, 0
        if block == "lane" and register.name in ("STAT_DATA", "CAP_CTRL"):
            if not (self.running >> lane) & 1:
                return SLVERR, 0
            if register.name == "STAT_DATA":
                return OKAY, self.stat_data[lane]
            return OKAY, self.cap_status[lane]
        return OKAY, self.values[address & 0xFFFC]

    def write(self, address, data, strobe):
        block, lane, register = self.decode(address)
        if block is None:
            return DECERR
        if block == "window":
            return SLVERR
        if block == "lane" and register.name in ("STAT_DATA", "CAP_CTRL"):
            if not (self.running >> lane) & 1:
                return SLVERR
            if register.name == "CAP_CTRL" and strobe & 1 and data & 1:
                self.armed.append(lane)
            return OKAY
        if register.kind == "RO":
            return OKAY
        address &= 0xFFFC
        mask = strobe_mask(strobe) & register.mask
        self.values[address] = (self.values[address] & ~mask) | (data & mask)
        return OKAY


# ------------------------------------------------------------------------------
# LMS engine
# ------------------------------------------------------------------------------

def sign(value):
    return (value > 0) - (value < 0)


@dataclass
class PassResult:
    ffe_coef:  int
    dfe_h1:    int
    dfe_tail:  int
    dlev:      int
    acc_c:     list
    acc_h:     list
    acc_dlev:  int

    def signs_word(self):
        code = {0: 0b00, 1: 0b01, -1: 0b11}
        fields = [sign(value) for value in self.acc_c] + [sign(value) for value in self.acc_h[1:]]
        fields.append(sign(self.acc_dlev))
        return pack([code[value] for value in fields], 2)


def engine_pass(capture, ffe_coef, dfe_h1, dfe_tail, dlev, ffe_taps=FFE_TAPS,
                adapt_ffe=True, adapt_h1=True, adapt_tail=True, adapt_dlev=True):
    """One pass over a capture of 128 words, each (samples, decisions, esigns)."""
    assert len(capture) == CAPTURE_WORDS

    def decision(w, j):
        return capture[w][1][j] if j >= 0 else capture[w - 1][1][SYMBOLS + j]

    def sample(w, j):
        return capture[w][0][j] if j >= 0 else capture[w - 1][0][SYMBOLS + j]

    acc_c = [0] * 4
    acc_h = [0] * 6
    acc_dlev = 0
    for w in range(1, CAPTURE_WORDS):
        for j in range(SYMBOLS):
            s = -1 if capture[w][2][j] else 1
            for k in range(1, 6):
                acc_h[k] += s * (1 if decision(w, j - k) >= 2 else -1)
            acc_dlev += s * (1 if decision(w, j) >= 2 else -1)
            for k in range(ffe_taps):
                if k != 1:
                    acc_c[k] += s * (1 if sample(w, j - k) >= 0 else -1)

    # Coefficient steps
    coefficients = unpack(ffe_coef, 8, 4, True)
    if adapt_ffe:
        for k in range(ffe_taps):
            if k != 1:
                coefficients[k] = sat(coefficients[k] - sign(acc_c[k]), 8)
    h1 = signed(dfe_h1, 8)
    if adapt_h1:
        h1 = sat(h1 + sign(acc_h[1]), 8)
    tail = unpack(dfe_tail, 8, 4, True)
    if adapt_tail:
        tail = [sat(value + sign(acc_h[k + 2]), 8) for k, value in enumerate(tail)]
    if adapt_dlev:
        dlev = min(511, max(0, dlev + sign(acc_dlev)))

    return PassResult(pack(coefficients, 8), h1 & 0xFF, pack(tail, 8), dlev,
                      acc_c, acc_h, acc_dlev)


# ------------------------------------------------------------------------------
# Engine pass order and status
# ------------------------------------------------------------------------------

PASS_LIMIT = 4096

ENGINE_CTRL   = 0x0C
ENGINE_STATUS = 0x10


class Engine:
    """Pass order, coefficient steps and ENGINE_STATUS over a register map.

    A pass is given as (length, capture), with the length in core cycles from
    the arm to the update, or None when the lane's capture never completes.
    """

    def __init__(self, regs):
        self.regs = regs
        self.next_start = 0
        self.lane = 0
        self.timed_out = False
        self.aborted = 0
        self.completed = 0

    def status(self):
        return ((self.completed << 16) | (self.aborted << 8) | (int(self.timed_out) << 4)
                | (self.lane << 1))

    def pick(self):
        control = self.regs.values[ENGINE_CTRL]
        eligible = (control >> 8) & 0xFF & self.regs.running
        if not control & 1:
            return None
        for offset in range(LANES):
            lane = (self.next_start + offset) % LANES
            if (eligible >> lane) & 1:
                return lane
        return None

    def update(self, lane, capture):
        base = LANE_BASE + LANE_STRIDE * lane
        values = self.regs.values
        adapt = [bool((values[ENGINE_CTRL] >> (16 + bit)) & 1) for bit in range(4)]
        result = engine_pass(capture, values[base], values[base + 0x04], values[base + 0x08],
                             values[base + 0x14], self.regs.ffe_taps, *adapt)
        values[base]        = result.ffe_coef
        values[base + 0x04] = result.dfe_h1
        values[base + 0x08] = result.dfe_tail
        values[base + 0x14] = result.dlev

    def run(self, passes, cycles):
        """Runs passes while they fit in the cycles given and returns the lanes visited."""
        visited = []
        while (lane := self.pick()) is not None:
            length, capture = passes[lane]
            # A capture that has not completed in time ends the pass unchanged
            timed_out = length is None or length >= PASS_LIMIT
            duration = PASS_LIMIT if timed_out else length
            if duration > cycles:
                break
            cycles -= duration

            self.lane = lane
            self.next_start = (lane + 1) % LANES
            self.timed_out = timed_out
            if timed_out:
                self.aborted = (self.aborted + 1) & 0xFF
            else:
                self.update(lane, capture)
                self.completed = (self.completed + 1) & 0xFFFF
            self.regs.values[ENGINE_STATUS] = self.status()
            visited.append(lane)
        return visited
