Design review
=============

The plan was reviewed once before design work, in three independent reads
that had only the requirements and the plan. Each worked concrete cases
through it: ordinary operation, limits with errors and mode changes, and the
budgets. The faults that could be shown are below, with the fix that went into
the specification and the bench run or layout run that covers each. A run
named here is a run of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``rst_n`` alone during traffic resets the ``clk`` copy of the
       configuration while APB still reads the old values, and nothing sends
       them again. A short ``rst_n`` pulse can fall between two ``pclk``
       edges. ``presetn`` alone leaves APB reading defaults while the old
       configuration runs.
     - After ``rst_n`` the ``clk`` copy is disabled and holds a reload request
       until the ``pclk`` side has sent every register again. After
       ``presetn`` the defaults are sent, so the channel stops at its next
       start of symbol.
     - ``reset_clk``, ``reset_apb``
   * - R2
     - high
     - 32K PP4 with valid missing at carrier 10,000: the grid entries above it
       keep older pilots, which later symbols read as recent, with a wrong
       slope for up to 2 Dy - 1 symbols. A missing symbol does the same.
     - An error within a symbol and a jump in the pattern phase invalidate the
       grid and restart warm-up.
     - ``errors``
   * - R3
     - high
     - Clock gates that follow the channel's own valid stop the pipeline at
       the end of a burst, so the last estimates and write-backs wait a whole
       symbol period for the next burst of the channel.
     - A gate's enable is the unit's activity or a drain counter loaded at
       the end of a symbol.
     - ``workload`` (other channels' bursts between ours, every estimate at
       the fixed latency)
   * - R4
     - medium
     - A window-shift write crosses into ``clk`` on an arbitrary cycle, so
       one carrier could be rotated with the old shift before the filter and
       with the new one after it.
     - Registers that shape a symbol's results are taken at its start and
       travel with it.
     - ``shift``
   * - R5
     - medium
     - SISO to MISO with PP8: every second-transmitter entry is a stored SISO
       zero still marked valid, so the first MISO pilots extrapolate against
       it for up to 32 symbols.
     - A change of MISO mode invalidates the grid like the other header
       changes.
     - ``miso_siso``
   * - R6
     - medium
     - After an error at carrier 10,000 of a 32K symbol, dropping the rest of
       the symbol leaves 17,840 carriers without estimates and no end strobe.
     - Every carrier of ours gets an estimate pair at the fixed latency, zero
       with ``est_error`` after an error, and the end strobe always leaves.
     - ``errors``
   * - R7
     - medium
     - 8K PP2 MISO at the first data symbol of a T2 frame: the stored
       estimates are older than l mod Dy says, and a P2 symbol would be
       searched for scattered pilots.
     - The header carries the symbol type and frame start, P2 symbols update
       nothing, and the time interpolator weights by true ages from a
       per-phase table of symbol counts.
     - ``frame``
   * - R8
     - medium
     - 8K PP3 with l mod 4 = 0: carrier 0 has no neighbour below.
     - Pilot-bearing carrier 0 pairs with carrier 1 above it, through the time
       interpolator's value.
     - ``frame``, ``patterns``
   * - R9
     - medium
     - At FF a register drives an SRAM input about 29 ps after its clock,
       against 50 ps of hold plus 8 ps of uncertainty, on 2,266 SRAM inputs.
     - The SRAM clock pins are fed about 40 ps ahead of the register leaves.
     - the clock report of the routed block (SRAM clocks 29 to 48 ps ahead of
       the register mean) and the routed sign-off's hold at FF
       (``runs/layout_first.rst``)
   * - R10
     - medium
     - The plan sized the cells at 0.23 um^2 each, while ASAP7 averages about
       0.12, and the outline from synthesis area lands above 54% once scan,
       hold repair and the tree are in.
     - 52,000 is the synthesized count that sets TAPS, and the outline is
       fixed at RTL freeze from the first routed layout's cell area.
     - first synthesis (``runs/synthesis_taps.rst``) and the utilization
       check on the first routed layout (``runs/layout_first.rst``), which
       reads 56.0% and sets the outline for 54% at W = 246 um

Second review
-------------

