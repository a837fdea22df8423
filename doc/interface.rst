Haarlem-CE interface
====================

Haarlem-CE has two clock domains. The carrier bus, the estimate port and the
whole datapath run on ``clk`` (1.0 GHz). The APB port runs on ``pclk``
(100 MHz), which is asynchronous to ``clk``. Everything a verification
engineer needs to drive and check the block at its ports is given here. The
arithmetic that produces the estimates is in the specification
(``doc/spec.rst``), and the reference model implements both.

Ports
-----

All ports are sampled or driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - reset of the ``pclk`` domain, active low
   * - ``cbus_in_i``
     - in
     - 12
     - clk
     - south
     - carrier, in-phase part
   * - ``cbus_in_q``
     - in
     - 12
     - clk
     - south
     - carrier, quadrature part
   * - ``cbus_in_index``
     - in
     - 15
     - clk
     - south
     - carrier index k
   * - ``cbus_in_channel``
     - in
     - 3
     - clk
     - south
     - receive channel that owns the carrier
   * - ``cbus_in_valid``
     - in
     - 1
     - clk
     - south
     - a carrier is on the bus
   * - ``cbus_in_sos``
     - in
     - 1
     - clk
     - south
     - first carrier of a symbol
   * - ``cbus_in_eos``
     - in
     - 1
     - clk
     - south
     - last carrier of a symbol
   * - ``cbus_in_header``
     - in
     - 19
     - clk
     - south
     - symbol header, see below
   * - ``cbus_out_*``
     - out
     - 64
     - clk
     - north
     - the eight ``cbus_in_*`` fields, one cycle later
   * - ``est_valid``
     - out
     - 1
     - clk
     - east
     - an estimate pair is on the port
   * - ``est_sos``
     - out
     - 1
     - clk
     - east
     - estimate of the first carrier of a symbol
   * - ``est_eos``
     - out
     - 1
     - clk
     - east
     - estimate of the last carrier of a symbol
   * - ``est_error``
     - out
     - 1
     - clk
     - east
     - the symbol had an error at or before this carrier, or one that cut off
       this carrier's filter window, or (from release 1.1) the filter queue
       dropped a value that this or an earlier window of the symbol needs, and
       the values are zero
   * - ``est_index``
     - out
     - 15
     - clk
     - east
     - carrier index, as it arrived
   * - ``est_h1_i``, ``est_h1_q``
     - out
     - 12 each
     - clk
     - east
     - first transmitter's estimate
   * - ``est_h2_i``, ``est_h2_q``
     - out
     - 12 each
     - clk
     - east
     - second transmitter's estimate (zero in SISO)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - west
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - west
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - west
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - west
     - scan chain inputs, chain 15 is the ``pclk`` chain
   * - ``scan_out``
     - out
     - 16
     -
     - west
     - scan chain outputs (0 in the RTL, driven once the chains are stitched)

Numbers are two's complement. ``cbus_out_*`` repeats every ``cbus_in_*``
field one cycle later, whatever the channel, the reset state or the mode,
because the instances above depend on it. The register has no reset.

Carrier bus
-----------

A symbol of one channel arrives as a burst: one carrier a cycle, in
ascending index order from k = 0 to k = Kmax, with ``cbus_in_sos`` on the
first carrier and ``cbus_in_eos`` on the last. The header is the same on
every carrier of the symbol. Bursts of other channels and idle cycles may
come between two symbols of a channel, and two symbols of one channel may
also follow each other with no gap.

Where the 64 bits are handled as one word (the model's vectors, a bus
monitor), they are packed from bit 0 upward as ``i`` (11:0), ``q`` (23:12),
``index`` (38:24), ``channel`` (41:39), ``valid`` (42), ``sos`` (43),
``eos`` (44) and ``header`` (63:45).

