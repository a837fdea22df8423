#!/usr/bin/env python3
"""Write the vectors of the column benches from the release 1.5 model."""

import argparse
import importlib.util
import sys
import time
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_MODEL = ROOT / 'build' / 'eco15' / 'src' / 'model'
NO_MEASURE = 0xFFFFFFFF

# Channel and pclk phase of each level, from the bottom of the stack. No offset may be a
# multiple of 500 ps, or pclk edges would meet clk edges.
CHANNELS = {2: (5, 2), 8: (5, 2, 7, 0, 3, 6, 1, 4)}
PCLK_OFFSETS = {2: (3333, 8750), 8: (3333, 8750, 1250, 6666, 4444, 9250, 2222, 5555)}

COLUMN_RUNS = ('workload', 'reset_lower', 'reset_upper', 'reset_apb')
STACK_RUNS = ('short', 'full')


def import_model(folder):
    folder = Path(folder).resolve()
    for name in ('haarlem_ce_model.py', 'scenario.py', 'coefficients.py', 'vectors.py'):
        if not (folder / name).is_file():
            raise SystemExit(f'no {name} in {folder}: run make eco15-source first')
    sys.path.insert(0, str(folder))
    import coefficients
    import haarlem_ce_model
    import scenario

    # The block's own vector writer, for its expectation checks and the TAPS of its RTL
    spec = importlib.util.spec_from_file_location('block_vectors', folder / 'vectors.py')
    block_vectors = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(block_vectors)
    return SimpleNamespace(model=haarlem_ce_model, scenario=scenario, coefficients=coefficients,
                           vectors=block_vectors)


class Stack:
    """One carrier bus and a scenario of each level, which sees the bus one cycle per level late.

    Ops of every level are written in bus cycles. Level n's model runs on the bus delayed by n
    cycles, so its cycle t is the bus edge t as well and its estimates fall due at t + LATENCY.
    """

    def __init__(self, kit, name, seed, taps, levels):
        self.kit = kit
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.levels = [kit.scenario.Scenario(f'{name} level {n}', seed + 1000 * (n + 1), taps,
                                             channel=channel, pclk_offset_ps=offset)
                       for n, (channel, offset) in enumerate(zip(CHANNELS[levels], PCLK_OFFSETS[levels]))]
        self.channels = [sc.channel for sc in self.levels]
        self.latency = kit.model.latency_for(taps)
        self.segments = []
        self.now = 0

    # bus

    def put(self, burst):
        start = self.now
        self.segments.append(burst)
        self.now += len(burst)
        for sc in self.levels:
            sc.now = self.now
        return start

    def idle(self, n, junk=False):
        if n <= 0:
            return
        burst = self.kit.scenario.Burst(n)
        if junk:
            burst.i = self.rng.integers(-2048, 2048, n)
            burst.q = self.rng.integers(-2048, 2048, n)
            burst.index = self.rng.integers(0, 1 << 15, n)
            burst.channel = self.rng.integers(0, 8, n)
            burst.sos = self.rng.integers(0, 2, n)
            burst.eos = self.rng.integers(0, 2, n)
            burst.header = self.rng.integers(0, 1 << 19, n)
        self.put(burst)

    def idle_until(self, cycle, junk=False):
        self.idle(cycle - self.now, junk)

    def settle(self, junk=False):
        self.idle_until(max(sc.ready() for sc in self.levels), junk)

    def quiet(self, margin=20):
        return max(sc.quiet(margin) for sc in self.levels)

    def symbol(self, level, size, measure=False, **header):
        """A symbol of one level's channel; returns the bus cycle of its first carrier."""
        sc = self.levels[level]
        burst = sc.symbol(size, put=False, **header)
        start = self.put(burst)
        if measure:
            sc.measure_cycle = start + level
        return start

    def other(self, length):
        """A burst of a channel that no level owns, under a valid random header."""
        free = [channel for channel in range(8) if channel not in self.channels]
        Header = self.kit.model.Header
        header = Header(fft=0, pp=int(self.rng.integers(1, 8)), miso=int(self.rng.integers(0, 2)))
        header = Header(**{**header.__dict__, 'phase': int(self.rng.integers(0, header.dy))})
        burst = self.kit.scenario.Burst(length)
        burst.i = self.rng.integers(-1500, 1500, length)
        burst.q = self.rng.integers(-1500, 1500, length)
        burst.index = np.arange(length)
        burst.channel[:] = int(self.rng.choice(free))
        burst.valid[:] = 1
        burst.sos[0] = 1
        burst.eos[-1] = 1
        burst.header[:] = header.encode()
        return burst

    def others(self, count, lengths=(40, 400)):
        for _ in range(count):
            self.idle(int(self.rng.integers(0, 30)))
            self.put(self.other(int(self.rng.integers(*lengths))))

    def round(self, size='1K', pp=4, **header):
        """One symbol of every level in turn, with other channels' bursts between them."""
        for level in range(len(self.levels)):
            self.symbol(level, size, pp=pp, **header)
            self.others(1)

    # model

    def finish(self, margin=300):
        end = 0
        for sc in self.levels:
            self.kit.model.schedule(sc.ops)
            end = max([end] + [op.hi for op in sc.ops])
        self.idle_until(max(end + margin, self.now + self.latency + margin))

    def bus(self, delay):
        fields = self.kit.scenario.FIELDS
        segments = [self.kit.scenario.Burst(delay)] + self.segments
        return self.kit.model.Bus(**{name: np.concatenate([getattr(s, name) for s in segments])
                                     for name in fields})


