"""Bit-exact reference model of Haarlem-CE at its ports."""

from dataclasses import dataclass

import numpy as np

# Pilot geometry
FFT_SIZES = (1024, 2048, 4096, 8192, 16384, 32768)
KMAX_NORMAL = (852, 1704, 3408, 6816, 13632, 27264)
KMAX_EXTENDED = (None, None, None, 6912, 13920, 27840)
K_EXT = (0, 0, 0, 48, 144, 288)
PATTERN_DX = (3, 6, 6, 12, 12, 24, 24, 6)
PATTERN_DY = (4, 2, 4, 2, 4, 2, 4, 16)
MAX_BEARING = 4645
WORD_CARRIERS = 5

DATA, P2, CLOSING = 0, 1, 2

# Registers
CTRL = 0x000
SHIFT = 0x004
STATUS = 0x008
ERRCNT = 0x00C
COEF_ADDR = 0x010
COEF_CMD = 0x014
COEF_DATA = (0x020, 0x024, 0x028, 0x02C)
ID = 0x030
ID_VALUE = 0x48434531

STATUS_ERROR = 1 << 0
STATUS_NOEST = 1 << 1
STATUS_RUNNING = 1 << 2
STATUS_BUSY = 1 << 3
STATUS_RELOAD = 1 << 4

# Operations in ops.hex
OP_WRITE, OP_READ, OP_CLK_RESET, OP_APB_RESET, OP_WAIT = 1, 2, 3, 4, 5

# APB timing bounds in clk cycles, used to keep every scenario independent of
# the exact handshake timing of the design and the bench
PCLK_PERIOD = 10
PCLK_OP_MIN, PCLK_OP_MAX = 20, 20
HANDSHAKE_MIN, HANDSHAKE_MAX = 30, 120
RESET_WAIT = 400
CONFIG_MARGIN = 400
RESET_MARGIN = 600
STATUS_MARGIN = 300
BUSY_RISE = 20
BUSY_FALL = 300


