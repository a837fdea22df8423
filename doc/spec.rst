Haarlem-CE specification
========================

Haarlem-CE estimates the channel of one DVB-T2 receive channel in MISO mode.
It reads its channel's FFT output from the carrier bus, finds the scattered
pilots, separates the two transmitters, keeps the two newest pilot estimates
of every pilot-bearing carrier in SRAM, extrapolates them in time to the
current symbol, and interpolates in frequency to every active carrier. It is
hardened once as an ASAP7 macro at 1.0 GHz and placed eight times in one
column, so the carrier bus also passes through it to the instance above.

The ports, registers, resets and the behaviour at the ports are in
``doc/interface.rst``. This page gives the arithmetic, the structure, the
memories, the clocks, the floorplan and the budgets. The reference model in
``model/`` implements the arithmetic bit for bit, and the RTL must match it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - carrier feedthrough
     - ``carrier_feedthrough``
     - one register from ``cbus_in_*`` to ``cbus_out_*``, with no reset
   * - pilot locator
     - ``pilot_locator``
     - channel filter, symbol framing and errors, pilot positions, reference
       PRBS, BPSK stripping
   * - MISO separator
     - ``miso_separator``
     - one estimate per transmitter from each pilot and its partner
   * - grid engine
     - ``grid_engine``
     - eight ``grid_sram`` wrappers, read once and written back once per
       symbol
   * - time interpolator
     - ``time_interpolator``
     - symbol count, per-phase table, invalidation, extrapolation in time
   * - frequency interpolator
     - ``frequency_interpolator``
     - phase rotation, polyphase FIR of ``TAPS`` taps per transmitter,
       inverse rotation, ``coef_sram`` wrapper
   * - APB registers
     - ``apb_registers``
     - registers, coefficient access and the handshake to the ``clk`` side

Shared cells sit behind wrappers: ``clock_gate`` (ASAP7 ICG),
``sync_cell`` (two-flop synchronizer) and ``reset_sync``.

Notation
--------

Every value is an integer. rnd(x, n) divides by 2^n and rounds to nearest,
ties away from zero: sign(x) * floor((abs(x) + 2^(n-1)) / 2^n). sat(x)
limits x to the 12-bit range -2048 to 2047. A complex value is a pair (I, Q),
and each operation below applies to both parts unless the formula mixes them.
Every unit's output is rounded and saturated to 12 bits, as written.

Pilot geometry
--------------

.. list-table::
   :header-rows: 1

   * - FFT size
     - N
     - Kmax normal
     - Kmax extended
     - K_ext
   * - 1K
     - 1024
     - 852
     -
     -
   * - 2K
     - 2048
     - 1704
     -
     -
   * - 4K
     - 4096
     - 3408
     -
     -
   * - 8K
     - 8192
     - 6816
     - 6912
     - 48
   * - 16K
     - 16384
     - 13632
     - 13920
     - 144
   * - 32K
     - 32768
     - 27264
     - 27840
     - 288

.. list-table::
   :header-rows: 1

   * - pattern
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - Dx
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - Dy
     - 4
     - 2
     - 4
     - 2
     - 4
     - 2
     - 4
     - 16

K_ext is 0 in normal carrier mode. The pilot-bearing carriers are the carriers
k = q * Dx for q = 0 to P_last = floor(Kmax / Dx). At most 4,645 of them
exist in a valid header. The phase of pilot-bearing carrier q is
ph(q) = (q - K_ext / Dx) mod Dy. A data symbol whose pattern phase is l mod Dy
has a scattered pilot on every pilot-bearing carrier with ph(q) = l mod Dy,
which is the DVB-T2 rule (k - K_ext) mod (Dx Dy) = Dx (l mod Dy). P2 and
frame closing symbols are not searched for pilots.

The reference sequence w(n) comes from an 11-bit register s, set to all ones
at n = 0. For each step, w(n) is bit 10 of s, and s then shifts left by one
with (bit 10 xor bit 8) entering at bit 0. This is the generator
x^11 + x^2 + 1. DVB-T2 indexes it in the extended carrier numbering, so bus
carrier k takes w(k + E). E is 48, 144 and 288 in normal carrier mode of 8K,
16K and 32K (the K_ext of the extended mode of the same size), and 0 in
extended mode and at 1K, 2K and 4K. The locator loads s at bus carrier 0
with the state E steps on: 0x7F6, 0x45C and 0x5EF, or all ones where E is 0.
Releases 1.0 to 1.4 loaded all ones in every mode. The pilot's reference bit
is r(k) = w(k + E) xor p, with p the header's reference bit. The
locator strips the BPSK modulation: z = y when r(k) is 0, and
z = sat(-y) when it is 1. The boost of the pilot amplitude is not divided
out, so the estimates carry the pattern's pilot boost, which the equalizer
removes with its own per-pattern gain.

