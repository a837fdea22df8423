Release 1.5 ECO runs
====================

These are the runs that brought the release 1.5 ECO to sign-off on the
working build of this machine. Release 1.5 mends four faults seen at the
ports of the 1.4 block: the reference sequence in normal carrier mode of 8K,
16K and 32K, BUSY held by a symbol that a gap cut, the grid kept across a
CHANNEL move with ENABLE at 1, and a start of the current channel ignored
while a symbol of the previous channel is open. Each full run is ``signoff
run signoff/haarlem_ce_eco15.toml`` on the ECO's layout at the time.

The cases on the 1.4 RTL
------------------------

Each fault has a case at the end of an existing run: the normal-mode
reference in ``sizes`` (8K PP2, 16K PP6 and 32K PP4 in normal mode, with
8K and 16K extended symbols beside them), the BUSY rule in ``coef_apb`` and
the CHANNEL moves in ``frame``. ``make eco15-bench-1-4-rtl`` runs them on
the 1.2 copy's RTL, which 1.4 carries, with only the 1.5 model and test
patches applied. Each fails::

  sizes     MISMATCH cycle 28426 est_h1_i expected 0xfa4 actual 0xf93 (estimate 21403)
  coef_apb  MISMATCH cycle 588768 apb_prdata expected 0x3 actual 0xb (operation 7746 at 0x008)
  frame     MISMATCH cycle 192350 est_h1_i expected 0x0 actual 0x8c (estimate 170600)

``sizes`` fails first on an 8K normal-mode symbol of its own, before the new
case, and ``errors`` fails there too for the same reason. Every run passes on
the 1.5 copy. ``make eco15-mend-reverts`` takes each mend out of the 1.5 RTL
alone with a kept patch and repeats its run::

  reference_start_states: sizes fails: MISMATCH cycle 28426 est_h1_i expected 0xfa4 actual 0xf93
  busy_rule: coef_apb fails: MISMATCH cycle 588768 apb_prdata expected 0x3 actual 0xb
  channel_move_inv: frame fails: MISMATCH cycle 208886 est_h1_i expected 0x0 actual 0xee8
  start_truncate: frame fails: ERROR cycle 215510 estimate 188560 missing
  channel_compare: frame passes, expected to pass

The compare of the symbol's own channel in the fresh decision is not caught.
Once a move sets INV, it matters only for a move that lands within a few
cycles of a start of the old channel, and the model keeps every ``CTRL`` write
400 cycles away from the next start. That weakness stays listed in the design
review (V4). The case of the BUSY rule runs at the ``pclk`` phase of
``coef_apb`` (8.75 ns), not at the default 3.333 ns.

Why new cells and not the spare pool
------------------------------------

The 1.5 copy synthesizes to 52,757 cells, 17,010 of them registers, 12 more
than the 1.2 copy, with 152 of 153 operators built as in 1.0. The netlist
change (``eco/netlist_change.py``, as in 1.1) finds 26 changed endpoints in the
locator and the time interpolator, four of them named in
``eco/release_1_5/changed_registers.txt`` because random values almost never
show them, and copies their cones as 161 gates of 25 kinds (full adders,
AND5 and AO332 among them) and 12 registers. The spare pool holds 178 gates
of seven kinds and 19 flops, one a cluster on a grid of about 41 by 42 um. The
gates would grow in those seven kinds, and 12 of the 19 flops lie up to a
whole die away from the locator. The change is therefore made with new cells
next to their neighbours, as in 1.1, and the pool stays whole for a later
metal fix.

First layout: a destroyed net and clashing names
-------------------------------------------------

The 1.1 layout script stopped twice. Its sweep of old logic kept net objects
in its work list, and a net that lost two pins was destroyed once and read
again (``dbNet_getName: the object was destroyed``). The 1.5 copy of the
script keeps names instead. It then stopped on ``invalid command name
"NULL"``: the change names its cells ``eco_*`` after the synthesis, as 1.1's
did, and a new cell met a name that 1.1 had already used. Worse, 8 of its
``eco_net_*`` names were nets of the 1.4 block, which a new connection would
have joined without a word. The make rule now renames every new cell and net
to ``eco15_*`` and stops if any such name is already in the 1.4 netlist.