def write_hex(path, values, digits):
    with open(path, 'w') as f:
        f.writelines(f'{int(v):0{digits}x}\n' for v in values)


def write_run(kit, stack, out):
    """Run the model of every level and write the run's folder."""
    stack.finish()
    folder = out / stack.name
    folder.mkdir(parents=True, exist_ok=True)
    words = stack.bus(0).words()
    write_hex(folder / 'bus.hex', words, 16)

    end_cycle = len(words)
    summary = []
    for level, sc in enumerate(stack.levels):
        model = kit.model.HaarlemCE(sc.taps, sc.pclk_offset_ps)
        lines = model.run(stack.bus(level), sc.ops)
        kit.vectors.check_expectations(f'{stack.name} level {level}', sc.ops)
        if model.evictions:
            raise kit.model.ScenarioError(f'{stack.name} level {level}: the filter queue drops '
                                          f'{len(model.evictions)} values')
        estimates = kit.model.encode_estimates(lines)

        place = folder / f'level{level}'
        place.mkdir(exist_ok=True)
        write_hex(place / 'est.hex', estimates, 25)
        write_hex(place / 'ops.hex', [op.encode() for op in sc.ops], 32)
        measure = NO_MEASURE if sc.measure_cycle is None else sc.measure_cycle
        write_hex(place / 'meta.hex', (len(estimates), len(sc.ops), measure, sc.pclk_offset_ps, sc.channel), 8)

        if len(estimates):
            end_cycle = max(end_cycle, int(lines['cycle'][-1]) + stack.latency + 1)
        end_cycle = max([end_cycle] + [op.hi for op in sc.ops])
        errors = sum(1 for event in model.events if event[2] == 'error')
        summary.append(f'{len(estimates)}/{len(sc.ops)}/{len(model.symbols)}/{errors}')

    end_cycle += 200
    write_hex(folder / 'meta.hex', (len(words), len(stack.levels), stack.latency, end_cycle), 8)
    return len(words), summary


# Runs of the column

def column_mediums(stack):
    Medium = stack.kit.scenario.Medium
    lower, upper = stack.levels
    lower.medium = Medium(lower.rng, paths=4, centre=1.0, spread=2.0, doppler=0.003)
    upper.medium = Medium(upper.rng, paths=3, centre=-0.5, spread=1.5, doppler=0.004)


def workload(stack):
    column_mediums(stack)
    lower, upper = stack.levels
    lower.load_sets([1])
    upper.load_sets([5])
    lower.configure(enable=1, shift=32)
    upper.configure(enable=1, shift=-40)
    stack.settle()

    # PP2 has Dy = 2, so four data symbols of each channel warm its grid up
    for n in range(5):
        for level, sc in enumerate(stack.levels):
            if n == 2:
                sc.wait(stack.now + 10000)
                sc.read_status(0x0E, errors=0)
            stack.symbol(level, '32K', pp=2, ext=1, measure=n == 4)
            stack.others(3, lengths=(50, 300))

    stack.idle(600)
    for sc in stack.levels:
        sc.read_status(0x06, errors=0)


def symbol_error(stack, level):
    """A 1K symbol of the level with a carrier of a free channel in the middle."""
    burst = stack.levels[level].symbol('1K', pp=4, put=False)
    burst.insert(400, stack.other(1))
    stack.put(burst)
    stack.others(1)


