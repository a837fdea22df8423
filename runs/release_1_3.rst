Release 1.3
===========

Release 1.3 is commit ``79ee501``. It adds the column check: two instances of
the released 1.2 block, ``u_lower`` and ``u_upper``, merged flat into one
design and signed off as the demodulator stacks them, the seam timed across
the chip's clock window, and the bus simulated through two and through eight
instances. The block itself is the 1.2 block, unchanged. Its run took a fresh
clone of that commit, placed beside the project's lock folder, and built
everything from an empty ``build/`` with::

   git clone <repository> rel13
   cd rel13
   make signoff SIGNOFF_ARGS=--release

The one command rebuilt 1.0, 1.1 and 1.2 and signed each off, merged the
column from the rebuilt 1.2 block and signed it off, swept the seam and ran
eight instances. It took 10,049 s of wall time: 361 s for the 1.0 layout,
1,455 s for its sign-off, 206 and 1,314 s for 1.1, 174 and 1,401 s for 1.2,
161 s for the column's merge, GDS and picture, 227 s for the comparison of
its halves, 3,552 s for its sign-off, 588 s for the seam sweep and 128 s for
eight instances. 46 of 48 steps passed::

  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
  --- eco12-clock-spacing: FAIL (10 s)
  clock spacing: FAIL (4 violations on M5 M6, closest 0.032 um on M6 against 0.064)
  SIGNOFF FAIL haarlem_ce_column (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals
  seam sweep: pass, window ±60 ps: worst setup +479.0 ps at SS (func, index[6]), worst hold +40.1 ps at FF (func, header[12]), run build/signoff/column
  eight levels test=full: BENCH PASS (89.478 s)
  signoff: 46 passed, 2 failed

The sign-off figures of 1.0, 1.1 and 1.2 equal those of the release run of
1.2, bar the simulation time. The two failures are the clock-rule miss of
the 1.2 reroute (finding F1), which stays as a listed miss, and the column's
mutant check, which stopped on a configuration entry and is described below.
Release 1.3 is therefore not signed off.

The column
----------

``column/merge_def.py`` merges the routed 1.2 DEF twice: every cell, net,
row, blockage and fence under ``u_lower/`` at the origin and under
``u_upper/`` one block height (294.03 um) up, both in orientation N. The
supply wiring of both halves goes onto one ``VDD`` and one ``VSS``, whose M9
straps meet at the seam, and the column's ports are the instances' pins. Each
pair of touching bus pins at the seam (``cbus_out_*`` of ``u_lower`` on
``cbus_in_*`` of ``u_upper``, both 0.024 x 0.084 um on M5) becomes one net
``cbus_link_*`` whose wiring holds both halves' wires and the two pin shapes.
Eight empty rows fill the two core margins at the seam, west of the lower
notch: without them the placement checker read the upper fence one row off
and reported 49 of its cells outside it. The GDS is streamed from the merged
DEF by ``scripts/merge_gds.py``, as the block's is, and the synthesis that
``equiv`` reads is the 1.2 synthesis twice under the column's wrapper.

``column/compare_halves.py`` holds each half of the merged DEF to the 1.2 DEF,
shifted: cells, masters, places and orientations, ports, every net's
connections, wires, vias and patches, the supply wiring and the blockages.
Both halves pass, 210,142 cells and 71,619 nets each. On a copy with one M3
wire of ``u_upper`` moved by one track it fails on exactly that wire::

  differs: u_upper/ net _000001_: wiring [('wire', 'M3', '', '', (160137, 100716, ''), (160137, 100827, ''))]
    against [('wire', 'M3', '', '', (160173, 100716, ''), (160173, 100827, ''))]
  column compare: FAIL, 1 differences

Sign-off of the column
----------------------

The column's sign-off took 3,552 s on ten cores (the router's rule check
3,402 s of it) and passed every check but the mutant check, which stopped on
its configuration::

  ERROR mutants      0 of 1 items passed, 0 s
          error run: [[mutants.keep]] cannot name the top
  SIGNOFF FAIL haarlem_ce_column (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals
  figures: bench_latency_cycles=136 bench_upper_latency_cycles=136 bench_symbol_cycles=27977
  synth_cells=1.0526e+05 die_area_um2=1.4404e+05 core_area_um2=1.4225e+05 cell_area_um2=23176
  wire_length_um=1.1164e+06 power_mw=160.79 period_ns=1 setup_slack_ns=0.057077 hold_slack_ns=0.009566

A trial entry that keeps the column's own top had stayed in the
configuration. ``3e31661`` drops it, and the mutant check alone on that
commit (``--only mutants``, out folder ``column_mutants_fixed``) gives the
draw that the tool row of ``signoff/pending`` describes::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
  SIGNOFF PARTIAL haarlem_ce_column (not signed off): 0 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - column
   * - synthesized cells, placed cells
     - 105,264 (twice 52,632), 128,978 (twice 64,489)
   * - setup at SS, hold at FF (both modes)
     - +57.1 ps, +9.6 ps, the block's own worst paths
   * - ``clk`` insertion and skew at SS, port skew
     - 275.1 ps (mean), 36.4 ps, 14.2 ps
   * - crossings found and judged
     - 914, twice the block's 457
   * - power on the column workload at TT, of which SRAMs
     - 160.8 mW, 119.9 mW (estimates)
   * - static IR drop, worse rail
     - 0.86% (6.0 mV)
   * - router violations, wire length, vias
     - 0, 1,116,383 um, 1,365,110
   * - coverage of the RTL (both instances' modules counted)
     - lines 98.7%, branches 96.2%
   * - connection faults caught (swapped and dropped bus)
     - 2 of 2

The router's rule check ran over every wire of the column, the seam
included, and found none (``routing`` 6 of 6, 0 router violations, no opens,
shorts or wires outside the die). LVS traced the GDS's metal and vias to every
pin of both instances, supplies included (``lvs`` 7 of 7). Note that the
router's check holds the clock nets to the LEF's spacing and not to their
non-default rule (finding F1 below).

DRC windows at the seam
-----------------------

The deck runs on a draw of 295 of the column's 1,475 windows, a grid of 25 by
59 windows of 9.798 x 9.967 um, weighted by signal wiring. The seam
(y = 294.03 um) crosses the 25 windows of row 29 (y = 289.05 to 299.02 um).
``column/drc_windows.py`` reads each run's window layouts and lists where they
lie.

.. list-table::
   :header-rows: 1

   * - run
     - seam windows checked (x, um)
     - markers within 1 um of the seam
   * - release run, default draw
     - 225.3 to 235.1
     - 0 of 165,550
   * - seed 2, ``--only drc``, 3,476 s at low priority
     - 39.2 to 49.0, 117.6 to 127.4
     - 0 of 155,766
   * - seed 3, ``--only drc``, 4,561 s at low priority
     - 98.0 to 107.8, 107.8 to 117.6, 235.1 to 244.9
     - 0 of 158,227

All three passed (``drc`` 3 of 3). Six of the 25 seam windows were checked.
The 19 that were not are x = 0 to 39.2, 49.0 to 98.0, 127.4 to 225.3 um,
among them the two windows of the bus band (78.4 to 98.0 um).

The default draw took one seam window, x = 225.3 to 235.1 um, which lies in
the lower notch and the upper core margin and holds almost no shapes. The
seam row holds only the two 1.08 um core margins and the bus band, so the
draw, which favours windows with many signal wires, seldom takes it: seeds
1, 2 and 3 drew none, two and three. Each draw costs about an hour of the
whole machine. Seed 1 was stopped once its windows were written, before the
deck ran, and seeds 2 and 3 ran to the end at low priority beside the release
run (out folders ``build/signoff/column_drc_seed2`` and ``..._seed3`` of the
working checkout at ``85c03cf``, whose column DEF and GDS equal the release
run's).

The markers of rule classes that stock blocks also break are not judged.
Within 1 um of the seam the release run's draw has none, and none spans the
seam line, so the seam adds no marker in the windows that were checked.

The seam across the clock window
--------------------------------

``make column-seam-sweep`` reads the column's final netlist and sign-off's
SS and FF parasitics from the release run's sign-off folder, one session a
mode and corner, applies the column's constraints and moves the ``clk``
arrival at ``clk_upper`` by ``set_clock_latency -source``. At the window's
edges the capture clock moved by exactly ±60 ps and the launch clock not at
all, and with the clocks aligned each session equals sign-off's slack of the
same paths to 0.001 ps. The paths are those through the 64 ``cbus_link_*``
nets, from ``u_lower``'s registers to ``u_upper``'s.

.. list-table::
   :header-rows: 1

   * - t_upper - t_lower (ps)
     - setup at SS, func (``index[6]``)
     - hold at FF, func (``header[12]``)
   * - -60
     - +479.0
     - +160.1
   * - -30
     - +509.0
     - +130.1
   * - 0
     - +539.0
     - +100.1
   * - +30
     - +569.0
     - +70.1
   * - +60
     - +599.0
     - +40.1
   * - bound
     - fails below -539.0
     - fails above +100.1

Every 10 ps step is in ``build/column/seam/seam.tsv``. Shift mode gives the
same hold and its setup against the 10 ns period (bound 9,269 ps). Against
the block's Liberty models, which the abutment check reads:

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - models
     - difference
   * - setup bound, t_lower - t_upper
     - 539.0 ps
     - 564.4 ps
     - -25.3 ps
   * - hold bound, t_upper - t_lower
     - 100.1 ps
     - 112.8 ps
     - -12.7 ps
   * - worst setup within ±60 ps
     - +479.0 ps
     - +504.4 ps
     - -25.3 ps
   * - worst hold within ±60 ps
     - +40.1 ps
     - +52.8 ps
     - -12.7 ps

The worst bits are the same. The difference is the 5% OCV derate: the
models' clock-to-output arcs carry none, while sign-off derates the launch
clock and path. Without the derates the flat launch side of ``index[6]`` is
464.3 ps against the model's 462.6 ps, and with them 487.5 ps (23.2 of the
25.3 ps). For ``header[12]`` it is 262.3 ps against 262.4 ps, and 249.2 ps
with the early derate (13.1 ps). The setup and hold arcs at ``cbus_in``
agree within 0.5 ps. The clock ports' driver and the link wire make up the
rest. Over the 64 bits the launch side differs from the models by +17.9 to
+30.0 ps with the derates and -4.9 to +7.0 ps without them, so the derate is
the cause on every bit. The ±60 ps window of the integration notes still
holds, with 40.1 ps of hold to spare, and the largest window is ±100.1 ps,
not ±112.8 ps.

The sweep's bad case, a ±150 ps window that must fail, ran on the
development run (out folder ``column_try1``, whose seam paths equal the
release run's) in 26 minutes and was left out of the release run for its
time::

  seam sweep: FAIL, window ±150 ps: hold at FF fails in func from +110 ps (worst -49.9 ps on
  header[12] at +150 ps); hold at FF fails in shift from +110 ps (worst -49.9 ps on header[12] at +150 ps)

Eight instances
---------------

``make column8-full`` runs eight 1.2 instances, four columns chained, on eight
channels, each configured over its own APB. Every instance's estimates are
bit-exact against the model for its channel, and the bus leaving the top
equals the bus entering the bottom eight cycles earlier in every bit.

::

  eight levels test=full: BENCH PASS (89.478 s)

The full run is 1,117,766 cycles, with all 8 x 139,205 estimates exact. CI
runs the short one (38,362 cycles). With ``column/faults/dropped_bus.patch``
applied to all four columns, the stack fails at the top of the bus and in
levels 2, 4 and 6.

Open points of release 1.2
--------------------------

The crossing's contract is a bound check of the project's own
(``tb/contracts/apb_crossing_checker.sv``, ``make contracts-1-2``). With it
bound, all twelve 1.2 runs pass, and the acknowledge raised while the command
still runs (``tests/cases/mutants/apb_early_acknowledge.patch``, survivor 101
of the 1.2 draw) fails the contract in every run::

  %Error: apb_crossing_checker.sv:35: ... apb contract: answer_error changed while acknowledge is up

Sign-off's control count of 1.2 stays 17 of 20, since the contract is not part
of sign-off. A short bench of the register block alone showed that a
``COEF_DATA`` write can complete while a configuration push after ``rst_n``
holds the request up, so ``coef_data`` is not held under every request
(finding F2). No outcome changes, because only coefficient commands read the
word, and no bench run makes such a write.

``eco/release_1_2/change_nets.tsv``, generated by ``change_nets.py`` from
``change.tcl`` and the routed 1.1 netlist, gives every net that the change
touches with its driver, loads and RTL signal. 21 of its 34 nets match a named
net of the RTL as synthesis read it, proved over all input values; the other
13 are given as the register whose D they feed and their inputs.

``eco/release_1_2/clock_spacing.py`` measures every shape of the 34 rerouted
nets against the clock nets' shapes on the same layer. On the released 1.2
DEF it fails (finding F1):

.. list-table::
   :header-rows: 1

   * - layer
     - new shape
     - clock shape
     - spacing
     - clock rule
   * - M5
     - ``_015783_``, x = 164.688 um
     - ``clknet_5_7__f__019165_``, VIA45 metal
     - 0.024 um
     - 0.048 um
   * - M5
     - ``eco12_reset_unowned``, x = 141.504 um
     - ``clknet_0__019173_``, via metal
     - 0.024 um
     - 0.048 um
   * - M5
     - ``eco12_running_or_owned``, x = 143.760 um
     - ``clknet_0__019180_``, via metal
     - 0.024 um
     - 0.048 um
   * - M6
     - ``eco12_reset_unowned``, y = 79.296 um
     - ``clknet_0__019188_``, VIA67 metal
     - 0.032 um
     - 0.064 um

The 1.2 route held every other net as special wiring with the technology's
spacing only, so the router and DRC were clean. In the full routes of 1.0 and
1.1 no signal shape comes closer than 48 nm on M5 or 66 nm on M6 to these
shapes. Note also that every M5 and M6 wire of the clock-rule nets is written
as a tapered wire of default width, so the rule's spacing binds only at their
via metal.

``eco/release_1_4`` prepares the fix as a metal-only change on the routed 1.2
block: the three nets are routed again with every other net held and, in the
routing session only, obstructions grown by the rule's extra spacing around
the clock nets' shapes. Only the three nets differ from the 1.2 DEF, the
router's rule check finds none, the spacing check passes against both the 1.2
and the 1.1 start, and the block's worst slack is unchanged (the rerouted
paths move by at most 30 ps, all with over 36 ps of hold and 740 ps of
setup). It is not signed off, and release 1.3 ships the 1.2 block as it is.
The miss stands in ``signoff/pending``.

What was not run or not met
---------------------------

- DRC of 19 of the 25 windows on the seam row, the bus band's two among
  them: no draw took them, and covering them by further seeds would take
  tens of runs of about an hour each. LVS and the router's rule check cover
  every shape at the seam.
- The column's mutant check: 25 of 30 drawn mutants caught (bar 26). All five
  survivors invert or stick a ``scan_in`` pin of an instance, which the
  block's RTL leaves unread, and the proof that would replace them cuts the
  instance out. This is a ``tool:`` row in ``signoff/pending``, with
  ``make column-scan-unread`` (no cell of the 1.2 RTL reads ``scan_in``, and
  the check fails on a block whose scan outputs gate the inputs) standing in.
  A ``--release`` run fails on any open row, so the column is not signed off.
- The coverage of the block's modules is counted in the column too, since
  sign-off refuses an exclusion that leaves nothing to measure.
- The clock rule around the 1.2 reroute (F1) is a listed miss, and its fix is
  prepared but not signed off.
- The column is timed with one driver on each clock port and the two
  instances' clocks together. The chip's skew between them is covered by the
  sweep above, not by sign-off.
- The SRAMs have typical timing views only, and their power is the
  specification's estimate, so the SRAM paths, the power and the IR drop are
  estimates.
- No DRC or LVS of the notch with the synchronizer in it, no chip-level
  timing beyond the two instances, and no simulation with skew between
  instances' clocks.