def latency_for(taps):
    return 24 * (taps // 2) + 40


class ScenarioError(Exception):
    """The scenario breaks a margin, so its result would depend on timing."""


# Arithmetic

def rnd(x, n):
    x = np.asarray(x, dtype=np.int64)
    mag = (np.abs(x) + (1 << (n - 1))) >> n
    return np.where(x < 0, -mag, mag)


def sat(x):
    return np.clip(np.asarray(x, dtype=np.int64), -2048, 2047)


CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_X0 = 9944


def cordic(phi, angles=CORDIC_ANGLES, x0=CORDIC_X0):
    phi = np.asarray(phi, dtype=np.int64)
    quadrant = phi >> 14
    z = phi & 0x3FFF
    x = np.full(phi.shape, x0, dtype=np.int64)
    y = np.zeros(phi.shape, dtype=np.int64)
    for i, angle in enumerate(angles):
        up = z >= 0
        dx = y >> i
        dy = x >> i
        x = np.where(up, x - dx, x + dx)
        y = np.where(up, y + dy, y - dy)
        z = np.where(up, z - angle, z + angle)

    # quadrant turn
    xt = np.choose(quadrant, (x, -y, -x, y))
    yt = np.choose(quadrant, (y, x, -y, -x))
    return sat(rnd(xt, 3)), sat(rnd(yt, 3))


PHASOR_C, PHASOR_S = cordic(np.arange(1 << 16))


def phase_word(shift, k, log2n):
    k = np.asarray(k, dtype=np.int64)
    return (int(shift) * k * (1 << (16 - log2n))) & 0xFFFF


def cmul(a, b, c, s):
    return sat(rnd(a * c - b * s, 11)), sat(rnd(a * s + b * c, 11))


def reference_sequence(n):
    w = np.zeros(n, dtype=np.int64)
    reg = 0x7FF
    for k in range(n):
        bit = (reg >> 10) & 1
        w[k] = bit
        reg = ((reg << 1) & 0x7FF) | (bit ^ ((reg >> 8) & 1))
    return w


REFERENCE = reference_sequence(KMAX_EXTENDED[5] + 1)


def weight(a1, d):
    a1 = np.asarray(a1, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    r = (4096 + d // 2) // np.maximum(d, 1)
    return np.minimum(a1 * r, 4096)


def unpack_taps(word, taps):
    out = []
    for j in range(taps):
        v = (word >> (12 * j)) & 0xFFF
        out.append(v - 4096 if v & 0x800 else v)
    return out


# Header

@dataclass(frozen=True)
class Header:
    fft: int = 0
    ext: int = 0
    pp: int = 0
    phase: int = 0
    ref: int = 0
    type: int = DATA
    frame_start: int = 0
    miso: int = 1
    set: int = 0

    def encode(self):
        return ((self.fft & 7) | (self.ext & 1) << 3 | (self.pp & 7) << 4
                | (self.phase & 15) << 7 | (self.ref & 1) << 11
                | (self.type & 3) << 12 | (self.frame_start & 1) << 14
                | (self.miso & 1) << 15 | (self.set & 7) << 16)

    @classmethod
    def decode(cls, word):
        return cls(fft=word & 7, ext=(word >> 3) & 1, pp=(word >> 4) & 7,
                   phase=(word >> 7) & 15, ref=(word >> 11) & 1,
                   type=(word >> 12) & 3, frame_start=(word >> 14) & 1,
                   miso=(word >> 15) & 1, set=(word >> 16) & 7)

    @property
    def dx(self):
        return PATTERN_DX[self.pp]

    @property
    def dy(self):
        return PATTERN_DY[self.pp]

    @property
    def kmax(self):
        if self.fft > 5:
            return None
        return KMAX_EXTENDED[self.fft] if self.ext else KMAX_NORMAL[self.fft]

    @property
    def log2n(self):
        return 10 + self.fft

    @property
    def p_last(self):
        return self.kmax // self.dx

    @property
    def ext_offset(self):
        return (K_EXT[self.fft] // self.dx if self.ext else 0) % self.dy

    @property
    def valid(self):
        if self.fft > 5 or self.type == 3:
            return False
        if self.ext and self.fft < 3:
            return False
        if self.phase >= self.dy:
            return False
        return self.p_last + 1 <= MAX_BEARING

    @property
    def grid_config(self):
        return (self.fft, self.ext, self.pp, self.miso)


# Grid and symbol estimation

class Grid:
    def __init__(self):
        shape = (2, 2, MAX_BEARING)  # transmitter, I/Q, carrier q
        self.new = np.zeros(shape, dtype=np.int64)
        self.old = np.zeros(shape, dtype=np.int64)
        self.new_valid = np.zeros(MAX_BEARING, dtype=bool)
        self.old_valid = np.zeros(MAX_BEARING, dtype=bool)
        self.new_provisional = np.zeros(MAX_BEARING, dtype=bool)


class Symbol:
    def __init__(self, start, channel, shift, header_word, count):
        self.start = start
        self.channel = channel
        self.shift = shift
        self.header_word = header_word
        self.header = Header.decode(header_word)
        self.count = count
        self.ok = False
        self.fresh = True
        self.t_new = None
        self.t_old = None
        self.cycles = []
        self.index = []
        self.i = []
        self.q = []
        self.sos = []
        self.eos = []
        self.error = None          # ordinal of the first carrier in error
        self.error_cycle = None
        self.last_cycle = start


def estimate(symbol, grid, coefs, taps):
    """Estimates of the good carriers of one symbol; updates the grid.

    Returns (h1i, h1q, h2i, h2q, noest_ordinal). noest_ordinal is the ordinal
    of the first carrier whose time interpolation had no valid entry, or None.
    """
    hdr = symbol.header
    good = symbol.error if symbol.error is not None else len(symbol.cycles)
    empty = np.zeros(good, dtype=np.int64)
    if not symbol.ok or good == 0:
        return empty, empty, empty, empty, None, np.zeros(good, dtype=bool)

    dx, dy = hdr.dx, hdr.dy
    q_avail = (good - 1) // dx
    n_read = max(q_avail, 1) + 1
    qs = np.arange(n_read)
    y = np.stack([np.asarray(symbol.i[:good], dtype=np.int64),
                  np.asarray(symbol.q[:good], dtype=np.int64)])

    # grid read
    if symbol.fresh:
        new_valid = np.zeros(n_read, dtype=bool)
        old_valid = np.zeros(n_read, dtype=bool)
        provisional = np.zeros(n_read, dtype=bool)
    else:
        new_valid = grid.new_valid[:n_read].copy()
        old_valid = grid.old_valid[:n_read].copy()
        provisional = grid.new_provisional[:n_read] & new_valid
    e_new = grid.new[:, :, :n_read]
    e_old = grid.old[:, :, :n_read]

    # time interpolation; a provisional E_new only rebuilds a partner pilot
    ph = (qs - hdr.ext_offset) % dy
    t_new = symbol.t_new[ph]
    t_old = symbol.t_old[ph]
    a1 = (symbol.count - t_new) % 256
    d = (t_new - t_old) % 256
    usable = new_valid & ~provisional
    both = usable & old_valid & (d >= 1) & (d <= 31) & (a1 <= 31)
    w = weight(a1, d)
    extrapolated = sat(e_new + rnd((e_new - e_old) * w, 12))
    ti = np.where(both, extrapolated, np.where(usable, e_new, 0))
    partner = np.where(provisional, e_new, ti)

    pilots = np.zeros(n_read, dtype=bool)
    if hdr.type == DATA:
        pilots = (ph == hdr.phase) & (qs <= q_avail)

    # MISO separation
    pq = np.nonzero(pilots)[0]
    k = pq * dx
    r = REFERENCE[k] ^ hdr.ref
    z = np.where(r == 1, sat(-y[:, k]), y[:, k])
    if hdr.miso:
        sign = np.where(pq % 2 == 0, 1, -1)
        nb = np.where(pq == 0, 1, pq - 1)
        z_nb = partner[0][:, nb] - sign * partner[1][:, nb]
        h1 = sat(rnd(z + z_nb, 1))
        h2 = sat(rnd(sign * (z - z_nb), 1))
        made_provisional = ~new_valid[nb]
    else:
        h1 = z
        h2 = np.zeros_like(z)
        made_provisional = np.zeros(len(pq), dtype=bool)

    pilot_provisional = np.zeros(n_read, dtype=bool)
    pilot_provisional[pq] = made_provisional
    noest = ((~usable & ~pilots) | pilot_provisional) & (qs <= q_avail)
    noest_ordinal = int(np.argmax(noest)) * dx if noest.any() else None

    ti = ti.copy()
    ti[0][:, pq] = np.where(made_provisional, 0, h1)
    ti[1][:, pq] = np.where(made_provisional, 0, h2)

    # grid write-back
    if hdr.type == DATA:
        if symbol.fresh:
            words = q_avail // WORD_CARRIERS + 1
            span = words * WORD_CARRIERS
            grid.new_valid[:span] = False
            grid.old_valid[:span] = False
            grid.new_provisional[:span] = False
        else:
            grid.old[:, :, pq] = grid.new[:, :, pq]
            grid.old_valid[pq] = grid.new_valid[pq] & ~grid.new_provisional[pq]
        grid.new[0][:, pq] = h1
        grid.new[1][:, pq] = h2
        grid.new_valid[pq] = True
        grid.new_provisional[pq] = made_provisional

    # rotation
    n_q = q_avail + 1
    word = phase_word(symbol.shift, np.arange(n_q) * dx, hdr.log2n)
    cos_q, sin_q = PHASOR_C[word], PHASOR_S[word]
    v = np.zeros((2, 2, n_q), dtype=np.int64)
    for t in range(2):
        v[t][0], v[t][1] = cmul(ti[t][0][:n_q], ti[t][1][:n_q], cos_q, sin_q)

    # filter
    kk = np.arange(good)
    p = kk // dx
    phase = kk % dx
    first = p - (taps + 1) // 2 + 1
    qj = np.clip(first[:, None] + np.arange(taps)[None, :], 0, q_avail)
    table = np.array([coefs[r] for r in range(dx)], dtype=np.int64)
    c = table[phase]
    f = np.zeros((2, 2, good), dtype=np.int64)
    for t in range(2):
        for part in range(2):
            f[t][part] = sat(rnd((c * v[t][part][qj]).sum(axis=1), 11))

    # inverse rotation
    word = phase_word(symbol.shift, kk, hdr.log2n)
    cos_k, sin_k = PHASOR_C[word], PHASOR_S[word]
    h1i, h1q = cmul(f[0][0], f[0][1], cos_k, -sin_k)
    h2i, h2q = cmul(f[1][0], f[1][1], cos_k, -sin_k)

    # a window that needs a value the error cut off gives zero with the error flag
    short = np.minimum(p + taps // 2, hdr.p_last) > q_avail
    h1i, h1q, h2i, h2q = (np.where(short, 0, h) for h in (h1i, h1q, h2i, h2q))
    return h1i, h1q, h2i, h2q, noest_ordinal, short


# APB operations and their timing bounds

@dataclass
class Op:
    cycle: int
    code: int
    addr: int = 0
    data: int = 0
    mask: int = 0
    expect_slverr: bool = False
    dont_care: bool = False
    expect: int = None
    expect_mask: int = 0
    lo: int = 0
    hi: int = 0
    running: bool = False
    check_slverr: bool = None
    busy_only: bool = False

    @property
    def reg(self):
        return self.addr & 0xFFC

    @property
    def handshake(self):
        if self.code == OP_WRITE:
            return self.reg in (CTRL, SHIFT, STATUS, ERRCNT, COEF_CMD)
        if self.code == OP_READ:
            return self.reg in (STATUS, ERRCNT)
        return False

    def encode(self):
        return (self.cycle << 96 | self.code << 92 | int(self.expect_slverr) << 91
                | int(self.dont_care) << 90 | (self.addr & 0xFFF) << 78
                | (self.data & 0xFFFFFFFF) << 46 | (self.mask & 0xFFFFFFFF) << 14)


def reset_window(op):
    """Cycles in which a reset op may still hold its domain or its reload."""
    if op.code == OP_CLK_RESET:
        return op.cycle, op.cycle + op.data + 2
    return op.cycle, op.cycle + PCLK_PERIOD * (op.data + 1)


def schedule(ops):
    """Give every queued op a window [lo, hi] of clk cycles for its effect."""
    resets = [(-40, 0)] + [reset_window(op) for op in ops
                           if op.code in (OP_CLK_RESET, OP_APB_RESET)]
    charged = set()
    lo_end = hi_end = 0
    for op in ops:
        if op.code in (OP_CLK_RESET, OP_APB_RESET):
            op.lo, op.hi = reset_window(op)
            continue
        if op.code == OP_WAIT:
            lo_end = max(lo_end, op.cycle)
            hi_end = max(hi_end, op.cycle)
            op.lo = op.hi = op.cycle
            continue
        lo = max(op.cycle, lo_end)
        start = max(op.cycle, hi_end) + PCLK_PERIOD
        length = HANDSHAKE_MAX if op.handshake else PCLK_OP_MAX
        # the first op after a reset may wait for the configuration transfer
        for n, (begin, end) in enumerate(resets):
            if n not in charged and lo <= end + RESET_WAIT and start >= begin:
                charged.add(n)
                start = max(start, end)
                length += RESET_WAIT
        op.lo, op.hi = lo, start + length
        lo_end = lo + (HANDSHAKE_MIN if op.handshake else PCLK_OP_MIN)
        hi_end = op.hi
    return ops


def overlaps(a0, a1, b0, b1):
    return a0 <= b1 and b0 <= a1


# Port-level model

@dataclass
class Bus:
    i: np.ndarray
    q: np.ndarray
    index: np.ndarray
    channel: np.ndarray
    valid: np.ndarray
    sos: np.ndarray
    eos: np.ndarray
    header: np.ndarray

    def __len__(self):
        return len(self.valid)

    def words(self):
        return ((self.i.astype(np.uint64) & 0xFFF)
                | (self.q.astype(np.uint64) & 0xFFF) << np.uint64(12)
                | (self.index.astype(np.uint64) & 0x7FFF) << np.uint64(24)
                | (self.channel.astype(np.uint64) & 7) << np.uint64(39)
                | (self.valid.astype(np.uint64) & 1) << np.uint64(42)
                | (self.sos.astype(np.uint64) & 1) << np.uint64(43)
                | (self.eos.astype(np.uint64) & 1) << np.uint64(44)
                | (self.header.astype(np.uint64) & 0x7FFFF) << np.uint64(45))


class HaarlemCE:
    def __init__(self, taps=8):
        self.taps = taps
        self.latency = latency_for(taps)
        self.coef = [None] * 256
        self.grid = Grid()
        self.pclk_defaults()
        self.clk_defaults()

    def pclk_defaults(self):
        self.ctrl = 0
        self.shift = 0
        self.coef_addr = 0
        self.coef_data = 0

    def clk_defaults(self):
        self.enable = 0
        self.channel = 0
        self.cfg_shift = 0
        self.inv = True
        self.count = 0
        self.t_new = np.zeros(16, dtype=np.int64)
        self.t_old = np.zeros(16, dtype=np.int64)
        self.grid_config = None
        self.last_phase = 0
        self.last_count = 0
        self.frame_seen = False
        self.open = None
        self.busy_until = -1

    # events for STATUS and ERRCNT
    def event(self, t, kind, value=0):
        self.events.append((t, len(self.events), kind, value))

    def send_config(self, t):
        enable = self.ctrl & 1
        if enable and not self.enable:
            self.inv = True
        if enable != self.enable:
            self.event(t, 'running', enable)
        self.enable = enable
        self.channel = (self.ctrl >> 4) & 7
        self.cfg_shift = self.shift

    # symbols
    def start_symbol(self, t, index, header_word):
        sym = Symbol(t, self.channel, self.cfg_shift, header_word, self.count)
        self.count = (self.count + 1) & 0xFF
        hdr = sym.header
        sym.ok = hdr.valid and index == 0
        if sym.ok:
            fresh = self.inv or hdr.grid_config != self.grid_config
            self.frame_seen = self.frame_seen or bool(hdr.frame_start)
            if hdr.type == DATA:
                expected = (self.last_phase + sym.count - self.last_count) % hdr.dy
                if not self.frame_seen and hdr.phase != expected:
                    fresh = True
                self.inv = False
                self.grid_config = hdr.grid_config
                self.last_phase = hdr.phase
                self.last_count = sym.count
                self.frame_seen = False
                self.t_old[hdr.phase] = self.t_new[hdr.phase]
                self.t_new[hdr.phase] = sym.count
            sym.fresh = fresh
            sym.t_new = self.t_new.copy()
            sym.t_old = self.t_old.copy()
        self.open = sym
        return sym

    def symbol_error(self, sym, t, ordinal):
        if sym.error is None:
            sym.error = ordinal
            sym.error_cycle = t
            self.inv = True
            self.event(t, 'error')

    def close_symbol(self, sym, cut=None):
        self.open = None
        good = sym.error if sym.error is not None else len(sym.cycles)
        if sym.ok and good > 0:
            words = [sym.header.set * 32 + r for r in range(sym.header.dx)]
            missing = [w for w in words if self.coef[w] is None]
            if missing:
                raise ScenarioError(f'symbol at {sym.start} reads unloaded coefficient words {missing}')
            coefs = [unpack_taps(self.coef[w], self.taps) for w in words]
        else:
            coefs = None
        h1i, h1q, h2i, h2q, noest, short = estimate(sym, self.grid, coefs, self.taps)
        if noest is not None:
            self.event(sym.cycles[noest], 'noest')
        end = sym.last_cycle + self.latency
        if cut is not None:
            end = min(end, cut)
        self.busy.append((sym.start, end))
        self.busy_until = max(self.busy_until, end)
        n = len(sym.cycles)
        zeros = np.zeros(n - good, dtype=np.int64)
        self.lines.append(dict(
            cycle=np.asarray(sym.cycles, dtype=np.int64),
            sos=np.asarray(sym.sos, dtype=np.int64),
            eos=np.asarray(sym.eos, dtype=np.int64),
            error=np.r_[short.astype(np.int64), np.ones(n - good, dtype=np.int64)],
            index=np.asarray(sym.index, dtype=np.int64),
            h1i=np.r_[h1i, zeros], h1q=np.r_[h1q, zeros],
            h2i=np.r_[h2i, zeros], h2q=np.r_[h2q, zeros]))
        self.symbols.append(sym)

    # APB
    def apply_op(self, op, t):
        reg = op.reg
        op.expect_slverr = op.dont_care = False
        blocked = any(overlaps(op.lo, op.hi, b, e) for b, e in self.clk_reset_windows)
        if op.handshake and blocked:
            if op.code == OP_WRITE:
                raise ScenarioError(f'write to {reg:#05x} at {op.cycle} meets a clk reset')
            op.dont_care = True
            op.mask = 0
            op.data = 0
            # a reset only empties the pipeline, so BUSY of an idle datapath still reads 0
            if op.code == OP_READ and reg == STATUS:
                op.busy_only = True
                self.status_reads.append(op)
            return
        for b, e in self.apb_reset_windows:
            if overlaps(op.lo, op.hi, b, e):
                raise ScenarioError(f'APB op at {op.cycle} meets an APB reset')

        known = reg in (CTRL, SHIFT, STATUS, ERRCNT, COEF_ADDR, COEF_CMD, ID) or reg in COEF_DATA
        if not known:
            op.expect_slverr = True
            if op.code == OP_READ:
                op.data, op.mask = 0, 0xFFFFFFFF
            return

        if op.code == OP_WRITE:
            value = op.data
            if reg == CTRL or reg == SHIFT:
                old_channel = (self.ctrl >> 4) & 7
                before = (self.ctrl, self.shift)
                if reg == CTRL:
                    self.ctrl = value & 0x71
                else:
                    self.shift = value & 0xFFFF
                if (self.ctrl, self.shift) != before:
                    self.config_writes.append((op, {old_channel, (self.ctrl >> 4) & 7}))
                    if ((self.ctrl >> 4) & 7) != old_channel and self.open is not None:
                        raise ScenarioError(f'CHANNEL changed at {op.cycle} while a symbol is open')
                self.send_config(t)
            elif reg == STATUS:
                bits = value & (STATUS_ERROR | STATUS_NOEST)
                if bits:
                    self.event(t, 'clear', bits)
                    self.clears.append((op, bits))
            elif reg == COEF_ADDR:
                self.coef_addr = value & 0xFF
            elif reg in COEF_DATA:
                n = COEF_DATA.index(reg)
                self.coef_data &= ~(0xFFFFFFFF << (32 * n))
                self.coef_data |= (value & 0xFFFFFFFF) << (32 * n)
            elif reg == COEF_CMD:
                self.coef_cmds.append(op)
                if self.enable or self.open is not None or t <= self.busy_until:
                    op.expect_slverr = True
                    return
                if value & 1:
                    self.coef[self.coef_addr] = self.coef_data
                elif self.coef[self.coef_addr] is None:
                    raise ScenarioError(f'coefficient word {self.coef_addr} read before written')
                else:
                    self.coef_data = self.coef[self.coef_addr]
                self.coef_addr = (self.coef_addr + 1) & 0xFF
            return

        # reads
        op.mask = 0xFFFFFFFF
        if reg == CTRL:
            op.data = self.ctrl
        elif reg == SHIFT:
            op.data = self.shift
        elif reg == COEF_ADDR:
            op.data = self.coef_addr
        elif reg in COEF_DATA:
            op.data = (self.coef_data >> (32 * COEF_DATA.index(reg))) & 0xFFFFFFFF
        elif reg == COEF_CMD:
            op.data = 0
        elif reg == ID:
            op.data = ID_VALUE
        else:
            self.status_reads.append(op)

    def clk_reset(self, t):
        if self.open is not None:
            self.close_symbol(self.open, cut=t)
        self.clk_defaults()
        self.event(t, 'reset')

    # status replay after the run
    def status_value(self, t):
        error = noest = running = 0
        reload = 1
        count = 0
        for time, _, kind, value in self.events:
            if time > t:
                break
            if kind == 'error':
                error = 1
                count = min(count + 1, 0xFFFF)
            elif kind == 'noest':
                noest = 1
            elif kind == 'clear':
                error &= ~value & 1
                noest &= ~(value >> 1) & 1
            elif kind == 'reset':
                error = noest = running = count = 0
                reload = 1
            elif kind == 'running':
                running = value
            elif kind == 'reload':
                reload = value
        busy = int(any(b <= t <= e for b, e in self.busy) or
                   (self.open_at_end is not None and t >= self.open_at_end))
        status = error | noest << 1 | running << 2 | busy << 3 | reload << 4
        return status, count

    def busy_spans(self):
        spans = []
        for b, e in sorted(self.busy):
            if spans and b <= spans[-1][1] + 1:
                spans[-1][1] = max(spans[-1][1], e)
            else:
                spans.append([b, e])
        return spans

    def busy_during(self, lo, hi):
        """BUSY over [lo, hi] if the design's may rise up to BUSY_RISE cycles
        later and fall up to BUSY_FALL later than the model's, else None."""
        spans = self.busy_spans()
        if self.open_at_end is not None:
            spans.append([self.open_at_end, 1 << 62])
        for b, e in spans:
            if b + BUSY_RISE <= lo and e - BUSY_RISE > hi:
                return 1
        if all(e + BUSY_FALL < lo or b > hi for b, e in spans):
            return 0
        return None

    def finish_reads(self):
        for op in self.status_reads:
            if op.busy_only:
                if self.busy_during(op.lo, op.hi) == 0:
                    op.data, op.mask = 0, STATUS_BUSY
                continue
            lo, hi = op.lo - STATUS_MARGIN, op.hi + STATUS_MARGIN

            # a transfer after a reset waits for the configuration to be sent
            at = op.lo
            for begin, sent in self.config_sends:
                if begin <= op.lo < sent:
                    at = sent
            status, count = self.status_value(at)
            changed = set()
            for time, _, kind, _ in self.events:
                if lo <= time <= hi:
                    changed.add(kind)
            if 'reset' in changed:
                changed |= {'error', 'noest'}
            mask = 0xFFFFFFFF
            if op.reg == STATUS:
                op.data = status
                if 'error' in changed:
                    mask &= ~STATUS_ERROR
                if 'noest' in changed:
                    mask &= ~STATUS_NOEST
                busy = self.busy_during(op.lo, op.hi)
                if busy is None or (busy and 'reset' in changed):
                    mask &= ~STATUS_BUSY
                else:
                    op.data = (op.data & ~STATUS_BUSY) | busy << 3
            else:
                op.data = count
                if 'error' in changed:
                    mask &= ~0xFFFF
            op.mask = mask

    def check_margins(self, bus):
        sos_cycles = {}
        valid_sos = np.nonzero((bus.valid != 0) & (bus.sos != 0))[0]
        for ch in range(8):
            sos_cycles[ch] = valid_sos[bus.channel[valid_sos] == ch]

        def next_sos(channels, t):
            best = None
            for ch in channels:
                arr = sos_cycles[ch]
                pos = np.searchsorted(arr, t)
                if pos < len(arr):
                    best = arr[pos] if best is None else min(best, arr[pos])
            return best

        for op, channels in self.config_writes:
            nxt = next_sos(channels, op.lo)
            if nxt is not None and nxt < max(op.hi + 1, op.lo + CONFIG_MARGIN):
                raise ScenarioError(f'configuration write at {op.cycle} is {nxt - op.lo} cycles before a start of symbol')
        for begin, end, channels in self.reset_spans:
            nxt = next_sos(channels, begin - 10)
            if nxt is not None and nxt < end + RESET_MARGIN:
                raise ScenarioError(f'reset at {begin} is {nxt - end} cycles before a start of symbol')
        for op in self.coef_cmds:
            if any(overlaps(op.lo, op.hi, begin, sent + 50) for begin, sent in self.config_sends[1:]):
                raise ScenarioError(f'COEF_CMD at {op.cycle} meets a reset')
            if op.expect_slverr and op.running:
                continue
            if self.busy_during(op.lo, op.hi) is None:
                raise ScenarioError(f'COEF_CMD at {op.cycle} meets a change of BUSY')
        for op, bits in self.clears:
            for time, _, kind, _ in self.events:
                hit = (kind == 'error' and bits & STATUS_ERROR) or (kind == 'noest' and bits & STATUS_NOEST)
                if hit and op.lo - STATUS_MARGIN <= time <= op.hi + STATUS_MARGIN:
                    raise ScenarioError(f'STATUS clear at {op.cycle} meets a {kind} event at {time}')

    def run(self, bus, ops):
        schedule(ops)
        self.events = []
        self.lines = []
        self.busy = []
        self.symbols = []
        self.status_reads = []
        self.config_writes = []
        self.coef_cmds = []
        self.clears = []
        self.reset_spans = []
        self.open_at_end = None
        self.clk_reset_windows = []
        self.apb_reset_windows = []
        self.config_sends = [(-40, 50)]
        self.event(-1, 'reset')
        self.event(50, 'reload', 0)

        # timed actions: (time, order, kind, op)
        actions = []
        reset_edges = []
        for n, op in enumerate(ops):
            if op.code in (OP_WRITE, OP_READ):
                actions.append((op.lo, n, 'apb', op))
            elif op.code == OP_CLK_RESET:
                begin, end = op.cycle + 2, op.cycle + op.data + 2
                reset_edges.append((begin, end))
                actions.append((end + 100, n, 'reload', op))
                self.clk_reset_windows.append((op.cycle - 20, end + 60))
                self.config_sends.append((op.cycle, end + 100))
            elif op.code == OP_APB_RESET:
                begin, end = reset_window(op)
                actions.append((begin, n, 'apb_reset', op))
                actions.append((end + 50, n, 'default', op))
                self.apb_reset_windows.append((begin, end))
                self.config_sends.append((begin, end + 50))
        actions.sort(key=lambda a: (a[0], a[1]))
        reset_edges.sort()
        if actions and actions[-1][0] > len(bus):
            raise ScenarioError('an APB or reset action lies past the end of the bus')
        actions.append((1 << 62, 0, 'end', None))

        n = len(bus)
        valid = bus.valid.tolist()
        channel = bus.channel.tolist()
        sos = bus.sos.tolist()
        eos = bus.eos.tolist()
        index = bus.index.tolist()
        header = bus.header.tolist()
        data_i = bus.i.tolist()
        data_q = bus.q.tolist()

        reset_at = {b: e for b, e in reset_edges}
        in_reset_until = -1
        next_action = 0
        for t in range(n + 1):
            if t in reset_at:
                channels = {self.channel, (self.ctrl >> 4) & 7}
                self.clk_reset(t)
                self.event(t, 'reload', 1)
                in_reset_until = max(in_reset_until, reset_at[t] - 1)
                self.reset_spans.append((t - 2, reset_at[t], channels))
            while actions[next_action][0] <= t:
                _, _, kind, op = actions[next_action]
                next_action += 1
                if kind == 'apb':
                    op.running = bool(self.enable)
                    self.apply_op(op, t)
                elif kind == 'reload':
                    self.send_config(t)
                    self.event(t, 'reload', 0)
                elif kind == 'apb_reset':
                    channels = {self.channel}
                    self.pclk_defaults()
                    self.reset_spans.append((t, reset_window(op)[1], channels))
                elif kind == 'default':
                    self.send_config(t)
            if t <= in_reset_until:
                continue

            v = valid[t] if t < n else 0
            sym = self.open
            if sym is not None:
                ours = v and channel[t] == sym.channel
                if ours and sos[t]:
                    self.symbol_error(sym, t, len(sym.cycles))
                    self.close_symbol(sym)
                elif ours:
                    ordinal = len(sym.cycles)
                    k = index[t]
                    sym.cycles.append(t)
                    sym.index.append(k)
                    sym.i.append(data_i[t])
                    sym.q.append(data_q[t])
                    sym.sos.append(0)
                    sym.eos.append(eos[t])
                    sym.last_cycle = t
                    if sym.error is None:
                        kmax = sym.header.kmax
                        if (k != ordinal or header[t] != sym.header_word or k > kmax
                                or (eos[t] and k != kmax)):
                            self.symbol_error(sym, t, ordinal)
                    if eos[t]:
                        self.close_symbol(sym)
                    continue
                else:
                    self.symbol_error(sym, t, len(sym.cycles))
                    continue

            if v and sos[t] and channel[t] == self.channel:
                if not self.enable:
                    self.inv = True
                    continue
                sym = self.start_symbol(t, index[t], header[t])
                sym.cycles.append(t)
                sym.index.append(index[t])
                sym.i.append(data_i[t])
                sym.q.append(data_q[t])
                sym.sos.append(1)
                sym.eos.append(eos[t])
                if not sym.ok:
                    self.symbol_error(sym, t, 0)
                elif eos[t] and sym.header.kmax != 0:
                    self.symbol_error(sym, t, 0)
                if eos[t]:
                    self.close_symbol(sym)

        if self.open is not None:
            self.open_at_end = self.open.start
            self.close_symbol(self.open, cut=None)
            self.busy.pop()

        self.events.sort()
        self.finish_reads()
        self.check_margins(bus)

        # Estimates in leaving order, without those lost to a clk reset. The
        # reset clears the output registers at edge n + 2, so an estimate due
        # at that edge still leaves.
        if self.lines:
            lines = {key: np.concatenate([part[key] for part in self.lines]) for key in self.lines[0]}
        else:
            lines = {key: np.zeros(0, dtype=np.int64) for key in
                     ('cycle', 'sos', 'eos', 'error', 'index', 'h1i', 'h1q', 'h2i', 'h2q')}
        order = np.argsort(lines['cycle'], kind='stable')
        lines = {key: value[order] for key, value in lines.items()}
        keep = np.ones(len(lines['cycle']), dtype=bool)
        for begin, _ in reset_edges:
            due = lines['cycle'] + self.latency
            keep &= ~((lines['cycle'] < begin) & (due > begin))
        return {key: value[keep] for key, value in lines.items()}


def encode_estimates(lines):
    out = []
    for n in range(len(lines['cycle'])):
        word = (int(lines['cycle'][n]) << 66 | int(lines['sos'][n]) << 65
                | int(lines['eos'][n]) << 64 | int(lines['error'][n]) << 63
                | (int(lines['index'][n]) & 0x7FFF) << 48
                | (int(lines['h1i'][n]) & 0xFFF) << 36 | (int(lines['h1q'][n]) & 0xFFF) << 24
                | (int(lines['h2i'][n]) & 0xFFF) << 12 | (int(lines['h2q'][n]) & 0xFFF))
        out.append(word)
    return out
