"""Self-checks of the reference model (run with pytest)."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import haarlem_ce_model as model  # noqa: E402
import vectors  # noqa: E402
from haarlem_ce_model import (  # noqa: E402
    HaarlemCE, Header, cmul, cordic, latency_for, rnd, sat)
from scenario import Burst as model_burst, Medium, Scenario  # noqa: E402


def cordic_error(phasors):
    c, s = phasors
    angle = 2 * np.pi * np.arange(1 << 16) / (1 << 16)
    return max(np.abs(c - 2047 * np.cos(angle)).max(), np.abs(s - 2047 * np.sin(angle)).max())


def channel_error(miso, separate=None, pp=2, count=None):
    """Relative error of the estimates of a static, noise-free channel after warm-up."""
    sc = Scenario('check', 7, 8, channel=2, noise=0.0)
    medium = Medium(sc.rng, paths=3, centre=0.0, spread=0.5, doppler=0.0)
    sc.medium = medium
    dx, dy = Header(pp=pp - 1).dx, Header(pp=pp - 1).dy
    sc.load_sets([{3: 4, 6: 5, 12: 6, 24: 7}[dx]])
    sc.configure(enable=1, shift=0)
    sc.settle()
    for _ in range(count or 2 * dy + 2):
        sc.symbol('1K', pp=pp, miso=miso)
        sc.idle(20)
    bus, ops = sc.finish()

    ce = HaarlemCE(8)
    if separate is not None:
        original = model.estimate
        model.estimate = separate
    try:
        lines = ce.run(bus, ops)
    finally:
        if separate is not None:
            model.estimate = original
    last = ce.symbols[-1]
    sel = lines['cycle'] >= last.start
    h1, h2 = medium.response(lines['index'][sel], dict(sc.truth)[last.start])
    truth = np.concatenate([h1, h2 if miso else 0 * h2]) * sc.amplitude
    est = np.concatenate([lines['h1i'][sel] + 1j * lines['h1q'][sel],
                          lines['h2i'][sel] + 1j * lines['h2q'][sel]])
    return np.sqrt(np.mean(np.abs(est - truth) ** 2) / np.mean(np.abs(truth) ** 2))


# Arithmetic

def test_rnd_ties_away_from_zero():
    assert rnd([1, -1, 3, -3, 2, -2], 1).tolist() == [1, -1, 2, -2, 1, -1]
    assert rnd([1023, 1024, -1024, -1025], 11).tolist() == [0, 1, -1, -1]
    assert rnd([4, -4, 3, -3], 3).tolist() == [1, -1, 0, 0]


def test_sat_limits():
    assert sat([2047, 2048, -2048, -2049, 1 << 40]).tolist() == [2047, 2047, -2048, -2048, 2047]


def test_cmul_corners():
    re, im = cmul(np.array([-2048]), np.array([-2048]), np.array([2047]), np.array([-2047]))
    assert (re[0], im[0]) == (-2048, 0)
    re, im = cmul(np.array([-2048]), np.array([-2048]), np.array([0]), np.array([2047]))
    assert (re[0], im[0]) == (2047, -2047)
    re, im = cmul(np.array([-2048]), np.array([2047]), np.array([2047]), np.array([2047]))
    assert (re[0], im[0]) == (-2048, -1)
    re, im = cmul(np.array([1000]), np.array([0]), np.array([2047]), np.array([0]))
    assert (re[0], im[0]) == (1000, 0)


def test_cordic_matches_cos_sin():
    # The phasor comes within 1.5 of 2047 cos and sin except at phase words
    # 155 + 16384 n, where it misses by 1.58.
    assert cordic_error((model.PHASOR_C, model.PHASOR_S)) < 1.6
    c, s = model.PHASOR_C, model.PHASOR_S
    angle = 2 * np.pi * np.arange(1 << 16) / (1 << 16)
    worse = np.nonzero(np.maximum(np.abs(c - 2047 * np.cos(angle)), np.abs(s - 2047 * np.sin(angle))) > 1.5)[0]
    assert worse.tolist() == [155, 16539, 32923, 49307]


def test_cordic_quadrants():
    c, s = cordic(np.array([0, 16384, 32768, 49152]))
    assert c.tolist() == [2047, 0, -2047, 0]
    assert s.tolist() == [0, 2047, 0, -2047]


def test_wrong_cordic_fails():
    angles = list(model.CORDIC_ANGLES)
    angles[1] += 8
    assert cordic_error(cordic(np.arange(1 << 16), angles=angles)) > 1.6


def test_reference_sequence():
    w = model.REFERENCE
    assert w[:11].tolist() == [1] * 11
    assert np.array_equal(w[:2047], w[2047:4094])
    assert w[:2047].sum() == 1024


# Geometry

def test_header_validity():
    assert Header(fft=5, pp=1).valid
    assert not Header(fft=5, pp=0).valid
    assert not Header(fft=5, ext=1, pp=0).valid
    assert Header(fft=4, ext=1, pp=0).valid
    assert not Header(fft=2, ext=1, pp=1).valid
    assert not Header(fft=6).valid
    assert not Header(type=3).valid
    assert not Header(pp=1, phase=2).valid
    assert Header(pp=7, phase=15).valid


def test_extended_offsets():
    assert Header(fft=3, ext=1, pp=6).ext_offset == 2
    assert Header(fft=3, ext=1, pp=7).ext_offset == 8
    assert Header(fft=5, ext=1, pp=1).ext_offset == 0
    assert Header(fft=5, ext=1, pp=1).p_last + 1 == 4641


def test_latency():
    assert latency_for(8) == 136
    assert latency_for(10) == 160


# Behaviour

@pytest.mark.parametrize('pp', [1, 2, 4, 6, 8])
@pytest.mark.parametrize('miso', [0, 1])
def test_noise_free_channel_after_warm_up(miso, pp):
    assert channel_error(miso, pp=pp) < 0.05


def test_wrong_separator_fails():
    """A separator that ignores the partner pilot must fail the channel check."""
    original = model.estimate

    def broken(symbol, grid, coefs, taps):
        saved = symbol.header
        symbol.header = Header(**{**saved.__dict__, 'miso': 0})
        try:
            return original(symbol, grid, coefs, taps)
        finally:
            symbol.header = saved

    assert channel_error(1, separate=broken) > 0.05


def test_estimates_leave_at_latency_in_order():
    sc = Scenario('order', 3, 8, channel=1)
    sc.load_sets([5])
    sc.configure(enable=1)
    sc.settle()
    sc.symbol('1K', pp=2)
    sc.symbol('1K', pp=2)
    sc.others(2)
    sc.symbol('1K', pp=2)
    bus, ops = sc.finish()
    lines = HaarlemCE(8).run(bus, ops)
    assert len(lines['cycle']) == 3 * 853
    assert np.all(np.diff(lines['cycle']) > 0)
    assert lines['sos'].sum() == 3 and lines['eos'].sum() == 3
    assert not lines['error'].any()


def test_gap_gives_zero_estimates_with_error():
    sc = Scenario('gap', 4, 8, channel=1)
    sc.load_sets([5])
    sc.configure(enable=1)
    sc.settle()
    burst = sc.symbol('1K', pp=2, put=False)
    burst.insert(400, sc.other(3, length=2, put=False))
    sc.put(burst)
    bus, ops = sc.finish()
    lines = HaarlemCE(8).run(bus, ops)
    # at Dx = 6 the last whole window below the gap is that of carrier 6 * (66 - 4) + 5
    assert lines['error'][:378].sum() == 0
    assert lines['error'][378:].all()
    for key in ('h1i', 'h1q', 'h2i', 'h2q'):
        assert not lines[key][378:].any()


# A plain per-carrier reading of the arithmetic, to cross-check the vectorized one

def scalar_rnd(x, n):
    mag = (abs(x) + (1 << (n - 1))) >> n
    return -mag if x < 0 else mag


def scalar_sat(x):
    return max(-2048, min(2047, x))


def scalar_cmul(a, b, c, s):
    return scalar_sat(scalar_rnd(a * c - b * s, 11)), scalar_sat(scalar_rnd(a * s + b * c, 11))


def scalar_estimate(symbol, grid, coefs, taps):
    hdr = symbol.header
    good = symbol.error if symbol.error is not None else len(symbol.cycles)
    if not symbol.ok or good == 0:
        return [[0] * good for _ in range(4)]
    dx, dy = hdr.dx, hdr.dy
    q_avail = (good - 1) // dx
    offset = (model.K_EXT[hdr.fft] // dx if hdr.ext else 0)

    ti = {}
    has_value = {}
    rebuilt = {}
    for q in range(max(q_avail, 1) + 1):
        ph = (q - offset) % dy
        t_new, t_old = int(symbol.t_new[ph]), int(symbol.t_old[ph])
        a1 = (symbol.count - t_new) % 256
        d = (t_new - t_old) % 256
        new_valid = bool(grid.new_valid[q]) and not symbol.fresh
        old_valid = bool(grid.old_valid[q]) and not symbol.fresh
        provisional = new_valid and bool(grid.new_provisional[q])
        values = []
        for t in range(2):
            for part in range(2):
                e_new, e_old = int(grid.new[t][part][q]), int(grid.old[t][part][q])
                if provisional:
                    values.append(0)
                elif new_valid and old_valid and 1 <= d <= 31 and a1 <= 31:
                    w = min(a1 * ((4096 + d // 2) // d), 4096)
                    values.append(scalar_sat(e_new + scalar_rnd((e_new - e_old) * w, 12)))
                elif new_valid:
                    values.append(e_new)
                else:
                    values.append(0)
        ti[q] = values
        has_value[q] = new_valid
        rebuilt[q] = [int(grid.new[t][part][q]) for t in range(2) for part in range(2)] if provisional else values

    if hdr.type == model.DATA:
        pilots = [q for q in range(q_avail + 1) if (q - offset) % dy == hdr.phase]
        separated = {}
        for q in pilots:
            k = q * dx
            flip = model.REFERENCE[k] ^ hdr.ref
            z = [scalar_sat(-symbol.i[k]) if flip else symbol.i[k],
                 scalar_sat(-symbol.q[k]) if flip else symbol.q[k]]
            if hdr.miso:
                s = 1 if q % 2 == 0 else -1
                neighbour = 1 if q == 0 else q - 1
                nb = rebuilt[neighbour]
                h1 = [scalar_sat(scalar_rnd(z[p] + nb[p] - s * nb[2 + p], 1)) for p in range(2)]
                h2 = [scalar_sat(scalar_rnd(s * (z[p] - nb[p] + s * nb[2 + p]), 1)) for p in range(2)]
                if not has_value[neighbour]:
                    h1, h2 = [0, 0], [0, 0]
            else:
                h1, h2 = z, [0, 0]
            separated[q] = h1 + h2
        ti.update(separated)

    def phasor(k):
        word = (symbol.shift * k * (1 << (16 - hdr.log2n))) % 65536
        return int(model.PHASOR_C[word]), int(model.PHASOR_S[word])

    v = {}
    for q in range(q_avail + 1):
        c, s = phasor(q * dx)
        v[q] = [*scalar_cmul(ti[q][0], ti[q][1], c, s), *scalar_cmul(ti[q][2], ti[q][3], c, s)]

    out = [[], [], [], []]
    for k in range(good):
        p, r = divmod(k, dx)
        acc = [0, 0, 0, 0]
        for j in range(taps):
            qj = min(max(p - (taps + 1) // 2 + 1 + j, 0), q_avail)
            for n in range(4):
                acc[n] += coefs[r][j] * v[qj][n]
        f = [scalar_sat(scalar_rnd(a, 11)) for a in acc]
        c, s = phasor(k)
        e1 = scalar_cmul(f[0], f[1], c, -s)
        e2 = scalar_cmul(f[2], f[3], c, -s)
        if min(p + taps // 2, hdr.p_last) > q_avail:
            e1, e2 = (0, 0), (0, 0)
        for n, value in enumerate((*e1, *e2)):
            out[n].append(value)
    return out


def test_vectorized_matches_scalar_reading():
    sc = Scenario('cross', 9, 8, channel=4, amplitude=1500.0, noise=30.0)
    sc.medium = Medium(sc.rng, paths=4, centre=3.0, spread=4.0, doppler=0.02)
    sc.load_sets([0, 5, 7])
    sc.configure(enable=1, shift=-77)
    sc.settle()
    for pp, miso in ((2, 1), (2, 1), (2, 1), (2, 0), (2, 0), (1, 1), (1, 1), (7, 1), (7, 1)):
        sc.symbol('1K', pp=pp, miso=miso)
    sc.symbol('1K', pp=7, kind=model.P2)
    burst = sc.symbol('1K', pp=7, put=False)
    burst.cut(500, eos=False)
    sc.put(burst)
    sc.symbol('1K', pp=7, put=True)
    bus, ops = sc.finish()

    checked = []
    original = model.estimate

    def both(symbol, grid, coefs, taps):
        before = model.Grid()
        for name in ('new', 'old', 'new_valid', 'old_valid', 'new_provisional'):
            setattr(before, name, getattr(grid, name).copy())
        result = original(symbol, grid, coefs, taps)
        expected = scalar_estimate(symbol, before, coefs, taps)
        for got, want in zip(result[:4], expected):
            assert list(got) == want
        checked.append(symbol.header.type)
        return result

    model.estimate = both
    try:
        HaarlemCE(8).run(bus, ops)
    finally:
        model.estimate = original
    assert len(checked) == 12


def test_clk_reset_keeps_estimates_due_before_it_acts():
    sc = Scenario('reset', 5, 8, channel=1)
    sc.load_sets([5])
    sc.configure(enable=1)
    sc.settle()
    start = sc.now
    sc.clk_reset(3, at=start + 500)
    sc.symbol('1K', pp=2)
    bus, ops = sc.finish()
    lines = HaarlemCE(8).run(bus, ops)
    due = lines['cycle'] + latency_for(8)
    assert due.max() == start + 500 + 2
    assert lines['cycle'].max() < start + 500


# What the cases must keep reaching

def test_shift_case_saturates_both_transmitters():
    lines = vectors.build('shift', vectors.rtl_taps())[3]
    for key in ('h1i', 'h1q', 'h2i', 'h2q'):
        assert (lines[key] == 2047).any() and (lines[key] == -2048).any()


def test_shift_case_saturates_the_rotation_before_the_filter(monkeypatch):
    taps = vectors.rtl_taps()
    _, bus, ops, lines, _ = vectors.build('shift', taps)
    original = model.estimate
    rotations = []

    # The first two products of each symbol are its rotations before the filter.
    # Their lower limit moves to -2046 here, and that must show in the estimates.
    def rotate(a, b, c, s):
        out = cmul(a, b, c, s)
        if len(rotations[-1]) == 2:
            return out
        unlimited = rnd(a * c - b * s, 11), rnd(a * s + b * c, 11)
        rotations[-1].append(unlimited)
        return tuple(np.where(value < -2048, -2046, part) for value, part in zip(unlimited, out))

    def estimate(*args):
        rotations.append([])
        return original(*args)

    monkeypatch.setattr(model, 'cmul', rotate)
    monkeypatch.setattr(model, 'estimate', estimate)
    wrong = HaarlemCE(taps).run(bus, ops)
    for transmitter in range(2):
        for part in range(2):
            values = np.concatenate([symbol[transmitter][part] for symbol in rotations if symbol])
            assert (values > 2047).any() and (values < -2048).any()
    for key in ('h1i', 'h1q', 'h2i', 'h2q'):
        assert (wrong[key] != lines[key]).any()


def test_errors_case_stops_before_the_second_pilot_bearing_carrier():
    ce = vectors.build('errors', vectors.rtl_taps())[4]
    early = [s for s in ce.symbols if s.ok and s.error is not None and 0 < s.error <= s.header.dx]
    assert len(early) == 3


# Warm-up, frame boundaries and errors

def static_run(symbols, separate=None):
    """A noise-free MISO channel with H1 = 1000 and H2 = 200 on every carrier."""
    sc = Scenario('static', 11, 8, channel=2, amplitude=900.0, noise=0.0)
    sc.medium = Medium.echoes([[0.0], [0.0]], [[1000 / 900], [200 / 900]])
    sc.load_sets([4, 5])
    sc.configure(enable=1, shift=0)
    sc.settle()
    symbols(sc)
    bus, ops = sc.finish()
    ce = HaarlemCE(8)
    original = model.estimate
    if separate is not None:
        model.estimate = separate
    try:
        lines = ce.run(bus, ops)
    finally:
        model.estimate = original
    return ce, lines


def symbol_error(ce, lines, n):
    """Largest distance from (1000, 200) over the inner carriers of symbol n."""
    symbol = ce.symbols[n]
    sel = (lines['cycle'] >= symbol.start) & (lines['cycle'] < symbol.start + len(symbol.cycles))
    sel &= (lines['index'] >= 48) & (lines['index'] <= 800)
    h1 = lines['h1i'][sel] + 1j * lines['h1q'][sel]
    h2 = lines['h2i'][sel] + 1j * lines['h2q'][sel]
    return max(np.abs(h1 - 1000).max(), np.abs(h2 - 200).max())


def pp1_symbols(sc):
    for _ in range(10):
        sc.symbol('1K', pp=1)
        sc.idle(20)


def test_estimates_are_right_once_every_phase_has_come_round():
    ce, lines = static_run(pp1_symbols)
    assert [symbol_error(ce, lines, n) <= 4 for n in range(4, 10)] == [True] * 6


def test_first_estimates_used_as_valid_fail_the_warm_up_check():
    """Without the provisional mark, symbol 7 extrapolates from a wrong first estimate."""
    original = model.estimate

    def forgetful(symbol, grid, coefs, taps):
        grid.new_provisional[:] = False
        return original(symbol, grid, coefs, taps)

    ce, lines = static_run(pp1_symbols, separate=forgetful)
    assert symbol_error(ce, lines, 7) > 100


def test_p2_symbols_after_a_short_frame_read_the_grid():
    def frames(sc):
        sc.frame()
        sc.symbol('1K', pp=1, kind=model.P2)
        for l in range(1, 61):
            sc.symbol('1K', pp=1, phase=l % 4)
        sc.frame()
        sc.symbol('1K', pp=1, kind=model.P2)
        sc.symbol('1K', pp=1, phase=1)

    ce, lines = static_run(frames)
    p2 = ce.symbols[61]
    assert p2.header.type == model.P2 and not p2.fresh
    assert not ce.symbols[62].fresh
    assert symbol_error(ce, lines, 61) <= 4 and symbol_error(ce, lines, 62) <= 4


def test_extrapolation_reaches_no_further_than_the_spacing():
    assert model.weight(15, 3) == 4096
    assert model.weight(3, 4) == 3072
    assert model.weight(15, 16) == 3840
    assert model.weight(31, 1) == 4096


def test_error_cuts_the_windows_that_reach_past_it():
    sc = Scenario('cut', 12, 8, channel=1)
    sc.load_sets([7])
    sc.configure(enable=1)
    sc.settle()
    for _ in range(5):
        sc.symbol('8K', pp=7)
    burst = sc.symbol('8K', pp=7, put=False)
    burst.insert(4800, model_burst(1))
    start = sc.put(burst)
    bus, ops = sc.finish()
    lines = HaarlemCE(8).run(bus, ops)
    last = {key: value[lines['cycle'] >= start] for key, value in lines.items()}
    # Q_avail is 199 at Dx = 24, and carrier k needs q up to floor(k / 24) + 4
    assert not last['error'][:4704].any()
    assert last['error'][4704:].all()
    assert (last['h1i'][:4704] != 0).mean() > 0.9
    for key in ('h1i', 'h1q', 'h2i', 'h2q'):
        assert not last[key][4704:].any()