A second read of the plan, after the second sign-off, worked six more cases
through it. Each held against the plan. Three were already handled by the
specification as built, and a directed run now shows each of them. The other
three changed the specification, the model and the RTL. ``test_model``
names a check in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11
     - high
     - 8K PP1 with frames of 61 symbols: after l = 60 the next frame restarts
       the phase, so a plan that treats every phase jump as invalidating the
       grid gives the P2 symbols zero estimates in every frame.
     - Already handled: a jump is judged only when no frame start was seen
       since the previous data symbol, and P2 symbols read the grid. The old
       design passed the new run unchanged.
     - ``frame``; ``test_model`` P2 symbols after a short frame
   * - R12
     - high
     - PP1 with H1 = 1000 and H2 = 200: the first estimate after an
       invalidation pairs with an empty neighbour and stores (600, 600) as
       valid, and three symbols later the line through it gives (1300, -100)
       with no flag, for up to 2 Dy - 1 symbols.
     - Fixed: such an estimate is stored as provisional (one spare bit per
       carrier in the grid word), serves only to rebuild its carrier's pilot
       as a partner, counts as no estimate otherwise, and never becomes E_old.
     - ``miso_siso``; ``test_model`` warm-up checks, which fail on the old model
   * - R13
     - medium
     - Dx = 24 with valid missing at carrier 4,800: the 96 carriers before it
       are still in the filter, and their windows need pilots that never
       come, yet they left without the error flag.
     - Fixed: every estimate whose window needs a value beyond the last
       pilot-bearing carrier before the error is zero with ``est_error``,
       decided by index, so the model and the RTL agree.
     - ``errors``; ``test_model`` error cuts windows
   * - R14
     - medium
     - A missing valid cycle, or a symbol stopped without its end strobe,
       closes a gate that only an end-of-symbol drain count keeps open, and
       ``presetn`` with no APB traffic leaves a gated register bank at its old
       values.
     - Already handled: every carrier reloads the filter's drain count, and
       each gate is open during its domain's reset.
     - ``errors`` (a symbol cut without its end strobe, then 500 idle
       cycles), ``reset_apb``
   * - R15
     - medium
     - ENABLE cleared just before a symbol that follows without a gap: a
       coefficient command arrives while the previous symbol is still being
       filtered. With the FFT stopped first, no start of symbol comes and the
       channel never reads as disabled.
     - Already handled: commands need RUNNING and BUSY both 0, BUSY covers the
       filter until the last estimate has left, and RUNNING follows the
       ``clk`` copy of ENABLE at once.
     - ``coef_apb``
   * - R16
     - medium
     - 32K PP8 with a frame of 51 symbols: one phase extrapolates at count 67
       from estimates at 49 and 52 as 6 E_52 - 5 E_49, which raises noise by
       18 dB.
     - Fixed: the weight is capped at 1 (it was capped at 2), which no
       regular spacing reaches.
     - ``frame``; ``test_model`` extrapolation reach

Column integration
------------------

Preparing the hand-off for a column of eight instances worked two more cases
through the layout, the seam between two stacked instances. Both were faults
of the implementation, not of the plan, and both changed the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R17
     - medium
     - Two instances stacked: every M9 strap ends 1.071 um inside the north
       and south edges, so the straps of neighbours leave a 2.142 um gap and
       the chip's grid has to bridge each one.
     - Fixed: the M9 straps run to the die edges (those under the notch
       still end below it).
     - abutment check (``make check-abutment``), in ``make signoff``
   * - R18
     - low
     - The constraints load ``cbus_out_*`` with 3 fF, but the pin of the
       instance above presents 7.9 to 18.0 fF in the Liberty models, so the
       block's own timing of its north edge assumes too light a load.
     - Fixed: ``cbus_out_*`` is loaded with 20 fF in both modes and in the
       sign-off configuration. The seam itself is timed at the model's pin
       capacitance by the abutment check.
     - sign-off timing of both modes, abutment check

Release 1.1
-----------

