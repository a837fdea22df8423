"""Scenario builder: carrier bus traffic, synthetic channel and APB operations."""

import numpy as np

import coefficients
from haarlem_ce_model import (
    CLOSING, COEF_ADDR, COEF_CMD, COEF_DATA, CONFIG_MARGIN, CTRL, DATA, ERRCNT,
    FFT_SIZES, ID, OP_APB_RESET, OP_CLK_RESET, OP_READ, OP_WAIT, OP_WRITE, P2,
    PCLK_PERIOD, REFERENCE, RESET_MARGIN, SHIFT, STATUS, Bus, Header, Op,
    latency_for, schedule)

FIELDS = ('i', 'q', 'index', 'channel', 'valid', 'sos', 'eos', 'header')
SIZE_CODE = {size: code for code, size in enumerate(FFT_SIZES)}
SIZE_CODE.update({'1K': 0, '2K': 1, '4K': 2, '8K': 3, '16K': 4, '32K': 5})


class Medium:
    """Two transmitters, each a few echoes with slow fading.

    Delays are given in samples of a 1K symbol and scale with the FFT size,
    so one medium suits every size of a case.
    """

    def __init__(self, rng, paths=3, centre=0.0, spread=2.0, doppler=0.003,
                 power=(0.45, 0.3)):
        self.delay = []
        self.gain = []
        self.doppler = []
        for tx in range(2):
            delay = centre + rng.uniform(-spread, spread, paths)
            gain = rng.normal(size=paths) + 1j * rng.normal(size=paths)
            gain *= np.sqrt(power[tx] / np.sum(np.abs(gain) ** 2))
            self.delay.append(delay)
            self.gain.append(gain)
            self.doppler.append(rng.uniform(-doppler, doppler, paths))

    @classmethod
    def echoes(cls, delays, gains):
        """A static medium with the given echoes, one list of delays and gains per transmitter."""
        medium = cls.__new__(cls)
        medium.delay = [np.asarray(d, dtype=float) for d in delays]
        medium.gain = [np.asarray(g, dtype=complex) for g in gains]
        medium.doppler = [np.zeros(len(d)) for d in delays]
        return medium

    def response(self, k, time):
        k = np.asarray(k, dtype=float)
        out = []
        for tx in range(2):
            h = np.zeros(k.shape, dtype=complex)
            for delay, gain, fd in zip(self.delay[tx], self.gain[tx], self.doppler[tx]):
                h += gain * np.exp(2j * np.pi * fd * time) * np.exp(-2j * np.pi * k * delay / 1024)
            out.append(h)
        return out


class Burst:
    """Consecutive bus cycles, editable before they are put on the bus."""

    def __init__(self, n=0, **fields):
        for name in FIELDS:
            setattr(self, name, np.asarray(fields.get(name, np.zeros(n, dtype=np.int64)), dtype=np.int64))
        self.time = None

    def __len__(self):
        return len(self.valid)

    def take(self, start, stop=None):
        return Burst(**{name: getattr(self, name)[start:stop].copy() for name in FIELDS})

    def insert(self, pos, other):
        for name in FIELDS:
            mine = getattr(self, name)
            setattr(self, name, np.concatenate([mine[:pos], getattr(other, name), mine[pos:]]))
        return self

    def drop(self, pos, n=1):
        for name in FIELDS:
            mine = getattr(self, name)
            setattr(self, name, np.concatenate([mine[:pos], mine[pos + n:]]))
        return self

    def swap(self, a, b):
        for name in FIELDS:
            mine = getattr(self, name)
            mine[[a, b]] = mine[[b, a]]
        return self

    def cut(self, n, eos=True):
        self.drop(n, len(self) - n)
        if eos:
            self.eos[-1] = 1
        return self


def quantize(x):
    return np.clip(np.round(x), -2048, 2047).astype(np.int64)