Symbols and the grid
--------------------

The time interpolator numbers the accepted symbols of the channel with an
8-bit count c (c of the first accepted symbol after reset is 0, and the
count wraps). The count also advances on an accepted symbol whose header is
invalid or whose first index is not 0, but such a symbol makes no fresh
decision and moves no table row. It keeps, for each of the 16 possible phases, the counts
T_new and T_old of the two newest data symbols of that phase. The grid holds,
for every pilot-bearing carrier and each transmitter, the newest and the
older estimate, E_new and E_old, each with a valid bit. E_new also has a
provisional bit, explained under MISO separation.

A flag INV marks the grid as stale. It is set by a ``rst_n`` reset, by a
carrier of ours with a start of symbol that is not accepted, by the ``clk``
copy of ENABLE changing from 0 to 1, by the ``clk`` copy of CHANNEL changing
(from release 1.5), and by every symbol error (including an
error that the same start of symbol causes to the open symbol). At the start
of each accepted symbol with a valid header, the symbol decides once whether
it reads the grid as *fresh* (every entry invalid). It does when INV is set,
or when its FFT size, carrier mode, pattern, MISO bit or (from release 1.5)
channel number differs from the configuration that the grid was last written
with. The channel number compared is the one that the symbol took at its
start, so a symbol of the old channel that was already on its way when
CHANNEL moved cannot hand its grid to the new channel. A data symbol also reads it
fresh on a phase jump: when no frame start has been seen on any accepted
symbol since the previous data symbol (this one included), and its phase is
not (previous data phase + c - previous data c) mod Dy.

At the start of a data symbol, after that decision, INV is cleared, the
grid's configuration becomes the symbol's, its phase and count are kept for
the next jump check, and the table row of its phase moves on:
T_old = T_new, T_new = c. A P2 or frame closing symbol changes none of these.

During a data symbol every grid word that holds carriers up to P_last is read
once and written back once. For a pilot carrier, E_old takes E_new (with its
valid bit, but invalid when E_new was provisional) and E_new takes the new
estimate, valid, with its provisional bit. On a fresh symbol E_old is
written invalid instead, and every other carrier of the word is written with
both entries invalid. Words past the first error of the symbol are neither
read nor written. A P2 or frame closing symbol reads the grid and writes
nothing.

The grid engine reports itself busy to the time interpolator from the cycle
after it takes a start of symbol or a lookup until every word
it has read is dropped or handed to its SRAM for the write-back. A grid SRAM
is enabled only in a cycle in which the engine is busy or was busy in the
cycle before (the write-back itself). The time interpolator's busy level, and
with it STATUS.BUSY, includes the engine's. A grid SRAM takes its address and write data only in
cycles with its enable asserted, and at other times they may change freely.

Time interpolation
------------------

For pilot-bearing carrier q of a symbol with count c, the time interpolator
gives one value per transmitter, TI(q). On a data symbol, a pilot carrier's
value is the separator's new estimate, or 0 when that estimate is
provisional. Every other carrier is extrapolated from its stored entries (all
invalid on a fresh symbol), with the table row of its phase. A provisional
E_new counts as invalid here:

- a1 = (c - T_new) mod 256 and d = (T_new - T_old) mod 256;
- if both entries are valid, 1 <= d <= 31 and a1 <= 31:
  W = min(a1 * R(d), 4096) with R(d) = floor((4096 + floor(d / 2)) / d),
  and TI = sat(E_new + rnd((E_new - E_old) * W, 12));
- else if E_new is valid, TI = E_new;
- else TI = 0, and STATUS.NOEST is set.

W is a1 / d in units of 2^-12, and the cap at 1 keeps the line from reaching
further than the spacing of its two estimates. In a regular pattern a1 / d is
at most (Dy - 1) / Dy, so the cap acts only where a frame boundary or P2
symbols stretch the wait. An example is PP8 with a frame of 51 symbols, where
one phase has estimates at counts 49 and 52 and next has pilots at 68. At
count 67 the uncapped line would give 6 E_52 - 5 E_49, which raises
independent noise by a factor of 7.8, while the capped one gives
2 E_52 - E_49 (a factor of 2.2).