The release 1.0 block sent wrong estimates with ``est_error`` clear after an
overflow of the filter queue. Release 1.1 fixes that as an ECO on the routed
1.0 block. Its plan was read once more by one reviewer who had the
requirements, the released project and the plan, and five faults were shown.
The rows below give them, after the departure itself.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E0
     - high
     - Release 1.0: PP1 1K, a full symbol followed by one-carrier symbols back
       to back. The queue drops q = 260, 261, 263 and 264 of the full symbol,
       its later windows read shifted values, and carriers from 768 on leave
       wrong with ``est_error`` clear. The equalizer cannot tell them from
       good estimates.
     - Fixed in 1.1 (RTL patch): the window keeps the tag of the last dropped
       value and flags its symbol from the next value it takes, and
       ``STATUS.OVERFLOW`` shows every drop. The queue keeps its size.
     - ``errors`` (fails on the 1.0 RTL at carrier 768, passes on 1.1)
   * - E1
     - high
     - The same case: carriers whose own window holds no dropped value are
       wrong too, because every later value sits one place early. Flagging
       the windows that lost a value leaves them unflagged, and flagging
       every estimate of a symbol in which the queue overflowed misses the
       owner, whose first carriers left before the drop.
     - From the first carrier whose window needs a dropped value to the end
       of that symbol, every estimate is zero with ``est_error``
       (specification, Filter queue and overflow).
     - ``errors`` (46 such carriers flagged); ``test_model`` drop flags the
       rest of its symbol, errors case flags the owner
   * - E2
     - high
     - A start pops 5 values from the head of 7. A push one cycle later, with
       nothing popped, drops a value with only 40 entries held. A model of
       "the oldest is dropped when 44 are held" keeps it.
     - The specification states the head, the body, the refill and the
       condition (push, body full, nothing popped), and the model replays
       them cycle by cycle. The dropped value is the queue's oldest, the first
       of the head.
     - ``errors`` (drop with 3 + 37 held); ``test_model`` drop right after a
       start
   * - E3
     - high
     - An ECO configuration that keeps the 1.0 design file makes sign-off
       compare the ECO'd netlist with the 1.0 RTL, and runs the 1.0 bench on
       the 1.0 RTL, so the new case never meets the patched RTL.
     - The ECO has its own design file that names the patched copy's RTL,
       bench and vectors. Synthesis of the patched copy serves only the
       equivalence check, and CI builds the copy and runs its checks.
     - sign-off of the ECO configuration (bench, coverage, mutants, ``rtl``,
       ``equiv``)
   * - E4
     - medium
     - A flag register on the window's gated leaves misses drops, which
       happen only in cycles that pop nothing. A new register of the APB
       side stitched into the nearest chain may join the ``pclk`` chain.
     - The new registers sit on the leaves of the same clock gate as in the
       synthesis of the patched copy (the interpolator's own gate, not the
       window's), and each joins the nearest chain of its own clock.
     - sign-off ``equiv``; scan shift check on the ECO's netlist
   * - E5
     - medium
     - A spare cell listed as a pending item turns a release run into a
       failure, and the utilization has about 0.2 point left (54.8% routed
       against 54% within one point).
     - No spare is listed as pending. The change, its repair and the spares
       share the 0.2 point.
     - release run; floorplan check on the ECO's layout

Release 1.2
-----------

Releases 1.0 and 1.1 let a ``COEF_CMD`` that meets an ``rst_n`` reset end
with an outcome that differs from what it did. Release 1.2 fixes that as a
metal-only ECO on the routed 1.1 block. Its plan was read once more by one
reviewer who had the requirements, the released project and the plan, and
who worked the races at the bench's edges (``clk`` rising at k + 0.5 ns,
``pclk`` at 3.333 + 10 j ns). The rows give the two departures and the five
faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Releases 1.0 and 1.1: a ``COEF_CMD`` write whose request the ``clk``
       side took just before its reset held writes the word, while the
       ``pclk`` side gives up on the transfer when it sees the reset, so it
       ends with ``apb_pslverr`` and ``COEF_ADDR`` unchanged.
     - Fixed in 1.2: the ``clk`` side answers in reset with the outcome, the
       answer holds through the reset, and the ``pclk`` side ends a transfer
       that it sent only on that answer (interface, Handshake transfers and
       resets).
     - ``reset_clk`` and ``coef_apb`` (1.1 RTL fails at offsets 12 to 20 of
       the long reset in ``reset_clk``, 1.2 passes)
   * - D2
     - high
     - Releases 1.0 and 1.1: a ``COEF_CMD`` refused while RUNNING is
       acknowledged at 7.5 ns, and a long ``rst_n`` falling anywhere from
       14.0 to 30.0 ns clears ``answer_error`` before the ``pclk`` side takes
       the answer at 33.3 ns, so the transfer ends normally and ``COEF_ADDR``
       advances with the SRAM untouched.
     - Fixed in 1.2: the answer has no reset and holds until the request
       falls.
     - ``reset_clk`` and ``coef_apb``, refused while RUNNING and while BUSY
       (1.1 RTL fails at offsets 21 to 37 in
       ``reset_clk``, 1.2 passes)
   * - C1
     - high
     - ``presetn`` meeting an accepted write: the word is written at 7.5 ns,
       ``presetn`` falls at 8.5 ns, and the ``pclk`` registers clear at
       33.3 ns, the first edge at which the answer could be taken. No logic
       can report that outcome.
     - The exact property is asked of ``rst_n`` only. For ``presetn`` the
       interface states what happens (no response, the command carried out at
       most once, ``COEF_ADDR`` and ``COEF_DATA`` back to 0), and the
       integration notes repeat a cut coefficient load from its start.
     - ``reset_apb`` (presetn sweep over accepted writes and reads, 114
       cases, checked by read-back; it passes on 1.1 as well)
   * - C2
     - high
     - The case of D2, and a patch that holds ``answer_error`` but serves the
       still-raised request again after the reset writes the word after
       ``apb_pslverr`` was given.
     - The property covers refused and accepted commands, reads and writes,
       and a request that was answered is never served again: the ``clk``
       side takes a request only while its acknowledge is low.
     - ``reset_clk`` and ``coef_apb``, one-cycle pulses on refused commands
       (the 1.1 RTL serves them again at offsets 11 to 37 of
       ``reset_clk``)
   * - C3
     - medium
     - The bench's ``pclk`` phase was fixed, so every run saw one phase, and
       transfers were checked only against precomputed vectors. A one-cycle
       ``rst_n`` pulse is seen by the ``pclk`` side at one offset in ten.
     - ``+pclk_offset_ps`` gives ``coef_apb`` a second phase (8.75 ns) that
       the model mirrors, the model predicts which pulses the ``pclk`` side
       sees, and each case reads the word back and checks it against the
       outcome that the transfer reported.
     - ``coef_apb`` (pulses seen at offsets -1, 9 and 19) and ``reset_clk``
       (0, 10 and 20); ``test_model`` checks one pulse in ten
   * - C4
     - medium
     - 1.1's ``eco/eco.mk`` applies every ``eco/*.patch`` to the 1.1 copy,
       so 1.2 patches placed there would turn 1.1 into 1.2, and 1.1 would
       never be rebuilt for a start check.
     - The 1.2 patches and scripts live in ``eco/release_1_2``, applied by
       their own make include to a copy of the 1.1 copy, and no 1.1 file
       changes. The 1.1 manifest was made from ``2660ca2`` and committed.
     - start check against the committed 1.1 manifest in the release run,
       and its bad case in CI
   * - C5
     - high
     - 1.1's scripts cannot make a metal-only change: the netlist change
       copies whole cones as new cells, the layout script takes out fill and
       adds spares, repair adds buffers, and an incremental route moves
       neighbours and clock trunks.
     - A reconnect-only change of twelve spare gates, written against the
       routed 1.1 netlist, with the changed nets routed alone and every other
       net held. Goals of 0 cells added, removed, resized and moved.
     - 1.2 configuration's ``frozen`` (base layers, grid layers) and goals,
       ``equiv``, slack at SS and FF; the route's own comparison of the DEFs

