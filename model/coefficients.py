"""Raised-cosine interpolation filters for the coefficient SRAM."""

import numpy as np

# set: (Dx, relative bandwidth, roll-off)
SETS = (
    (3, 1.0, 0.25),
    (6, 1.0, 0.25),
    (12, 1.0, 0.25),
    (24, 1.0, 0.25),
    (3, 0.7, 0.5),
    (6, 0.7, 0.5),
    (12, 0.7, 0.5),
    (24, 0.7, 0.5),
)


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    x = 2.0 * rolloff * t
    singular = np.isclose(np.abs(x), 1.0)
    denom = np.where(singular, 1.0, 1.0 - x * x)
    shape = np.where(singular, np.pi / 4.0, np.cos(np.pi * rolloff * t) / denom)
    return np.sinc(t) * shape


def phase_taps(dx, bandwidth, rolloff, phase, taps):
    """Taps for output carriers at phase (k mod Dx), scaled by 2^11."""
    centre = (taps + 1) // 2 - 1
    t = np.arange(taps) - centre - phase / dx
    h = bandwidth * raised_cosine(bandwidth * t, rolloff)
    h = h / h.sum()
    c = np.round(h * 2048).astype(np.int64)

    # Put the rounding residue on the largest tap so that the DC gain is
    # exactly 1, except where that tap would leave the 12-bit range.
    main = int(np.argmax(np.abs(c)))
    c[main] += 2048 - int(c.sum())
    return np.clip(c, -2048, 2047).tolist()


def set_taps(index, taps):
    dx, bandwidth, rolloff = SETS[index]
    return [phase_taps(dx, bandwidth, rolloff, r, taps) for r in range(dx)]


def pack(values, upper=0):
    word = 0
    for j, value in enumerate(values):
        word |= (int(value) & 0xFFF) << (12 * j)
    used = 12 * len(values)
    if used < 128:
        word |= (upper << used) & ((1 << 128) - 1)
    return word


def word(index, phase, taps, upper=0):
    return pack(set_taps(index, taps)[phase], upper)
