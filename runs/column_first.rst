Column, first runs
==================

These runs built the flat column of two release 1.2 instances and brought
its sign-off configuration to the state of release 1.3. Each ran on the
working checkout; the release run repeats them from a fresh clone.

Merge and placement check
-------------------------

The first merged DEF read cleanly in OpenROAD (420,284 instances, 143,176
nets, 502 ports), but ``check_placement`` failed on the upper instance
alone::

  [WARNING DPL-0008] Region placement check failed (49).
   u_upper/hold11114
   ...
  [ERROR DPL-0033] detailed placement checks failed.

The 49 cells lie in the top rows of the upper feedthrough fence, inside it
by their coordinates, and the same cells of the lower instance pass. The
column's rows stop at each instance's 1.08 um core margin, so eight rows are
missing at the seam, and the checker's grid then takes the upper fence one
row off. Eight empty rows across the two margins, west of the lower notch,
cleared it. They hold no cell and draw nothing.

First partial sign-off (``column_try1``)
----------------------------------------

``--only`` the layout, decks, timing, crossings and equivalence checks, on
six cores, before the bench existed::

  PASS  size, placement (4 of 4), grid (7 of 7), equiv (6 of 6), crossings (12 of 12)
  PASS  lvs (7 of 7), macros (11 of 11), electrical (13 of 13), parasitics, slack (36 of 36)

The crossing entries name each instance's registers as ``u_lower/...`` and
``u_upper/...``, which the check matched. The run was stopped during DRC,
since its 295 windows at six cores would have taken over two hours. Its
draw of DRC windows served to write ``column/drc_windows.py``, and its
timing and parasitics to develop the seam sweep.

Whole run with ``--record`` (``column_record``)
-----------------------------------------------

On ten cores, peak memory about 38 GB with other work beside it, 70 minutes,
of which the router's rule check took 66 (3,948 s)::

  figures: bench_latency_cycles=136 bench_upper_latency_cycles=136 bench_symbol_cycles=27977
  synth_cells=1.0526e+05 die_area_um2=1.4404e+05 core_area_um2=1.4225e+05 cell_area_um2=23176
  wire_length_um=1.1164e+06 power_mw=160.79 period_ns=1 setup_slack_ns=0.057077
  hold_slack_ns=0.009566 timed_endpoints=1.458e+05 exceptions=20 excepted_endpoints=2632
  SIGNOFF FAIL haarlem_ce_column (not signed off): 27 passed; failed: mutants

The figures went into ``runs/signoff.csv``. The one failure was the mutant
configuration, which had listed every module of the block under
``[[mutants.keep]]``. Keeping the block's top keeps the modules below it, so
the others matched no instance::

  fail keep/apb_clk_side: the design has 0 instances of this module

Mutants of the column
---------------------

With only ``haarlem_ce`` kept, the draw took 30 mutants at the two
instances' input pins, and the bench caught 25::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  note: survivor 0 (all): column/rtl/haarlem_ce_column.sv:132: scan_upper_in[12] inverted at pin scan_in of u_upper

All five survivors are on ``scan_in`` pins, which the block's RTL leaves
unread because the chains are stitched after placement. Naming the scan
inputs as unread inputs under ``[[allow]]`` changed nothing (the structure
check found no such finding to match, since the ports are listed as
inserted), and ``[[mutants.keep]]`` refuses the top::

  error run: [[mutants.keep]] cannot name the top

No RTL test can see an input that nothing reads, and the proof that replaces
a mutant that changes nothing cuts the kept instance out. The item is a
``tool:`` row in ``signoff/pending``, and ``make column-scan-unread`` shows
that no cell of the 1.2 RTL reads ``scan_in`` (it fails on a block whose scan
outputs gate the scan inputs). The two connection faults passed (``faults``
2 of 2).

DRC draws
---------

Each draw takes 295 of the 1,475 windows, weighted by signal wiring, and
each window takes about 100 s of one core. The default draw took one of the
25 seam windows (x = 225.3 to 235.1 um). Seeds 1, 2 and 3 were started on
two cores each and stopped once their windows were written: seed 1 drew no
seam window, seed 2 two (x = 39.2 to 49.0 and 117.6 to 127.4 um) and seed 3
three (x = 98.0 to 117.6 and 235.1 to 244.9 um). Seed 3 was then run at low
priority beside the release run (run record Release 1.3).
