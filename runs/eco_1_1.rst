Release 1.1 ECO runs
====================

These are the runs that brought the release 1.1 ECO to sign-off, on the
working build of this machine. Each full run is ``signoff run
signoff/haarlem_ce_eco.toml`` on the ECO's layout at the time.

First whole sign-off of the ECO
-------------------------------

The first layout of the ECO took every gate of the patched synthesis whose
simulated values matched a net of the routed 1.0 block from that net, and
added only the rest (97 gates). Sign-off passed 24 checks and failed six::

  FAIL  equiv   fail registers: 13 of 16998 registers' next states differ from
                the synthesised netlist: u_frequency_interpolator.u_window.cut_off,
                u_frequency_interpolator.u_window.dropped_tag[0], ...
  FAIL  rtl     fail registers: 4 of 16984 registers' next states differ from the
                RTL: ...cut_off, ...dropped_valid, ...status_overflow, ...dropped_tag
  FAIL  gatesim, ERROR power, ir: vectors missing in build/eco/src/build/vectors
  ERROR record  runs/signoff.csv has no row for haarlem_ce_eco

Two causes. The nets were matched by the name of their driver in the frozen
synthesis, and layout repair had inverted one of them: ``_020683_`` is driven
by the cell ``_060395_`` in both, but an inverting rebuffer put in by 1.0's
timing repair makes it carry the complement in the layout. A second try
matched on the layout netlist's own simulated values, and ``--only
equiv,rtl,frozen`` still found 13 registers differing in ``equiv`` and 12 in
``rtl``: a net can agree on every pattern and still differ behind a decode
that the patterns rarely reach. The netlist change now reuses no gate of the
routed block and copies the whole patched cone of each changed register (345
gates, 352 once synthesis was built like 1.0). The gate-level runs failed because the patched copy, and the vectors
inside it, were made again in the middle of the run when a tracked file
changed. The vectors now sit beside the copy in ``build/eco/vectors``, and
documents and run records are left out of the copy.

Equivalence undecided
---------------------

With whole cones (``--only equiv,rtl,frozen``), ``rtl`` passed and ``equiv``
found no difference, but it ended with 288 registers of the filter lanes
undecided::

  ERROR equiv   error registers: 288 of 16998 registers' next states are
                undecided: u_frequency_interpolator.u_filter.g_lane[0].pair[0][13], ...

The patched synthesis had rebuilt the filter's multipliers in another form
than the 1.0 synthesis, and the layout holds the 1.0 form. The ECO's
synthesis (``tools/eco_synth.tcl``) now first synthesizes the frozen RTL again
for its choices, checks that this gives the 1.0 netlist byte for byte, and
builds the patched RTL like it (152 of 153 operators as in 1.0). ``equiv``
then passed in 101 s.

One released cell moved
-----------------------

The flow's own repair stage, run on the ECO, legalized with no cell held, and
the second whole run failed only on that and the missing record::

  FAIL  frozen  fail placement: 1 changes: hold7373 (was 152.604 60.48 R0,
                is 152.55 60.48 R0)
  FAIL  goals   cells_moved 1 (at most 0)

``eco/repair.tcl`` holds every 1.0 cell (``dont_touch``, then LOCKED around
the legalization). A hold buffer inserted beside ``hold7373`` still shifted
it by one site during the repair's own legalization, so the script puts any
such cell back before the final legalization. It put back one, and every
other check of the second whole run passed.

Recorded run
------------

``signoff run signoff/haarlem_ce_eco.toml --record`` on the build of
``5914a87``::

  SIGNOFF PASS haarlem_ce_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  figures: bench_latency_cycles=136 bench_symbol_cycles=27977 synth_cells=52402
  die_area_um2=72021 core_area_um2=70861 cell_area_um2=11588 power_mw=92.582
  period_ns=1 setup_slack_ns=0.056988 hold_slack_ns=0.009569

.. list-table::
   :header-rows: 1

   * - run
     - gates of the change
     - equiv
     - frozen placement
     - verdict
   * - first whole run
     - 97 (nets reused by driver name)
     - 13 registers differ
     - 5 removed, listed
     - FAIL (6 checks)
   * - ``--only equiv,rtl,frozen``
     - 97 (nets reused by layout values)
     - 13 registers differ
     - 7 removed, 5 listed
     - FAIL
   * - ``--only equiv,rtl,frozen``
     - 345 (whole cones)
     - 288 undecided
     - 7 removed, 5 listed
     - FAIL
   * - ``--only equiv,frozen``
     - 352, synthesis built like 1.0
     - pass
     - 7 listed, 1 moved
     - FAIL
   * - second whole run
     - 352
     - pass
     - 7 listed, 1 moved
     - FAIL (frozen, goals, record)
   * - recorded
     - 352
     - pass
     - 7 listed, 0 moved
     - PASS

The whole runs took 976 to 1,379 s each. The own checks of 1.1 on the recorded
build all passed: scan shift on the 16 chains of the routed netlist (longest
1,125), reset check on the patched RTL and synthesis (15 outputs each),
clock trees at SS, TT and FF, floorplan at 54.9%, Liberty agreement (1,886
arcs per corner, worst 0.8 ps), SLVT 1.7%, abutment (largest window
±112.8 ps) and the 1.1 hand-off folder against its manifest.