Release 1.3
-----------

Release 1.3 adds the column check: two release 1.2 instances merged flat and
signed off as one design, the seam timed across the chip's clock window, and
eight instances simulated. The plan was read once more by one reviewer who had
the requirements, the released project, the plan, the draft column limits and
the sign-off command's help. The first plan held the two instances as hardened
macros in a column level, and the fixes of S1 to S3 turned it into one flat
design. Rows F1 to F4 are what the work on the plan found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The DRC deck runs on a drawn fifth of the 10 um windows, weighted by
       the level's own signal wires. A level of two macros has none at the
       seam, so the seam windows are drawn at random, and the one that holds
       51 of the 64 bus bits (x 88.2 to 98.0 um) can be missed. The router's
       rule check of such a level does not see the instances' wires either.
     - The column is one flat design made of both routed 1.2 databases, so
       the router's rule check and LVS see every wire at the seam. The
       windows on the seam row that each DRC run checked are listed, and
       further seeds were run.
     - column sign-off (routing, lvs, drc) and the seam windows of the
       release record; F4
   * - S2
     - high
     - In a level with no registers the port delays count from the clock at
       the port, while the block's Liberty arcs include its own insertion, so
       hold at FF on ``cbus_in_*`` reads -127 to -152 ps. Every port meets a
       macro pin with no buffer, which fails the electrical check.
     - In the flat column every port meets the block's own port buffer, and
       the budgets count from the mean register arrival as in the block's
       constraints, with the block's budgets locked on the shared ports.
     - column sign-off (slack, electrical, sdc)
   * - S3
     - medium
     - A ``[[macro]]`` with a netlist turns the levels check off, so a column
       could pass on a block whose own run failed or never ran.
     - No hardened macro. An own comparison holds each half of the merged DEF
       to the released 1.2 DEF, shifted, and fails on a half with one wire
       moved by one track.
     - ``make column-compare check-column-compare-cases``, release run
   * - S4
     - medium
     - Survivor 101 of 1.2 (the acknowledge raised while the command still
       runs) cannot be caught by the bench, which may not reach inside the
       design, and an extra bench does not count at a release.
     - The crossing's contract is a bound check of the project's own, with
       the mutant kept as a fault that the contract catches. Sign-off's
       control count of 1.2 stays 17 of 20.
     - ``make contracts-1-2``, in CI and the release run
   * - S5
     - medium
     - The draw changes operators, constants and registers, so it was taken
       to make no swapped or dropped column connection, and a two-instance
       draw over the block's RTL would take CI past 20 minutes.
     - The block is kept unmutated in the column. A swapped and a dropped
       bus connection are sign-off faults that the column bench catches, and
       the configurations' CI checks run side by side.
     - column sign-off (mutants, faults), the CI record; F3
   * - F1
     - low
     - Release 1.2's reroute put four new wires one track from clock via
       metal: three on M5 at 24 nm against the clock rule's 48 nm, one on
       M6 at 32 nm against 64 nm. The router held the clock wires with the
       technology's spacing only, so its rule check and DRC pass.
     - Release 1.4 routes the three nets again on the routed 1.2 block,
       with every other net held and the clock nets' shapes grown by the
       rule's extra spacing in the routing session. It gives SIGNOFF PASS,
       and the column is built on it. The check on the 1.2 DEF stays a
       listed miss, since that DEF is released.
     - ``make eco12-clock-spacing`` (fails on 1.2, as listed) and its bad
       case; ``make eco14-clock-spacing check-eco14-clock-spacing-start``;
       the 1.4 sign-off (run record Release 1.4)
   * - F2
     - low
     - The 1.2 RTL lets a ``COEF_DATA`` write complete while a configuration
       push after ``rst_n`` holds the request up, so ``coef_data`` changes
       under the request. Only coefficient commands read the word, so no
       outcome changes, but the crossing's "held while the request is up"
       does not hold for that word.
     - None, since the 1.2 RTL is released and 1.4 changes metal only. The
       contract's comment states the case, and no bench run writes
       ``COEF_DATA`` during a push. A bench of the register block alone
       runs the case: the outcome is right, the contract fails, and the
       check stays a listed miss.
     - ``make contracts-push-write`` (fails on 1.2, as listed) and
       ``check-contracts-push-write-cases``
   * - F3
     - medium
     - The column's draw does change connections: it inverts or sticks the
       inputs of the two instances at their pins. Five of the 30 drawn fell
       on ``scan_in`` pins, which the block's RTL leaves unread (the chains
       are stitched after placement), so no RTL test can catch them and the
       draw stood at 25 of 30.
     - None within sign-off: the draw cannot be told that the inputs are
       unread, and it refuses to keep the column's own top. The item is a
       ``tool:`` row in ``signoff/pending``, and an own check shows that no
       cell of the 1.2 RTL reads ``scan_in``. The chains themselves are
       checked by the scan shift simulation of each instance's netlist.
     - ``make column-scan-unread check-column-scan-unread-cases``; column
       sign-off (mutants, open)
   * - F4
     - medium
     - The draw of DRC windows favours windows with many signal wires. The
       seam row holds the two core margins and the bus band only, so a draw
       of 295 of the 1,475 windows took none to three seam windows, and
       covering all 25 would take tens of runs of about an hour each.
     - The seam windows that each run checked are listed, and those left
       unchecked are named with this reason. Seeds were chosen by their
       draws, read from runs stopped before the deck started: 20 of the 25
       were checked, both bus-band windows among them, and the five that
       none of 62 draws took were not. LVS and the router's rule check
       cover every shape at the seam.
     - the seam windows in the release record and in the run record of the
       column on 1.4

