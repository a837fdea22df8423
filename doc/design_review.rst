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