The header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 2:0
     - FFT size
     - 0 1K, 1 2K, 2 4K, 3 8K, 4 16K, 5 32K; 6 and 7 are invalid
   * - 3
     - extended carrier mode
     - 1 extended; valid only with 8K, 16K and 32K
   * - 6:4
     - pilot pattern
     - 0 to 7 for PP1 to PP8
   * - 10:7
     - pattern phase
     - l mod Dy of the symbol
   * - 11
     - reference bit
     - the frame-level PN bit p(l) of the symbol
   * - 13:12
     - symbol type
     - 0 data, 1 P2, 2 frame closing; 3 is invalid
   * - 14
     - frame start
     - set on every carrier of the first symbol of a T2 frame
   * - 15
     - MISO
     - 1 MISO, 0 SISO
   * - 18:16
     - coefficient set
     - 0 to 7, the interpolation filter set for this symbol

A header is invalid if a field holds an invalid value, if the pattern phase is
Dy or more, if the extended bit is set with 1K, 2K or 4K, or if the symbol has more than 4,645 pilot-bearing
carriers (32K with PP1, in either carrier mode).

Taking carriers
---------------

The block owns the channel number in ``CTRL.CHANNEL``. A carrier is *ours*
when ``cbus_in_valid`` is 1 and ``cbus_in_channel`` equals the channel
number. Each carrier of ours with ``cbus_in_sos`` set starts a symbol. The
block *accepts* that symbol when the ``clk`` side is enabled at that cycle,
and takes the channel number, the window shift and the enable for the whole
symbol from that cycle. Carriers of ours outside an accepted symbol are
ignored and get no estimate. While a symbol is open, a gap is judged against
the channel number taken at its start, and a new start against the current
channel number. From release 1.5 a start of the current channel ends an open
symbol of another channel there (after a ``CTRL`` write moved CHANNEL),
whether the ``clk`` side is enabled or not, and it is accepted when it is
enabled. The old symbol's error was already counted at its first gap, so the
start adds none. A carrier of the open
symbol's channel with ``cbus_in_sos``, when that channel is no longer the
current one, ends the open symbol there with an error and starts nothing.

Within an accepted symbol each cycle must carry the next carrier of ours. The
first error of a symbol is the first of these:

.. list-table::
   :header-rows: 1

   * - case
     - the carrier (or cycle) that is in error
   * - the header of the first carrier is invalid, or its index is not 0
     - the first carrier
   * - a cycle without a carrier of ours before the end of symbol (a gap)
     - that cycle; it has no carrier and so no estimate
   * - a carrier whose index is not the previous index plus one
     - that carrier
   * - a carrier whose header differs from the first carrier's
     - that carrier
   * - a carrier with an index above Kmax, or ``cbus_in_eos`` on an index
       other than Kmax
     - that carrier
   * - ``cbus_in_sos`` on a carrier of ours before the end of symbol
     - the open symbol ends there with an error; the new carrier starts a new
       symbol

Every carrier of ours that arrives in an accepted symbol gets an estimate
pair, exactly ``LATENCY`` cycles later. Carriers before the first error get
normal estimates, except those whose filter window needs a pilot-bearing
carrier that the error cut off (the rule is in the specification, under
Frequency interpolation). Those carriers, the carrier in error and every later
carrier of ours, up to and including the one with ``cbus_in_eos``, get zero
values with ``est_error`` set. For example, at Dx = 24 and TAPS = 9 a gap at
carrier 4,800 flags carriers 4,704 to 4,799 as well. ``est_sos`` and ``est_eos`` copy the carrier's strobes, so
the end strobe always leaves when it arrived. After a gap the symbol stays
open until a carrier of ours with ``cbus_in_eos`` or ``cbus_in_sos``
arrives. Normal estimates resume at the next accepted symbol. Each symbol
with an error adds one to ``ERRCNT`` and sets ``STATUS.ERROR``.

From release 1.1 an overflow of the filter queue flags estimates as well. A
run of symbols cut to a few carriers each, packed closer than the latency, can
make the queue drop a value. From the first carrier whose filter window needs
the dropped value to the end of that symbol, estimates leave as zero with
``est_error`` set, and earlier carriers of the symbol keep their normal
estimates. Which values are dropped depends on the cycle timing of the
traffic, and the specification gives the rule (Frequency interpolation,
Filter queue and overflow). A flagged estimate never differs from the
filter's exact output with ``est_error`` clear, so the equalizer can hold its
previous estimate wherever the flag is set. Every drop sets
``STATUS.OVERFLOW``. It does not add to ``ERRCNT``, which counts symbol errors
at the input only, and in release 1.0 nothing showed an overflow.