Release 1.5
-----------

Release 1.5 mends four port-level faults of the 1.4 block in one functional
ECO: the reference sequence in normal carrier mode of 8K, 16K and 32K, BUSY
held by a symbol that a gap cut, the grid kept across a CHANNEL move with
ENABLE at 1, and a start of the current channel ignored while a symbol of the
previous channel is open. The plan was read once more, by one reviewer who
had the requirements, the released project, the plan and the first RTL
patch. Seven faults were shown; the plan as filed carries each fix or says
why there is none.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix in the plan
     - test or run that covers it
   * - V1
     - medium
     - The channel compare alone keeps a stale grid across a move away and
       back: 8K PP4 on channel 2 up to l = 9, CHANNEL moved to a silent
       channel and back with ENABLE at 1, l = 10 and 11 unseen, l = 14
       taken with c = 10. INV is clear, the configuration and channel match
       and the phase check expects 0, so the symbol is extrapolated from
       estimates five symbols old with no flag.
     - Every change of the ``clk`` copy of CHANNEL sets INV, as ENABLE
       rising does. The compare of the symbol's own channel stays, for a
       start of the old channel already on its way when CHANNEL moves.
     - the CHANNEL part of the ``frame`` run (the move back reads fresh);
       it fails on the first patch, which had the compare only
   * - V2
     - medium
     - The 1.1 method routes every touched net again, clock leaves
       included, and neither its route nor its repair draws the clock rule's
       obstructions, which is how 1.2 came to finding F1.
     - Every net whose wiring differs from the 1.4 DEF is held to the clock
       rule: the signal nets against every clock shape, and the new shapes
       of the clock leaves against the signal nets around them.
     - ``make eco15-clock-spacing`` and its bad case
   * - V3
     - medium
     - The model gave a cut symbol one busy span up to its last carrier plus
       ``LATENCY``, and an open symbol busy to the end of the run, so it
       could not express the new BUSY rule, and a run with no ``STATUS``
       read would check nothing.
     - The model holds BUSY for each carrier until its estimate leaves, and
       for an open symbol only while it has no error.
     - the BUSY part of the ``coef_apb`` run reads BUSY 0 and has a
       ``COEF_CMD`` carried out in the idle stretch, and reads BUSY 1 with a
       command refused while later carriers of the cut symbol pass
   * - V4
     - medium
     - Faults 3 and 4 share one case, and the model's 400-cycle margin for a
       ``CTRL`` write keeps every scenario away from the cycles where a
       wrong mend differs (a compare of the current CHANNEL instead of the
       symbol's, a move landing one to three cycles after a start).
     - Each mend is taken out of the 1.5 RTL alone by a kept patch and its
       run repeated: every removal fails its run, except that the compare of
       the symbol's channel cannot be told apart at the ports once a move
       sets INV, since the margin never lets a move land next to a start.
       That weakness stays, and no sweep of the ``CTRL`` write around a
       start was added.
     - ``make eco15-mend-reverts``
   * - V5
     - low
     - The plan gave no gate count, the start manifest and the list of
       changed registers did not exist, and the frozen table named no
       removed cell.
     - The counts come from the synthesis and the change report (52,757
       cells, 173 added by the change, 100 taken out, 19 hold buffers), the
       1.4 manifest and the register list are committed, and the frozen
       table names the 100 cells.
     - ``eco15-synth``, ``check-eco15-start-cases``, sign-off ``frozen``
   * - V6
     - low
     - A later carrier of a cut symbol raises BUSY only three edges after it
       is sampled, and the interface still said that the filter reads the
       SRAM in every cycle of a symbol.
     - The interface states the lag and that those carriers never read the
       SRAM, rewords the ``COEF_CMD`` paragraph, and adds the case to Where
       requests meet.
     - the BUSY part of ``coef_apb``
   * - V7
     - low
     - The scenario's transmitter modulated pilots with the old sequence,
       so a mend of the stripping alone would pass every run bit-exact.
     - The transmitter and the stripping change in the same patch, and the
       model's self-checks assert the three start states.
     - ``make eco15-model-test``, the normal-mode part of ``sizes``