def reset_clk(stack, target):
    """rst_n of one level in mid-burst, short and then long, with the other level busy."""
    S = stack.kit.scenario
    column_mediums(stack)
    other = 1 - target
    mine, theirs = stack.levels[target], stack.levels[other]
    stack.levels[0].load_sets([2])
    stack.levels[1].load_sets([6])
    stack.levels[0].configure(enable=1, shift=0)
    stack.levels[1].configure(enable=1, shift=5)
    stack.settle()

    for _ in range(3):
        stack.round()
    for level in range(2):
        symbol_error(stack, level)
    for _ in range(2):
        stack.round()
    stack.idle(800)
    for sc in stack.levels:
        sc.read_status(0x07, errors=1)
    stack.idle(600)

    # Four cycles of rst_n early in a symbol of ours, while the other level's estimates of the
    # symbol just before still leave. Our burst runs on, so a carrier of ours arrives in the
    # first cycle after the reset, together with an APB read.
    stack.symbol(other, '1K', pp=4)
    start = stack.symbol(target, '1K', pp=4)
    reset = start + target + 60
    mine.clk_reset(4, at=reset)
    mine.read(S.CTRL, expect=0x01 | mine.channel << 4, at=reset + 4)
    mine.read(S.STATUS, at=reset + 4)
    theirs.read(S.CTRL, expect=0x01 | theirs.channel << 4, at=reset)
    stack.symbol(other, '1K', pp=4)
    mine.read(S.STATUS, expect=0x04, at=reset + 700)
    mine.read(S.ERRCNT, expect=0, at=reset + 700)
    stack.others(1)
    stack.idle_until(reset + 1500)

    mine.frame()
    for _ in range(4):
        stack.round()

    # 300 cycles of rst_n from the end of a symbol of ours into the other level's symbol,
    # whose carriers pass the feedthrough of the lower level in reset
    start = stack.symbol(target, '1K', pp=4)
    stack.symbol(other, '1K', pp=4)
    reset = start + target + 800
    mine.clk_reset(300, at=reset)
    theirs.read(S.STATUS, at=reset + 100)
    stack.others(1)
    stack.settle()
    mine.read(S.STATUS, expect=0x04, mask=0x1F)
    mine.read(S.ERRCNT, expect=0)
    stack.idle(800)
    mine.frame()
    for _ in range(3):
        stack.round()

    stack.idle(600)
    mine.read_status(0x06, errors=0)
    theirs.read_status(0x07, errors=1)


def reset_lower(stack):
    reset_clk(stack, 0)


def reset_upper(stack):
    reset_clk(stack, 1)