class Scenario:
    def __init__(self, name, seed, taps, channel=0, amplitude=900.0, noise=4.0, medium=None):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.taps = taps
        self.latency = latency_for(taps)
        self.channel = channel
        self.amplitude = amplitude
        self.noise = noise
        self.medium = medium or Medium(self.rng)
        self.segments = []
        self.now = 0
        self.ops = []
        self.measure_cycle = None
        self.time = 0
        self.frame_symbol = 0
        self.frame_pending = False
        self.set_for_dx = {}
        self.truth = []

        # mirror of the pclk registers, to skip redundant writes
        self.ctrl = 0
        self.shift = 0
        self.coef_addr = 0
        self.coef_data = [0, 0, 0, 0]

    # bus

    def put(self, burst):
        start = self.now
        self.segments.append(burst)
        self.now += len(burst)
        if burst.time is not None:
            self.truth.append((start, burst.time))
        return start

    def idle(self, n, junk=False):
        if n <= 0:
            return
        burst = Burst(n)
        if junk:
            rng = self.rng
            burst.i = rng.integers(-2048, 2048, n)
            burst.q = rng.integers(-2048, 2048, n)
            burst.index = rng.integers(0, 1 << 15, n)
            burst.channel = rng.integers(0, 8, n)
            burst.sos = rng.integers(0, 2, n)
            burst.eos = rng.integers(0, 2, n)
            burst.header = rng.integers(0, 1 << 19, n)
        self.put(burst)

    def idle_until(self, cycle, junk=False):
        self.idle(cycle - self.now, junk)

    def frame(self):
        self.frame_symbol = 0
        self.frame_pending = True

    def symbol(self, size='1K', pp=1, ext=0, miso=1, kind=DATA, phase=None, coef_set=None,
               ref=None, frame_start=None, put=True):
        """One symbol of our channel; pp counts from 1 as in PP1 to PP8."""
        fft = SIZE_CODE[size]
        if frame_start is None:
            frame_start = int(self.frame_pending)
        self.frame_pending = False
        dy = Header(pp=pp - 1).dy
        if phase is None:
            phase = self.frame_symbol % dy if kind == DATA else 0
        if kind == DATA:
            self.frame_symbol += 1
        if coef_set is None:
            coef_set = self.set_for_dx[Header(pp=pp - 1).dx]
        if ref is None:
            ref = int(self.rng.integers(0, 2))
        header = Header(fft=fft, ext=ext, pp=pp - 1, phase=phase, ref=ref, type=kind,
                        frame_start=frame_start, miso=miso, set=coef_set)
        burst = self.carriers(header, self.channel, self.time)
        burst.time = self.time
        self.time += 1
        if put:
            self.put(burst)
        return burst

    def carriers(self, header, channel, time):
        rng = self.rng
        n = header.kmax + 1
        k = np.arange(n)
        h1, h2 = self.medium.response(k, time)
        if not header.miso:
            h2 = np.zeros_like(h2)
        qpsk = (self.amplitude * 0.8 / np.sqrt(2)) * (
            (2 * rng.integers(0, 2, (2, n)) - 1) + 1j * (2 * rng.integers(0, 2, (2, n)) - 1))
        y = h1 * qpsk[0] + h2 * qpsk[1]
        if header.type == DATA and header.valid:
            dx, dy = header.dx, header.dy
            q = np.arange(header.p_last + 1)
            q = q[(q - header.ext_offset) % dy == header.phase]
            kp = q * dx
            bpsk = 1 - 2 * (REFERENCE[kp] ^ header.ref)
            sign = np.where(q % 2 == 0, 1, -1)
            y[kp] = self.amplitude * bpsk * (h1[kp] + sign * h2[kp])
        y += self.noise * (rng.normal(size=n) + 1j * rng.normal(size=n))
        burst = Burst(n)
        burst.i = quantize(y.real)
        burst.q = quantize(y.imag)
        burst.index = k.copy()
        burst.channel[:] = channel
        burst.valid[:] = 1
        burst.sos[0] = 1
        burst.eos[-1] = 1
        burst.header[:] = header.encode()
        return burst

    def raw_symbol(self, header_word, length, put=True):
        """Carriers of our channel under any header word, valid or not."""
        rng = self.rng
        burst = Burst(length)
        burst.i = rng.integers(-1500, 1500, length)
        burst.q = rng.integers(-1500, 1500, length)
        burst.index = np.arange(length)
        burst.channel[:] = self.channel
        burst.valid[:] = 1
        burst.sos[0] = 1
        burst.eos[-1] = 1
        burst.header[:] = header_word
        if put:
            self.put(burst)
        return burst

    def other(self, channel, size='1K', length=None, put=True):
        """A burst of another channel: random carriers under a valid header."""
        rng = self.rng
        header = Header(fft=SIZE_CODE[size], pp=int(rng.integers(1, 8)), miso=int(rng.integers(0, 2)))
        header = Header(**{**header.__dict__, 'phase': int(rng.integers(0, header.dy))})
        n = header.kmax + 1 if length is None else length
        burst = Burst(n)
        burst.i = rng.integers(-1500, 1500, n)
        burst.q = rng.integers(-1500, 1500, n)
        burst.index = np.arange(n)
        burst.channel[:] = channel
        burst.valid[:] = 1
        burst.sos[0] = 1
        burst.eos[-1] = 1
        burst.header[:] = header.encode()
        if put:
            self.put(burst)
        return burst

    def others(self, count, lengths=(40, 400), channels=None):
        """Short bursts of other channels with idle cycles between them."""
        rng = self.rng
        choices = [c for c in range(8) if c != self.channel] if channels is None else channels
        for _ in range(count):
            self.idle(int(rng.integers(0, 30)))
            self.other(int(rng.choice(choices)), length=int(rng.integers(*lengths)))

    def measure(self):
        self.measure_cycle = self.now

    # APB

    def op(self, code, addr=0, data=0, at=None, **extra):
        op = Op(cycle=self.now if at is None else at, code=code, addr=addr, data=data, **extra)
        self.ops.append(op)
        return op

    def write(self, addr, data, at=None, slverr=None):
        if (addr & 0xFFC) == CTRL:
            self.ctrl = data & 0x71
        elif (addr & 0xFFC) == SHIFT:
            self.shift = data & 0xFFFF
        return self.op(OP_WRITE, addr, data, at, check_slverr=slverr)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, at=None, slverr=None):
        return self.op(OP_READ, addr, 0, at, expect=expect, check_slverr=slverr,
                       expect_mask=mask if expect is not None else 0)

    def wait(self, cycle):
        return self.op(OP_WAIT, at=cycle)

    def clk_reset(self, cycles, at=None):
        return self.op(OP_CLK_RESET, data=cycles, at=at)

    def apb_reset(self, pclk_cycles, at=None):
        self.ctrl = self.shift = self.coef_addr = 0
        self.coef_data = [0, 0, 0, 0]
        return self.op(OP_APB_RESET, data=pclk_cycles, at=at)

    def coef_write(self, address, word):
        if self.coef_addr != address:
            self.write(COEF_ADDR, address)
        for n in range(4):
            part = (word >> (32 * n)) & 0xFFFFFFFF
            if self.coef_data[n] != part:
                self.write(COEF_DATA[n], part)
                self.coef_data[n] = part
        self.write(COEF_CMD, 1)
        self.coef_addr = (address + 1) & 0xFF

    def load_sets(self, sets, upper=0):
        for index in sets:
            dx = coefficients.SETS[index][0]
            self.set_for_dx.setdefault(dx, index)
            for r in range(dx):
                self.coef_write(index * 32 + r, coefficients.word(index, r, self.taps, upper))

    def configure(self, enable=1, channel=None, shift=None):
        if channel is not None:
            self.channel = channel
        if shift is not None and (shift & 0xFFFF) != self.shift:
            self.write(SHIFT, shift & 0xFFFF)
        self.write(CTRL, (enable & 1) | (self.channel & 7) << 4)

    def ready(self):
        """First cycle at which a start of symbol keeps every margin."""
        schedule(self.ops)
        cycle = 0
        for op in self.ops:
            if op.code == OP_CLK_RESET:
                cycle = max(cycle, op.cycle + op.data + 2 + RESET_MARGIN + 10)
            elif op.code == OP_APB_RESET:
                cycle = max(cycle, op.cycle + PCLK_PERIOD * (op.data + 1) + RESET_MARGIN + 10)
            elif op.code == OP_WRITE and op.reg in (CTRL, SHIFT):
                cycle = max(cycle, op.hi + 1, op.lo + CONFIG_MARGIN + 1)
        return cycle

    def settle(self, junk=False):
        self.idle_until(self.ready(), junk)

    def read_status(self, expect=None, mask=0xFFFFFFFF, errors=None):
        self.read(STATUS, expect, mask)
        self.read(ERRCNT, errors, 0xFFFFFFFF if errors is not None else 0)

    def finish(self, margin=300):
        schedule(self.ops)
        end = max([op.hi for op in self.ops] + [0])
        self.idle_until(max(end + margin, self.now + self.latency + margin))
        bus = Bus(**{name: np.concatenate([getattr(s, name) for s in self.segments])
                     for name in FIELDS})
        return bus, self.ops


__all__ = ['Scenario', 'Burst', 'Medium', 'Header', 'DATA', 'P2', 'CLOSING', 'CTRL', 'SHIFT', 'STATUS',
           'ERRCNT', 'COEF_ADDR', 'COEF_CMD', 'COEF_DATA', 'ID']