The estimate port
-----------------

``LATENCY`` is 24 * floor(TAPS / 2) + 40 cycles, which is 136 at the block's
TAPS of 9 (and at the planned 8). A carrier that is on ``cbus_in_*`` at rising edge n of ``clk``
has its estimate pair on ``est_*`` at rising edge n + ``LATENCY``. The
latency does not depend on the pattern, the FFT size, the mode or the traffic
of other channels. ``est_*`` is all zero in every cycle without an estimate.

Reset
-----

Each reset passes through a two-flip-flop synchronizer in its own domain and
acts on the registers synchronously. When ``rst_n`` is low at rising edge n of
``clk``, the ``clk`` domain is held in reset from edge n + 2. When it is
high again from edge m, the domain runs normally from edge m + 2. ``presetn``
acts alike on ``pclk`` edges. A reset of one domain alone never stops the
other.

While the ``clk`` domain is in reset it takes no carrier and drives no
estimate: the registers clear at edge n + 2, so ``est_*`` is zero when
sampled at edge n + 3 and later, and estimates of carriers still in the
pipeline are lost. The ``clk`` copy of the configuration returns to
disabled with a reload request. The request is carried to the ``pclk`` side,
which sends ``CTRL`` and ``SHIFT`` again. Until they arrive the channel
accepts no symbol, and afterwards it starts at the next start of symbol of
its channel. The reload after ``rst_n`` and the push after ``presetn`` reach
the ``clk`` side within 16 ``pclk`` cycles after the reset ends. The grid is invalidated, so estimates warm up again (see the
specification). ``ERRCNT`` and ``STATUS`` return to zero.

While the ``pclk`` domain is in reset ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0, and no transfer completes. The registers return to
their defaults, and once the reset ends the ``pclk`` side sends ``CTRL`` and
``SHIFT`` to the ``clk`` side. The channel is then disabled and stops at its
next start of symbol, so what APB reads is what runs. Any APB transfer that
starts while that transfer is in progress waits for it, with ``apb_pready``
low.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Transfers follow APB with
``apb_pready``. A transfer to a register held in the ``pclk`` domain
completes in its access cycle. A transfer that needs the ``clk`` domain holds
``apb_pready`` low until a request and acknowledge handshake with the ``clk``
side completes, with at most eight wait states, or at most 24 when the
transfer first waits for the reload or push after a reset. Apart from the
``COEF_CMD`` case of release 1.0 and 1.1 under Where requests meet, a
transfer that ends with ``apb_pslverr`` never changes a register. Bits
outside the defined fields read as 0 and are not stored. While the ``pclk``
side sees ``rst_n`` holding the ``clk`` domain in reset, such a transfer ends
in its access cycle with ``apb_pslverr`` and has no effect. From release 1.2,
a transfer that was already sent to the ``clk`` side when the reset came ends
on that side's answer instead, as Handshake transfers and resets gives.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x000
     - ``CTRL``
     - RW
     - clk
     - 0
     - bit 0 ENABLE, bits 6:4 CHANNEL
   * - 0x004
     - ``SHIFT``
     - RW
     - clk
     - 0
     - bits 15:0 window shift s, two's complement, in samples
   * - 0x008
     - ``STATUS``
     - RW1C
     - clk
     - 0
     - bit 0 ERROR, bit 1 NOEST, bit 5 OVERFLOW (sticky, write 1 to clear;
       OVERFLOW from release 1.1); bit 2 RUNNING, bit 3 BUSY, bit 4 RELOAD
       (read only)
   * - 0x00C
     - ``ERRCNT``
     - RO
     - clk
     - 0
     - bits 15:0 symbols with an error, saturating at 65,535
   * - 0x010
     - ``COEF_ADDR``
     - RW
     - pclk
     - 0
     - bits 7:0 coefficient word address, set * 32 + phase
   * - 0x014
     - ``COEF_CMD``
     - W
     - clk
     -
     - bit 0: 1 writes ``COEF_DATA`` to the word at ``COEF_ADDR``, 0 reads
       the word into ``COEF_DATA``; reads as 0
   * - 0x020 to 0x02C
     - ``COEF_DATA0`` to ``COEF_DATA3``
     - RW
     - pclk
     - 0
     - bits 31:0, 63:32, 95:64 and 127:96 of the coefficient word
   * - 0x030
     - ``ID``
     - RO
     - pclk
     - 0x48434531
     - block identifier

