"""presetn alone in mid-traffic: the pclk side returns to its defaults and the channel stops."""

from scenario import COEF_ADDR, COEF_CMD, COEF_DATA, CTRL, ID, SHIFT, STATUS, Medium

import coefficients

SEED = 606
OPTIONS = dict(channel=6)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=2.0, spread=1.0, doppler=0.002)
    sc.load_sets([6])
    sc.configure(enable=1, shift=2)
    sc.settle()

    # one symbol error before the reset; ERRCNT lives in the clk domain and keeps it
    burst = sc.symbol('1K', pp=4, put=False)
    burst.header[300] ^= 1 << 11
    sc.put(burst)
    for _ in range(4):
        sc.symbol('1K', pp=4)
        sc.others(2)

    # presetn during a 2K symbol, which completes with all its estimates
    start = sc.now
    reset = start + 300
    sc.apb_reset(3, at=reset)
    after = reset + 41
    sc.read(CTRL, expect=0, at=after)
    sc.read(SHIFT, expect=0, at=after)
    sc.read(COEF_ADDR, expect=0, at=after)
    sc.read(COEF_DATA[1], expect=0, at=after)
    sc.read(ID, expect=0x48434531, at=after)
    sc.read(STATUS, expect=0x0B, mask=0x1F, at=after)
    sc.symbol('2K', pp=4)
    sc.wait(sc.now + 600)
    sc.read_status(0x03, errors=1)

    # the channel is disabled now: these two symbols get no estimates
    sc.idle_until(reset + 900)
    sc.symbol('1K', pp=4)
    sc.others(2)
    sc.symbol('1K', pp=4)
    sc.idle(400)

    # the coefficient SRAM kept its contents
    sc.wait(sc.now)
    sc.write(COEF_ADDR, 6 * 32 + 7)
    sc.write(COEF_CMD, 0)
    word = coefficients.word(6, 7, sc.taps)
    for n in range(4):
        sc.read(COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
    sc.read(COEF_ADDR, expect=6 * 32 + 8)
    sc.coef_addr = 6 * 32 + 8
    sc.coef_data = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]

    sc.configure(enable=1, shift=2)
    sc.settle()
    sc.frame()
    for _ in range(5):
        sc.symbol('1K', pp=4)
        sc.others(2)

    sc.idle(600)
    sc.read_status(0x07, errors=1)