NOEST counts carriers q that are not pilots of the symbol, and pilots whose
new estimate is provisional, that arrived before its first error. The read of
carrier 1 as the partner of a pilot at q = 0 does not count by itself.

MISO separation
---------------

The second transmitter inverts its scattered pilots on odd pilot-bearing
carriers, s(q) = +1 for even q and -1 for odd q. Since Dy is even, every pilot
of one symbol has the same sign, so each pilot is paired with its neighbour
q' = q - 1 (q' = 1 for q = 0), whose value this symbol is its own
extrapolation TI(q') and whose sign is -s(q). With z the stripped pilot and
(h1', h2') the neighbour's two values, the rebuilt neighbour pilot is
z' = h1' - s(q) h2', kept at full width, and

- H1 = sat(rnd(z + z', 1)),
- H2 = sat(rnd(s(q) (z - z'), 1)).

In SISO, H1 = z and H2 = 0.

After the grid is invalidated, the first pilots of each phase find no stored
E_new at their neighbour, so z' is 0 and the pair (H1, H2) is wrong. Take
PP1 with H1 = 1000 and H2 = 200 everywhere: carrier 4 receives 1200, its
neighbour reads 0, and the separator gets (600, 600). The sum H1 + s(q) H2
still equals the received pilot, so such an estimate is a good partner, but it
must not be used as an estimate. It is therefore stored as *provisional*: the
separator marks a new estimate provisional when E_new of its neighbour is
invalid, and never in SISO. When a provisional E_new is read for a neighbour,
(h1', h2') is E_new itself, without extrapolation, and the new estimate that
it serves is not provisional. For every other use a provisional E_new counts
as invalid (Time interpolation), and when its carrier is next a pilot it goes
to E_old as invalid. In the example (symbols counted from 0 after the
invalidation), carrier 4 is provisional after symbol 0, is estimated again at
symbol 4 as (1000, 200) from a good neighbour and used from then on, and has
two valid entries from symbol 8.

Frequency interpolation
-----------------------

The filter works on the carriers of one symbol at a time. Let Q_avail be the
highest q whose carrier q * Dx arrived before the symbol's first error
(P_last for a symbol without error).

The window shift s (``SHIFT``, 16 bits, two's complement, taken at the start
of symbol) turns into a phase word for carrier k:
phi(k) = (s * k * 2^(16 - log2 N)) mod 2^16, one turn being 2^16. The phasor
P(phi) = (C, S) is made by a CORDIC:

- quadrant u = phi >> 14 and residue z = phi mod 2^14; x = 9944, y = 0;
- for i = 0 to 13: if z >= 0, then x, y, z = x - (y >> i), y + (x >> i),
  z - A(i); else x, y, z = x + (y >> i), y - (x >> i), z + A(i), where
  >> shifts right arithmetically (rounding down) and A = 8192, 4836, 2555,
  1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (2^16 atan(2^-i) / 2 pi,
  rounded);
- the quadrant turns (x, y) into (x, y), (-y, x), (-x, -y) or (y, -x) for
  u = 0, 1, 2, 3;
- C = sat(rnd(x, 3)) and S = sat(rnd(y, 3)) of the turned pair.

C and S are 2047 cos and 2047 sin of the angle within 1.6. A complex product
with a phasor is cmul((a, b), (C, S)) = (sat(rnd(a C - b S, 11)),
sat(rnd(a S + b C, 11))).

1. Rotation: v(q) = cmul(TI(q), P(phi(q Dx))) for q = 0 to Q_avail, for each
   transmitter. This moves the channel's impulse response to the filter's
   centre, so that a real filter serves.
2. Filter: for output carrier k, p = floor(k / Dx) and r = k mod Dx. Tap j
   (0 to TAPS - 1) takes v(q_j) with
   q_j = min(max(p - ceil(TAPS / 2) + 1 + j, 0), Q_avail), so the edge
   values repeat beyond the first and last available pilot-bearing carriers.
   With c_j the taps of coefficient word set * 32 + r,
   F = sat(rnd(sum of c_j v(q_j), 11)), for each part and transmitter.
3. Inverse rotation: the estimate is cmul(F, (C, -S)) with (C, S) = P(phi(k)).

Carriers from the first error on give zero estimates (``doc/interface.rst``).
A carrier before the error whose window needs a value that the error cut off,
that is min(p + floor(TAPS / 2), P_last) > Q_avail, also gives zero with the
error flag, because its window would otherwise repeat v(Q_avail) as if the
spectrum ended there. In a symbol without error Q_avail is P_last and the
rule never acts, so the edge rule above serves only the real band edges.

The filter keeps the rotated values of the symbols in flight in a queue of
8 * floor(TAPS / 2) + 12 entries. Ordinary traffic, including symbols that
follow each other with no gap, needs at most 8 * floor(TAPS / 2) + 4. A run of
symbols cut to a few carriers each by errors or early starts, packed into
about 100 cycles, can overflow it. An exact queue would need
24 * floor(TAPS / 2) + 10 entries, which costs 6,000 to 10,000 more cells, so
the queue keeps its size and an overflow is flagged instead.

Filter queue and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 no estimate leaves with ``est_error`` clear unless it equals
the filter output above. Release 1.0 could send wrong estimates with the flag
clear after an overflow. The queue is worked through here cycle by cycle,
because which values it drops depends on the timing of the traffic, and the
model does the same.

The queue holds one entry for each pilot-bearing carrier q = 0 to Q_avail of
an accepted symbol, in arrival order, each with the tag of its symbol. Its
first HEAD = floor(TAPS / 2) + 3 entries (7 at TAPS = 9) form the *head*,
which the window reads. The rest form the *body* of
7 * floor(TAPS / 2) + 9 entries (37), which moves its oldest entry into the
head once a cycle while the head has room. For a carrier of ours on
``cbus_in_*`` at rising edge n of ``clk``, its value enters the body at edge
n + 24 and its window works at edge n + LATENCY - 6 (n + 130 at TAPS = 9),
which is the start for the first
carrier of a symbol and an advance for every later pilot-bearing carrier
before the error. Tags compare modulo 512, and an entry is older than tag T
when (T - tag) mod 512 lies between 1 and 255. At each edge, with the state
before it:

1. The window pops entries from the head. A start pops the entries of the new
   symbol that lead the head, up to floor(TAPS / 2) + 1 of them, or a single
   entry when the head starts with one older than the new symbol. It is
   *missing* a value when fewer than floor(TAPS / 2) + 1 entries of the symbol
   lead the head. An
   advance pops the first entry when it belongs to the window's symbol, and is
   missing a value when it does not. An edge with neither pops one entry older
   than the window's symbol, if the head starts with one.
2. When a value enters, the body holds 37 entries and the window pops nothing,
   the queue drops its oldest entry, which is the first of the head. The head
   moves up by one and the body refills it. This is the only way a value is
   lost. It can drop a value with fewer than 44 entries held, for example
   right after a start has popped 5 values and left 3 in the head.
3. Let D be the tag of the last dropped value. A start or advance has *lost*
   a value when D equals the tag of its symbol. D is forgotten at a start whose
   symbol is newer than D, and never earlier, because a drop can belong to a
   symbol that the window has not reached yet.

The window becomes *flagged* at a start or advance that misses or loses a
value, when p + floor(TAPS / 2) <= P_last for the carrier p that it serves,
and stays flagged until the next start. Every carrier that passes the window
while it is flagged leaves zero with ``est_error``, like one after an error,
so the flag runs to the end of the symbol.
Without drops, a missing value is exactly the case min(p + floor(TAPS / 2),
P_last) > Q_avail above, so the rule adds nothing to ordinary traffic.

Each drop takes the oldest value, which is the next that its symbol's window
would read. Every later value of that symbol then sits one place early, so the
first window that would need the dropped value and all later windows of the
symbol are wrong, even those whose own taps hold no dropped value. The flag
therefore starts at the first carrier whose window needs a dropped value and
runs to the end of its symbol. Earlier carriers of the same symbol, which left
before the drop, stay exact. In the bench's errors run a full PP1 1K symbol
is followed by one-carrier symbols back to back. Their values fill the body
while the full symbol's window still reads, so the queue drops q = 260, 261,
263 and 264 of the full symbol. Carriers 0 to 767 leave exact, and carriers
768 to 852 (p = 256 on, the first window that needs q = 260) leave flagged.
Of those, 46 have windows whose own taps hold no dropped value, and without
the rule they would have left wrong with the flag clear. Every drop also sets
``STATUS.OVERFLOW`` (``doc/interface.rst``).

Latency
-------

The block is built with TAPS = 9. Synthesis of the whole block gave 50,405
cells at 8 taps and 52,275 at 9, and 9 comes nearest the planned 52,000
(``runs/``). After the second review of the plan the block synthesizes to
51,878 cells (``runs/signoff_third.rst``). An odd count puts one more tap
below the output carrier than above it, which the coefficient sets allow for.

The filter needs values up to floor(TAPS / 2) pilot-bearing carriers above the
output carrier, which is 24 * floor(TAPS / 2) carriers at Dx = 24 (96 at the
planned 8 taps, 120 at 10). ``LATENCY`` is that lookahead for Dx = 24 plus a
fixed 40 cycles of pipeline, 136 at 8 taps and 160 at 10. The pipeline budget
of 40 cycles covers the input register, locator, separator, rotation, window,
coefficient read, filter, inverse rotation and output register. A smaller Dx
leaves values waiting longer in the filter's queue, so the latency is the same
in every pattern.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - size
     - count
     - contents
   * - ``grid_sram``
     - ``fakeram7_256x256``
     - 33.25 x 84.0 um
     - 8
     - grid words, four per transmitter
   * - ``coef_sram``
     - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 1
     - eight sets of 32 filter phases

A grid word of transmitter t holds the five pilot-bearing carriers
q = 5w to 5w + 4. Word w sits in SRAM 4t + (w mod 4) at address floor(w / 4),
so 929 words per transmitter cover 4,645 carriers. Slot j = q mod 5 keeps
E_new in bits 48j + 23 to 48j and E_old in bits 48j + 47 to 48j + 24, each
with I in the upper 12 bits. Bits 240 + 2j and 241 + 2j are the valid bits of
E_new and E_old, and bit 250 + j is the provisional bit of E_new. At Dx = 3 a word's five carriers pass in 15 cycles, so a
transmitter needs at most one read and one write in 15 cycles, and
single-port memories suffice.

Both macros have only a typical timing view, so they are timed with a 10%
derate. Their read data leave 218 ps after the clock and go through one 4:1
select per transmitter into a register beside the macros.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - drives
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - carrier bus, datapath, SRAMs, the ``clk`` side of the APB handshake
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns, ``scan_en`` and ``test_mode`` are 1, and every scan chain stays in one
clock domain: 15 chains on ``clk`` and one on ``pclk``.

Clock gates sit behind the ``clock_gate`` wrapper, whose test enable is
``test_mode`` or ``scan_en``. They gate the frequency interpolator's pipeline,
the grid word registers and the APB register bank. The filter's gate is open
while carriers of ours arrive and for a drain count after the last one, and
every carrier reloads the count. The last estimates of a burst therefore
leave at ``LATENCY`` even when the next burst of this channel is a whole
symbol period away, a valid cycle is missing, or a symbol stops without its
end strobe (design review finding R3). The grid word registers are clocked
only in the cycles that load or store them, and the grid engine that decides
those cycles runs on the free clock. Each gate is also open while the
synchronized reset of its domain is asserted, so its registers return to
their reset values even when no traffic comes.

Each reset goes through ``reset_sync`` in its own domain and reaches the
registers as a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Configuration crosses from ``pclk`` to ``clk``, and
status and read data cross back, by a four-phase request and acknowledge
handshake with two-flop synchronizers (``sync_cell``). Command, address and
data are held stable while the request is up, so they are sampled only after
the synchronized request has arrived. The raw ``rst_n`` also reaches the
``pclk`` side through a ``sync_cell``, so that an access ends with
``apb_pslverr`` instead of waiting for a domain in reset.

The carrier feedthrough register has no reset and sits on the free ``clk``,
ahead of every clock gate, so a reset of one instance alone, by ``rst_n`` or
``presetn``, leaves the bus through it to the instances above unchanged. The
column bench resets each instance alone in mid-burst and checks the bus out
of the column against the bus in, two cycles earlier, in every bit.

From release 1.2 the ``clk`` side's answer (its acknowledge and
``answer_error``) has no reset. ``answer_error`` is set when the ``clk`` side
takes a request and cleared at the edge at which the command takes effect,
which for a coefficient write is the SRAM's write edge and for a read the edge
that captures the word. While its domain is in reset the ``clk`` side answers
every request that is still up, with ``answer_error`` as it stands, and an
answer holds until the request falls, through any reset. The ``pclk`` side
ends a transfer that it has sent only on that answer, also while it sees
``rst_n`` low. The interface (section Handshake transfers and resets) gives
the outcome edge by edge, and the property that follows: a ``COEF_CMD``
transfer ends normally exactly when its command was carried out. The change
is a metal-only ECO made of twelve spare gates (run record Release 1.2 ECO
runs).

Floorplan
---------

The outline is a rectangle of width W and height 1.2 W with a notch of W/4
by 0.4 W cut at the north-east corner for the channel's synchronizer macro,
so its area is 1.1 W^2. The notch is kept free of cells, pins and wires on
every layer.

The size follows from the cells and the macros. The nine macros cover
8 x 2,793 + 1,404 = 23,750 um^2. The planned 52,000 synthesized cells at
about 0.12 um^2 each take 6,300 um^2, and scan, the clock tree, hold and
timing repair add about 15%, so the placed cells come to about 7,300 um^2.
At 54% utilization over the notched core that needs
(23,750 + 7,300) / 0.54 = 57,500 um^2, which gives W = 230 um, H = 276 um and
a notch of 57.5 by 92 um. The RTL came out with about 16,700 flip-flops,
which the 0.12 um^2 average did not foresee, and the placed cells took
10,650 um^2. At W = 241.9 um the block read 54.8% placed and 56.0% routed
(``runs/signoff_second.rst``). The outline at RTL freeze holds both within a
point of 54%, since CI checks the placed DEF and sign-off the routed one:
cells, taps and SRAMs take about 34,600 um^2 placed and 35,400 um^2 routed,
and their mean of 35,000 um^2 at 54% needs a notched core of 64,800 um^2,
which W = 244.9 um gives (H = 294.0 um, a notch of 61.2 by 98.0 um). The
block then read 53.4% placed and 54.7% routed (``runs/layout_electrical.rst``).

- The eight grid SRAMs stand in four columns of two in the north-west, west
  of the notch (184 um wide there). The two columns of a transmitter face each
  other, one of them mirrored, so that their left-edge pins look into a
  shared channel that holds that transmitter's 4:1 select, word registers and
  write merge.
- The pilot locator and separator sit along the south edge beside the
  carrier-bus pins. The time interpolator lies below the SRAM block, and the
  frequency interpolator and ``coef_sram`` lie in the south-east below the
  notch, beside the ``est_`` pins. The read buses thus run south from the
  channels and converge on the interpolators around the notch.
- The carrier-bus pins take the same x offsets on the south and north edges,
  in one band west of the notch that follows a channel of the SRAM block. The
  feedthrough registers are fenced at mid-height in that band, so each side
  has about 140 um of wire.
- APB, clocks, resets and scan pins are on the west edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - carrier bus in and out
     - 350 ps inside, 650 ps outside
     - the specification gives 350 ps outside; the neighbour's own
       pin-to-register path is that outside delay, so each instance also keeps
       its own paths within 350 ps, and the constraints state 650 ps
   * - estimates
     - 550 ps inside
     - 450 ps outside to the equalizer
   * - APB
     - 5.5 ns inside
     - 4.5 ns outside, in and out, of the 10 ns ``pclk`` period
   * - clock tree
     - 350 ps insertion, 80 ps skew at SS
     - the tree runs on M5 and M6 with a non-default rule; the SRAM clock pins
       are fed about 40 ps ahead of the register leaves, which gives their
       inputs the 50 ps of hold that the macro asks for (design review
       finding R9) and is reported beside the skew
   * - setup margin before routing
     - WNS no worse than -50 ps after placement
     - slow corner with scan, clock gates, 5% OCV and the uncertainties in
   * - latency
     - 136 cycles at 8 taps, at most 160
     - 96 cycles of lookahead at Dx = 24 and 40 of pipeline
   * - static IR drop
     - 3% of the supply per rail
     - SRAMs at 4 mW each and the coefficient SRAM at 2.5 mW, with the
       workload's cell power; the chip's own share of drop is outside this
       block's budget
   * - SLVT cells
     - at most 25% of cells
     - synthesis maps to LVT first and SLVT goes only where paths need it

Power grid
----------

M1 rails with M2 followpins carry the rows. M5 and M6 straps run over the
logic and over the macros, whose supply pins are on M4. M8 and M9 straps carry
the block's VDD and VSS pins on M9, where the chip's grid connects. M6 and M8
both run horizontally, so M8 reaches the M5 straps through stacked vias.
Signals use M1 to M7.

Flow
----

Synthesis, floorplan, power grid, scan swap, placement, scan stitching and
the scan-enable tree, clock tree, routing, ECO, fill and GDS are one Tcl
script each, driven by make, with a database saved after each stage. The ECO
repairs what the extracted wires of the routed block leave of slew, load,
fanout, setup or hold, routes only the nets it changed again, and passes the
database on unchanged when nothing needs repair. The tools that run each step
are listed in ``tools/README.rst``.