``CTRL`` and ``SHIFT`` are held in the ``pclk`` domain and copied to the
``clk`` side. A write updates the ``pclk`` register and sends both registers
to the ``clk`` side before it completes. A read returns the ``pclk``
register at once. The ``clk`` copy changes as soon as the write arrives, so
``STATUS.RUNNING`` follows ENABLE even when no symbol comes, but the datapath
takes the copy only at a start of symbol, so a write during a symbol never
changes that symbol's results.

``STATUS`` and ``ERRCNT`` live in the ``clk`` domain, and every access to them
goes through the handshake. A read returns a snapshot taken while the
handshake was in the ``clk`` domain. ERROR is set when a symbol error is
counted. ERROR and ERRCNT take a symbol error, and NOEST a zero estimate, no
later than the edge at which the estimate of the carrier concerned is due
(edge n + ``LATENCY`` for a carrier or gap cycle at edge n). NOEST is set when the time interpolator gives a zero estimate because
no stored estimate is valid, or the only one is provisional (a first estimate
after the grid was invalidated, see the specification). OVERFLOW (from release
1.1) is set by the clock edge at which the filter queue drops a value. RUNNING is the ``clk`` copy of ENABLE. BUSY is 1
while an accepted symbol is open or any of its estimates or grid writes is
still in the pipeline. From release 1.5 an open symbol that already has its
error no longer holds BUSY. Its later carriers leave as zero estimates and
never read the coefficient SRAM. Each such carrier raises BUSY again from
the third edge after it is sampled on ``cbus_in_*`` until its estimate has
left. RELOAD is 1 from a ``rst_n`` reset until the ``pclk``
side has sent the configuration again. A write of 1 to ERROR, NOEST or
OVERFLOW clears it, unless the same cycle sets it again, in which case it
stays set. Writes to
``ERRCNT`` and ``ID`` are ignored and end normally.

``COEF_CMD`` reaches the coefficient SRAM through the handshake. It is
accepted only while the datapath is disabled, that is RUNNING and BUSY are
both 0. Otherwise it ends with ``apb_pslverr``. An accepted command
increments ``COEF_ADDR`` by one, modulo 256. A read command loads the word
into ``COEF_DATA0`` to ``COEF_DATA3``. From release 1.2 a ``COEF_CMD``
transfer ends normally exactly when its command was carried out, also when
``rst_n`` meets it, and with ``apb_pslverr`` exactly when it changed neither
the SRAM, ``COEF_ADDR`` nor ``COEF_DATA``. A read of ``COEF_CMD`` is answered at
once with 0. The filter reads the SRAM only for carriers of a symbol before
its error, and those hold BUSY, so a command and a filter read never meet.

An access to any other offset ends at once with ``apb_pslverr``, and reads
as 0. Outside the access phase of a transfer (``apb_psel`` and
``apb_penable`` both 1), ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
are 0.

Coefficient words
-----------------

