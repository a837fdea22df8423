"""Symbol errors of every kind and a phase jump, each followed by 2 * Dy good symbols, three
first errors before the second pilot-bearing carrier, each followed by two, and errors that cut
off the filter windows of earlier carriers."""

from haarlem_ce_model import schedule
from scenario import STATUS, Burst, Medium

SEED = 909
OPTIONS = dict(channel=1)


def recover(sc, count=4, pp=4):
    for _ in range(count):
        sc.symbol('1K', pp=pp)
        sc.others(1, lengths=(20, 100))


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([2, 3])
    sc.configure(enable=1, shift=0)
    sc.settle()
    recover(sc, 2)

    # missing valid cycle inside a 4K symbol
    sc.frame()
    burst = sc.symbol('4K', pp=4, put=False)
    burst.insert(2000, Burst(1))
    sc.put(burst)
    sc.frame()
    recover(sc)

    # another channel's carrier just before our last one
    burst = sc.symbol('1K', pp=4, put=False)
    burst.insert(852, sc.other(3, length=1, put=False))
    sc.put(burst)
    recover(sc)

    # carriers out of order
    burst = sc.symbol('1K', pp=4, put=False)
    burst.swap(500, 501)
    sc.put(burst)
    recover(sc)

    # header change inside the symbol
    burst = sc.symbol('1K', pp=4, put=False)
    burst.header[300:] ^= 1 << 11
    sc.put(burst)
    recover(sc)

    # early end of symbol
    burst = sc.symbol('1K', pp=4, put=False)
    burst.cut(601)
    sc.put(burst)
    sc.idle(10)
    recover(sc)

    # start of symbol while open: the open symbol ends with an error there
    burst = sc.symbol('1K', pp=4, put=False)
    burst.cut(700, eos=False)
    sc.put(burst)
    recover(sc)

    # index above Kmax
    burst = sc.symbol('1K', pp=4, put=False)
    tail = burst.take(850)
    tail.index += 3
    tail.eos[:] = 0
    tail.eos[-1] = 1
    burst.eos[-1] = 0
    burst.insert(len(burst), tail)
    sc.put(burst)
    recover(sc)

    # a gap, then the symbol stays open until our next start of symbol
    burst = sc.symbol('1K', pp=4, put=False)
    burst.insert(300, sc.other(5, length=20, put=False))
    burst.cut(500, eos=False)
    sc.put(burst)
    sc.idle(50)
    recover(sc)

    # a skipped symbol: the phase jumps with no frame start
    sc.frame_symbol += 1
    recover(sc)

    # A first error before carrier 24, the second pilot-bearing carrier of PP7,
    # leaves the filter only v(0): a gap at carrier 5, a carrier out of order at
    # 10 and an early end of symbol at 20
    sc.frame()
    burst = sc.symbol('1K', pp=7, put=False)
    burst.insert(5, Burst(1))
    sc.put(burst)
    recover(sc, 2, pp=7)

    burst = sc.symbol('1K', pp=7, put=False)
    burst.swap(10, 11)
    sc.put(burst)
    recover(sc, 2, pp=7)

    burst = sc.symbol('1K', pp=7, put=False)
    burst.cut(21)
    sc.put(burst)
    recover(sc, 2, pp=7)

    sc.idle(600)
    sc.read_status(0x07, errors=11)

    # ERROR and NOEST are cleared by writing 1; ERRCNT stays
    sc.write(STATUS, 0x01)
    sc.read_status(0x06, errors=11)
    sc.write(STATUS, 0x02)
    sc.read_status(0x04, errors=11)
    after_ops(sc)
    cut_windows(sc)


def after_ops(sc):
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)


def good(sc, size, pp, count):
    for _ in range(count):
        sc.symbol(size, pp=pp)
        sc.others(1, lengths=(20, 100))


# Estimates whose windows an error cut off leave as zero with the error flag, and a symbol
# cut without an end strobe drains while the bus stays idle.
def cut_windows(sc):
    # 8K PP7 (Dx = 24): valid missing at carrier 4,800
    good(sc, '8K', 7, 4)
    burst = sc.symbol('8K', pp=7, put=False)
    burst.insert(4800, Burst(1))
    sc.put(burst)
    good(sc, '8K', 7, 4)

    # 1K PP7: an error after the last pilot-bearing carrier (840) cuts no window
    burst = sc.symbol('1K', pp=7, put=False)
    burst.insert(846, Burst(1))
    sc.put(burst)
    good(sc, '1K', 7, 4)

    # 1K PP7: an early end of symbol just after a pilot-bearing carrier
    burst = sc.symbol('1K', pp=7, put=False)
    burst.cut(481)
    sc.put(burst)
    good(sc, '1K', 7, 4)

    # a symbol that stops without its end strobe, then nothing on the bus for 500 cycles
    burst = sc.symbol('1K', pp=6, put=False)
    burst.cut(600, eos=False)
    sc.put(burst)
    sc.idle(500)
    good(sc, '1K', 6, 4)

    # one missing valid cycle with the filter full
    burst = sc.symbol('2K', pp=6, put=False)
    burst.insert(1000, Burst(1))
    sc.put(burst)
    sc.idle(500)
    good(sc, '1K', 6, 4)

    sc.idle(600)
    sc.read_status(0x07, errors=16)

    new_start_on_held_word(sc)


# A start of symbol that cuts an open symbol while all three word buffers are held: the
# word of the last carrier is dropped two cycles after the other two, and the new symbol
# must not take it over. Whatever stays held would keep BUSY up once the bus is idle.
def new_start_on_held_word(sc):
    after_ops(sc)
    good(sc, '1K', 4, 2)
    burst = sc.symbol('1K', pp=4, put=False)
    burst.cut(772, eos=False)
    sc.put(burst)
    good(sc, '1K', 4, 4)
    sc.idle(600)
    sc.read(STATUS, expect=0x04, mask=0x0C)