def registers(stack, sc):
    """Every address and data bit of the APB port, on a disabled level."""
    S = stack.kit.scenario
    for address in (S.ID + 1, S.ID + 2, S.ID + 3):
        sc.read(address, expect=0x48434531)
    for bit in range(6, 12):
        sc.read(1 << bit, expect=0, slverr=True)
        sc.write((1 << bit) | 0x3C, 0xFFFFFFFF, slverr=True)
    for value in (0xA5C3, 0x5A3C, 0xFFFF):
        sc.write(S.SHIFT, value)
        sc.read(S.SHIFT, expect=value)

    # Word 255 is phase 31 of set 7, which no filter reads. It is written with a random word
    # and then its complement, and read back each time.
    address = 7 * 32 + 31
    value = int.from_bytes(stack.rng.bytes(16), 'little')
    for word in (value, ~value & ((1 << 128) - 1)):
        sc.write(S.COEF_ADDR, address)
        for n in range(4):
            sc.write(S.COEF_DATA[n], (word >> (32 * n)) & 0xFFFFFFFF)
        sc.write(S.COEF_CMD, 1, slverr=False)
        for n in range(4):
            sc.write(S.COEF_DATA[n], 0)
        sc.write(S.COEF_ADDR, address)
        sc.write(S.COEF_CMD, 0, slverr=False)
        for n in range(4):
            sc.read(S.COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
        sc.read(S.COEF_ADDR, expect=0)
    sc.forget_coef()


def reset_apb(stack):
    """presetn of each level alone in mid-burst, then register decoding while it is disabled."""
    S = stack.kit.scenario
    column_mediums(stack)
    stack.levels[0].load_sets([6])
    stack.levels[1].load_sets([2])
    stack.levels[0].configure(enable=1, shift=2)
    stack.levels[1].configure(enable=1, shift=-3)
    stack.settle()
    for _ in range(4):
        stack.round()

    for target in (0, 1):
        other = 1 - target
        mine, theirs = stack.levels[target], stack.levels[other]

        # presetn for three pclk cycles early in a 2K symbol of ours, which completes with all
        # its estimates, while the other level's estimates of the symbol before still leave
        stack.symbol(other, '1K', pp=4)
        start = stack.symbol(target, '2K', pp=4)
        reset = start + target + 60
        mine.apb_reset(3, at=reset)
        after = reset + 41
        mine.read(S.CTRL, expect=0, at=after)
        mine.read(S.SHIFT, expect=0, at=after)
        mine.read(S.COEF_ADDR, expect=0, at=after)
        mine.read(S.COEF_DATA[1], expect=0, at=after)
        mine.read(S.ID, expect=0x48434531, at=after)
        mine.read(S.STATUS, expect=0x08, mask=0x1D, at=after)
        theirs.read(S.CTRL, at=reset + 10)
        stack.symbol(other, '1K', pp=4)
        stack.others(1)
        mine.wait(stack.now + 600)
        mine.read(S.STATUS, expect=0x00, mask=0x1D)
        mine.read(S.ERRCNT, expect=0)

        # disabled now: this symbol of ours gets no estimates
        stack.idle_until(reset + 2500)
        stack.symbol(target, '1K', pp=4)
        stack.symbol(other, '1K', pp=4)
        stack.idle(400)
        mine.wait(stack.now)
        registers(stack, mine)

        mine.configure(enable=1, shift=7 if target else -9)
        stack.settle()
        mine.frame()
        for _ in range(3):
            stack.round()
        stack.idle(600)

    for sc in stack.levels:
        sc.read_status(0x06, errors=0)


# Runs of eight levels

def stack_traffic(stack, size, ext, rounds):
    Medium = stack.kit.scenario.Medium
    for level, sc in enumerate(stack.levels):
        sc.medium = Medium(sc.rng, paths=3, centre=level / 4.0 - 1.0, spread=1.5, doppler=0.003)
        sc.load_sets([1 if level % 2 else 5])
        sc.configure(enable=1, shift=8 * level - 28)
    stack.settle()

    for n in range(rounds):
        for level in range(len(stack.levels)):
            stack.symbol(level, size, pp=2, ext=ext, measure=n == rounds - 1)
            stack.idle(int(stack.rng.integers(0, 40)), junk=True)

    stack.idle(600)
    for sc in stack.levels:
        sc.read_status(0x06, errors=0)


def short(stack):
    stack_traffic(stack, '1K', 0, 5)


def full(stack):
    stack_traffic(stack, '32K', 1, 5)


SEEDS = dict(workload=2101, reset_lower=2505, reset_upper=2506, reset_apb=2606, short=2808, full=2809)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=str(DEFAULT_MODEL), help='folder of the release 1.5 model')
    parser.add_argument('--levels', type=int, choices=sorted(CHANNELS), default=2)
    parser.add_argument('--out', help='default build/column/vectors, or build/column/vectors8 for 8 levels')
    parser.add_argument('--run', action='append', choices=COLUMN_RUNS + STACK_RUNS)
    args = parser.parse_args()

    kit = import_model(args.model)
    taps = kit.vectors.rtl_taps()
    runs = args.run or (COLUMN_RUNS if args.levels == 2 else STACK_RUNS)
    wrong = [run for run in runs if (run in COLUMN_RUNS) != (args.levels == 2)]
    if wrong:
        parser.error(f'{", ".join(wrong)} is not a run of {args.levels} levels')
    default = 'vectors' if args.levels == 2 else f'vectors{args.levels}'
    out = Path(args.out or ROOT / 'build' / 'column' / default)

    print(f'TAPS {taps}, LATENCY {kit.model.latency_for(taps)}, {args.levels} levels, model {args.model}')
    for run in runs:
        started = time.time()
        stack = Stack(kit, run, SEEDS[run], taps, args.levels)
        globals()[run](stack)
        cycles, summary = write_run(kit, stack, out)
        print(f'{run:12s} cycles {cycles:8d}  estimates/ops/symbols/errors by level {" ".join(summary)}  '
              f'{time.time() - started:5.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