The coefficient SRAM holds 256 words of 128 bits: eight sets of 32 phases.
Word ``set * 32 + r`` holds the filter for carriers at phase r (k mod Dx)
of symbols that select that set. Tap j (0 to TAPS - 1) is a 12-bit two's
complement value in bits 12j + 11 to 12j, scaled by 2^-11. Bits above the
last tap are stored and read back but not used. Phases at and above Dx are
never read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``CTRL`` or ``SHIFT`` written during a symbol
     - the symbol in progress keeps its values; the next start of symbol takes
       the new ones
   * - CHANNEL moved with ENABLE kept at 1, from release 1.5
     - the move invalidates the grid, so the first symbol of the new channel
       (or of the old one, after a move back) reads the grid fresh and warms
       up with NOEST set, as after ENABLE rising. Software needs no ENABLE
       toggle around a channel change. A move that reaches the ``clk`` side
       at edge n + 2 to n + 4, for a start of the old channel sampled at edge
       n, leaves that symbol on the old channel but makes it read the grid
       fresh
   * - a symbol cut by a gap, then ENABLE cleared and no more carriers, from
       release 1.5
     - BUSY falls once the estimates and grid writes before the error have
       left, and ``COEF_CMD`` is accepted. Later carriers of that symbol raise
       BUSY again while they pass, and a ``COEF_CMD`` then ends with
       ``apb_pslverr``
   * - ENABLE cleared during a symbol
     - that symbol completes with all its estimates; the next symbol is not
       accepted
   * - ``COEF_CMD`` while RUNNING or BUSY
     - ``apb_pslverr``, no effect, ``COEF_ADDR`` unchanged
   * - ENABLE cleared between symbols, with no further start of symbol
     - RUNNING is 0 once the write completes, and BUSY falls when the last
       estimate has left, so ``COEF_CMD`` is then accepted
   * - a write of 1 to ERROR, NOEST or OVERFLOW in the cycle that sets it
     - the bit stays set
   * - a symbol error while ``ERRCNT`` is 65,535
     - the count stays at 65,535
   * - ``rst_n`` during a handshake transfer, releases 1.0 and 1.1
     - the transfer ends with ``apb_pslverr`` once the ``pclk`` side sees
       the reset. A ``COEF_CMD`` write that reached the ``clk`` side in the
       two cycles before its reset took hold may still have written the
       coefficient word (once or twice), so software reloads the coefficients
       after a ``rst_n`` reset. A ``COEF_CMD`` that was refused and
       acknowledged, when the reset clears the answer before the ``pclk``
       side takes it, ends normally and advances ``COEF_ADDR`` with the SRAM
       untouched. Other commands have no effect on the ``clk`` side. A pulse
       too short for the ``pclk`` side to see lets the transfer complete, and
       a STATUS read then returns a snapshot from before or after the reset.
       Since a reset only empties the pipeline, BUSY reads 0 in either case
       when no symbol was open or in the pipeline.
   * - ``rst_n`` during a handshake transfer, from release 1.2
     - the outcome follows Handshake transfers and resets: the transfer ends
       on the ``clk`` side's answer, normally exactly when its command was
       carried out. Software repeats a command that ended with
       ``apb_pslverr`` and needs no coefficient reload after ``rst_n``
   * - ``presetn`` during a handshake transfer
     - the transfer is abandoned; the ``clk`` side finishes or drops the
       command, and the ``pclk`` side then sends the default configuration.
       From release 1.2 the rule is stated under Handshake transfers and
       resets
   * - an APB transfer in the first ``pclk`` cycle after ``presetn`` ends
     - it waits, with ``apb_pready`` low, until the default configuration has
       been sent, then completes
   * - an APB transfer in the first ``pclk`` cycles after ``rst_n`` ends
     - a transfer that needs the ``clk`` domain waits for the reload, then
       completes; others complete at once
   * - a carrier of ours in the first cycle after ``rst_n`` ends
     - ignored, since the channel is not enabled before the reload
   * - a symbol of another channel during our symbol
     - a gap: our symbol is in error from that cycle
   * - two symbols of ours with no gap between them
     - both are processed; each gets its estimates at ``LATENCY``
   * - the last carrier's estimate and the next symbol's first carrier
     - independent; there is no minimum gap between symbols

Handshake transfers and resets
------------------------------

This section holds from release 1.2. Edges are counted in each clock. The
``clk`` domain is in reset at ``clk`` edge c when ``rst_n`` was low at edge
c - 2, because the reset synchronizer has two stages. The ``pclk`` side sees
``rst_n`` through a two-stage synchronizer of its own, so its decision at
``pclk`` edge j follows ``rst_n`` as sampled at edge j - 2. A pulse of one
``clk`` cycle (``rst_n`` low at one ``clk`` edge) resets the ``clk`` domain
for one edge and is seen by the ``pclk`` side only when a ``pclk`` edge
falls inside it. ``presetn`` acts alike on ``pclk`` edges.

The ``pclk`` side sends a transfer that needs the ``clk`` domain at an edge
of its access phase, when no configuration push is in progress and it sees
``rst_n`` high. If it sees ``rst_n`` low at that edge the transfer ends
there with ``apb_pslverr`` and has no effect. The request reaches the ``clk``
side through two stages, so that side first sees it at edge E, the third
``clk`` edge after the request rises. What then happens depends on the first
edge at or after E at which the ``clk`` domain is in reset:

.. list-table::
   :header-rows: 1

   * - first edge in reset
     - ``COEF_CMD`` write
     - ``COEF_CMD`` read
     - ``CTRL``, ``SHIFT``, ``STATUS``, ``ERRCNT``
   * - E
     - refused
     - refused
     - refused
   * - E + 1
     - refused
     - refused
     - carried out
   * - E + 2
     - carried out
     - refused
     - carried out
   * - E + 3 or later, or none
     - carried out
     - carried out
     - carried out

A ``COEF_CMD`` while RUNNING or BUSY is refused at E + 1 whatever the reset.
A write that is carried out writes the SRAM word at edge E + 2, and a read
that is carried out captures the word at edge E + 3. A ``CTRL`` or ``SHIFT``
write carried out at a reset edge is kept by the ``pclk`` side and reaches
the ``clk`` side with the reload after the reset, and a ``STATUS`` or
``ERRCNT`` read returns the snapshot of edge E + 1.

The ``clk`` side answers by raising its acknowledge. Out of reset it does so
at E + 2 for a refused ``COEF_CMD`` and for the other commands, and at
E + 4 for a ``COEF_CMD`` carried out. In reset it answers at once, at the
first reset edge at or after E. The answer says whether the command was
carried out. Once given it holds through any later reset until the request
falls, and a request that was answered is never served again. The ``pclk``
side samples the acknowledge at the first ``pclk`` edge after it rises and
takes the answer two edges later, also while it sees ``rst_n`` low. At that
edge a ``COEF_CMD`` carried out increments ``COEF_ADDR`` and a read loads
``COEF_DATA``, and a ``CTRL`` or ``SHIFT`` write carried out updates the
register. The transfer completes at the next edge, with ``apb_pslverr``
exactly when the command was refused. A configuration push after ``presetn``
or a reload request is still dropped when the ``pclk`` side sees ``rst_n``
low, and sent again once the reset ends.

So a ``COEF_CMD`` transfer ends normally, with ``COEF_ADDR`` advanced,
exactly when its command was carried out (for a write, the SRAM word at the
old ``COEF_ADDR`` holds ``COEF_DATA``; for a read, ``COEF_DATA`` holds that
word), and ends with ``apb_pslverr`` exactly when it changed neither the
SRAM, ``COEF_ADDR`` nor ``COEF_DATA``. This holds for long resets, for pulses
too short for the ``pclk`` side to see, and for a reset that ends while the
transfer still waits. The coefficient SRAM has no reset, so software does not
reload the coefficients after an ``rst_n`` reset. It repeats any
``COEF_CMD`` that ended with ``apb_pslverr``.

The property cannot hold for ``presetn``, because the side that would report
the outcome is itself in reset before any answer can cross. While
``presetn`` holds the ``pclk`` domain in reset the transfer gets no response,
and the bus master must treat it as lost. The request falls at the first
reset edge. The ``clk`` side carries out the command at most once, when it
had already seen the request at edge E, and raises no acknowledge.
``COEF_ADDR`` and ``COEF_DATA`` return to 0 and, once the reset ends, the
default configuration is sent as for any ``presetn`` reset. A coefficient
load that ``presetn`` cut is therefore repeated from its start.

Pin order
---------

The carrier bus pins take the same x offsets on the south and north edges,
so that stacked instances abut. From west to east they are, on both edges:
``i[0..11]``, ``q[0..11]``, ``index[0..14]``, ``channel[0..2]``,
``valid``, ``sos``, ``eos``, ``header[0..18]``. On the east edge, below the
notch and from south to north: ``est_valid``, ``est_sos``, ``est_eos``,
``est_error``, ``est_index[0..14]``, ``est_h1_i[0..11]``,
``est_h1_q[0..11]``, ``est_h2_i[0..11]``, ``est_h2_q[0..11]``. On the west
edge, from south to north: ``scan_in[0..15]``, ``scan_out[0..15]``,
``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``presetn``, ``pclk``,
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0..11]``,
``apb_pwdata[0..31]``, ``apb_prdata[0..31]``, ``apb_pready``,
``apb_pslverr``. The coordinates are written by the floorplan script.
