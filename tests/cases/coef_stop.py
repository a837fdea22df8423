"""Coefficient commands when the channel stops: refused while the previous symbol is still
being filtered, and accepted once ENABLE is cleared with no further symbol on the bus."""

from scenario import COEF_ADDR, COEF_CMD, COEF_DATA, CTRL, STATUS, Medium

import coefficients

SEED = 1616
OPTIONS = dict(channel=1)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([5, 6])
    sc.configure(enable=1, shift=0)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=2)
        sc.others(1)

    # ENABLE cleared during symbol A, and symbol B follows A with no gap. B is not
    # accepted, and a command sent just before B starts meets A's last carriers in the filter.
    a = sc.now
    sc.write(CTRL, 1 << 4, at=a + 300)
    sc.symbol('1K', pp=2)
    b = sc.now
    sc.write(COEF_CMD, 0, at=b - 100, slverr=True)
    sc.read(COEF_ADDR, expect=sc.coef_addr, at=b - 100)
    sc.symbol('1K', pp=2)
    sc.idle(400)
    sc.read(STATUS, expect=0x00, mask=0x0C)

    # running again, then the bus stops and ENABLE is cleared with no start of symbol after it
    sc.configure(enable=1)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=2)
        sc.others(1)
    sc.idle(400)
    sc.write(CTRL, 1 << 4)
    sc.read(STATUS, expect=0x00, mask=0x0C)
    address = 6 * 32 + 3
    sc.write(COEF_ADDR, address)
    sc.write(COEF_CMD, 0, slverr=False)
    word = coefficients.word(6, 3, sc.taps)
    for n in range(4):
        sc.read(COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
    sc.coef_addr = address + 1
    sc.coef_data = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]
    sc.coef_write(5 * 32 + 0, coefficients.word(6, 0, sc.taps))
    sc.read(COEF_ADDR, expect=5 * 32 + 1)

    # the new filter for phase 0 of set 5 is used from the next symbol on
    sc.configure(enable=1)
    sc.settle()
    sc.frame()
    for _ in range(4):
        sc.symbol('1K', pp=2)
        sc.others(1)
    sc.idle(600)
    sc.read_status(0x06, mask=0x07, errors=0)