The layout then took 173 cells (12 registers) and took out 100 old cells
whose loads had all moved, with no start cell moved::

  netlist change: 173 cells added (12 registers), 100 old cells taken out
  routing: 274 nets routed again, 0 router violations
  start cells moved: 0; gone (fill and swept logic): 136999

The new registers hang on the leaves of their nearest siblings
(``clknet_leaf_74_clk`` for the locator's, ``clknet_leaf_75_clk`` and
``clknet_leaf_78_clk`` for the time interpolator's) and join chains 8 and 9
next to their nearest register. Repair on the extracted wires, with every
released cell held, added 19 hold buffers::

  before: 0 pins over slew, load or fanout; setup WNS 50.6 ps, hold WNS -2.8 ps
  after: 0 pins over slew, load or fanout; setup WNS 50.6 ps, hold WNS 9.9 ps

Equivalence: two registers the patterns missed
----------------------------------------------

A first run of the checks that need no bench failed only ``equiv`` (and
``frozen``, whose removed cells were not yet listed)::

  FAIL  equiv   fail registers: 2 of 17010 registers' next states differ from the
                synthesised netlist: u_time_interpolator.fresh_1, u_time_interpolator.symbol_fresh

Both take the fresh decision, which random values of INV make true nearly
every time, so the netlist change saw no difference and kept their old cones.
They were added to the register list, and ``equiv`` passed on the next
layout.

First whole run: fifteen bench runs
-----------------------------------

The first whole run passed every layout, timing and logic check and failed
``design``::

  FAIL  design  fail bench/runs: 15 runs (at most 12)

The three new cases had been written as runs of their own. They were folded
into ``sizes``, ``coef_apb`` and ``frame``, each with its own seed and
channel, so that the bench keeps its twelve runs. The longest run, ``sizes``,
takes 4.8 s in the bench's simulator.

Second whole run: SIGNOFF PASS
------------------------------

With the cases folded and the removed cells listed, the whole run with
``--record`` (8 jobs, on the working build of ``474597c`` with the documents
still open) passed::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS haarlem_ce_eco15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +57.5 ps at SS and hold +9.5 ps at FF, 92.6 mW with 0.90% of drop
on the worse rail, 192 cells added, 100 removed, none moved or resized, and
461 nets routed again against the 1.4 DEF. The bench catches every drawn
mutant and 17 of 20 in control logic, and covers 99.6% of the lines.

The sweep of old logic leaves seven nets with no pin at all (``_023699_``
and six more). Sign-off passes them, and they carry no wire, but the
column's comparison of each half with the block took them for nets joining
both instances. It now gives a pinless net to the half that its name names.

Clock rule
----------

``make eco15-clock-spacing`` holds every net whose wiring differs from the
1.4 DEF to the clock rule: the 362 signal nets against every clock shape, as
the 1.2 check does, and the 730 new shapes of the three clock leaves that the
new registers joined against the 595 signal nets within reach::

  clock spacing: pass (signal nets: 10541 shapes, 7059 of them new, closest 0.018 um
  on M2 against 0.018; clock nets: 730 new shapes, closest 0.018 um on M2 against 0.018)

Its bad case moves one new M3 wire of ``clknet_leaf_78_clk`` one track onto a
signal wire, and the check fails there with two violations. The clock leaves
carry no non-default rule, so the technology's spacing is their rule. New
clock shapes are not held against other clock nets, and no end-of-line or
cut rule is measured.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - routed cells
     - 64,489
     - 64,581 (192 added, 100 removed)
   * - setup at SS, hold at FF (sign-off)
     - +57.3 ps, +9.6 ps
     - +57.5 ps, +9.5 ps
   * - setup at SS, hold at FF (flow's report)
     - +50.5 ps, +9.9 ps
     - +50.5 ps, +9.9 ps
   * - power, IR drop on the worse rail
     - 92.6 mW, 0.90%
     - 92.6 mW, 0.90%
   * - ``clk`` insertion and skew at SS
     - 317.2 / 38.4 ps
     - 317.2 / 38.4 ps
   * - utilization of the notched core
     - 54.9%
     - 54.9%
   * - SLVT share
     - 1.7%
     - 1.7% (1,070 of 64,581)
   * - Liberty agreement
     - 1,886 arcs per corner, worst 1.3 ps
     - 1,886 arcs per corner, worst 1.3 ps
   * - carrier-bus seam from the models
     - ±112.8 ps
     - ±112.8 ps
