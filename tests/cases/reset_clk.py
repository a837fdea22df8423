"""rst_n alone in mid-traffic: what APB reads after the reload against what runs."""

from scenario import CTRL, ERRCNT, STATUS, Medium

SEED = 505
OPTIONS = dict(channel=4)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([2])
    sc.configure(enable=1, shift=0)
    sc.settle()

    for _ in range(3):
        sc.symbol('1K', pp=4)
        sc.others(2)

    # one symbol error, so that the reset has something to clear
    burst = sc.symbol('1K', pp=4, put=False)
    burst.insert(400, sc.other(0, length=1, put=False))
    sc.put(burst)
    for _ in range(2):
        sc.symbol('1K', pp=4)
        sc.others(1)
    sc.idle(800)
    sc.read_status(0x07, errors=1)
    sc.idle(600)

    # rst_n for 4 cycles in the middle of a symbol; the burst runs on through
    # the reset, so a carrier of ours arrives in the first cycle after it
    start = sc.now
    reset = start + 400
    sc.clk_reset(4, at=reset)
    sc.read(CTRL, expect=0x41, at=reset + 4)
    sc.read(STATUS, at=reset + 4)
    sc.symbol('1K', pp=4)
    sc.wait(reset + 700)
    sc.read_status(0x04, errors=0)
    sc.idle_until(reset + 1500)

    # warm-up again
    sc.frame()
    for _ in range(4):
        sc.symbol('1K', pp=4)
        sc.others(1)
    sc.symbol('1K', pp=4)

    # a long reset just after a symbol, while its last estimates are in flight
    sc.clk_reset(300, at=sc.now + 40)
    sc.settle()
    sc.read(STATUS, expect=0x04, mask=0x1F)
    sc.read(ERRCNT, expect=0)
    sc.idle(800)
    sc.frame()
    for _ in range(3):
        sc.symbol('1K', pp=4)
        sc.others(1)

    sc.idle(600)
    sc.read_status(0x06, errors=0)

    # One-cycle rst_n pulses swept across a STATUS read of an idle channel. BUSY must read
    # 0 whichever edge of the handshake the pulse meets, since a reset only empties the
    # pipeline. A pulse between two pclk edges is never seen by the pclk side, so the clk
    # side serves the request that is still up in its first cycles after the reset. The
    # offsets run from before the request reaches the clk side to after it is answered.
    sc.idle(800)
    for offset in range(16, 40):
        start = sc.now
        sc.read(STATUS, at=start)
        sc.clk_reset(1, at=start + offset)
        sc.settle()
