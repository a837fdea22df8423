Column on the 1.4 block, and DRC of the seam windows
====================================================

Release 1.4 changes the wiring of three nets of the block, so the column was
merged again from the 1.4 DEF and signed off again. These runs also took the
DRC of the windows on the seam further than the release run of 1.3 had. All
ran on the working checkout (``3e96dc1`` for the column's build files).

The column on 1.4
-----------------

``column/compare_halves.py`` holds both halves equal to the 1.4 DEF, shifted,
and still fails on its kept bad case. Sign-off, ``signoff run
signoff/haarlem_ce_column.toml -j 10 --record``, took 61 minutes, of which
the router's rule check took 58::

  figures: ... cell_area_um2=23176 wire_length_um=1.1164e+06 power_mw=160.79 period_ns=1
  setup_slack_ns=0.057079 hold_slack_ns=0.009564 timed_endpoints=1.458e+05 ...
  SIGNOFF OPEN haarlem_ce_column (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, record

The one item left is the mutant check on its listed ``tool:`` row (25 of 30,
the five survivors on unread ``scan_in`` pins). The row was tried again on
this commit's configuration and gave the same 25 of 30. Against the column
on 1.2 (run record Release 1.3):

.. list-table::
   :header-rows: 1

   * - figure
     - column on 1.2
     - column on 1.4
   * - setup at SS, hold at FF
     - +57.1 ps, +9.6 ps
     - +57.1 ps, +9.6 ps
   * - power, static IR drop
     - 160.8 mW, 0.86%
     - 160.8 mW, 0.86%
   * - router's rule check, LVS, DRC of the default draw
     - pass
     - pass
   * - seam sweep, window ±60 ps
     - +479.0 ps setup, +40.1 ps hold
     - +479.1 ps setup, +40.1 ps hold
   * - seam sweep bounds, flat against the models
     - 539.0 / 564.4 ps setup, 100.1 / 112.8 ps hold
     - 539.1 / 564.5 ps setup, 100.1 / 112.8 ps hold

The seam sweep (``make column-seam-sweep``) read this run's parasitics and
the 1.4 models.

DRC of the seam windows
-----------------------

The deck runs on 295 of the column's 1,475 windows, drawn by seed. The seam
crosses the 25 windows of row 29 (y = 289.05 to 299.02 um, each 9.798 um
wide). After 1.3, six of them had been checked (release run and seeds 2 and
3, on the column of 1.2). The three rerouted nets lie at y = 63 to 104 um in
each instance, far from row 29, so the seam windows hold the same shapes on
both columns, and the default draw took the same window on both.

A seed's draw can be read from the window layouts that a ``--only drc`` run
writes in its first minutes, before the deck starts. Seeds 4 to 55 were
therefore started and stopped once their windows were written, and only
seeds that drew unchecked seam windows were run to the end. With the default
draw and seeds 1 to 3, 56 draws were read. They took 0 to 4 seam windows
each: the bus band's x = 88.2 to 98.0 um came up in 15 of them and
x = 225.3 to 235.1 um in 9, while five windows came up in none.
The draw does not follow the signal wiring inside row 29 (windows with none
were drawn often), so no seed could be chosen in advance.

.. list-table::
   :header-rows: 1

   * - run
     - seam windows checked (x, um)
     - ``drc``
     - unjudged markers within 1 um of the seam
   * - release run of 1.3 and this column's sign-off, default draw
     - 225.3 to 235.1
     - pass
     - 0
   * - seed 2 (column of 1.2)
     - 39.2 to 49.0, 117.6 to 127.4
     - pass
     - 0
   * - seed 3 (column of 1.2)
     - 98.0 to 117.6, 235.1 to 244.9
     - pass
     - 0
   * - seed 13
     - 0 to 9.8, 29.4 to 39.2, 88.2 to 98.0 (bus band)
     - pass
     - 51: M4.S.5 6, V5.M6.AUX.2 45
   * - seed 23
     - 166.6 to 186.2
     - pass
     - 0
   * - seed 4
     - 186.2 to 196.0, 205.8 to 215.6
     - pass
     - 0
   * - seed 36
     - 78.4 to 88.2 (bus band), 215.6 to 225.3
     - pass
     - 15: M4.S.5 2, V5.M6.AUX.2 13
   * - seed 8
     - 58.8 to 68.6, 88.2 to 98.0, 225.3 to 244.9
     - pass
     - 51: M4.S.5 6, V5.M6.AUX.2 45
   * - seed 22
     - 19.6 to 29.4, 117.6 to 127.4, 225.3 to 235.1
     - pass
     - 0
   * - seed 40
     - 88.2 to 98.0, 195.9 to 205.8
     - pass
     - 51: M4.S.5 6, V5.M6.AUX.2 45
   * - seed 54
     - 9.8 to 19.6
     - pass
     - 0
   * - seed 55
     - 29.4 to 39.2, 137.2 to 147.0
     - pass
     - 0

Every run passed (``drc`` 3 of 3). Each took 60 to 72 minutes on four cores
beside the others, and seeds 54 and 55 36 minutes on six. Together the runs
checked 20 of the 25 seam windows,
both of the bus band (x = 78.4 to 98.0 um) among them. The seed runs' folders
are ``build/signoff/column_drc_seedN`` of the working checkout.
All markers near the seam lie in the two bus-band windows, and none spans the
seam line. The M4.S.5 markers (two M4 wires on adjacent tracks with under
44 nm of parallel run) lie 0.08 to 0.10 um below the seam, in the lower
instance. Seed 2's draw shows the same six at the same x, 0.08 to 0.10 um
below the upper instance's free north edge (y = 587.96 and 587.98 um), so
they come from the block's own wiring at its north edge and not from the
seam. The V5.M6.AUX.2 markers (a V5 cut whose M6 is not exactly as wide)
lie 0.06 to 0.42 um above the seam, in the upper instance's bus pins.
To see whether the seam adds any of them, the same places were looked up at
free edges, where no neighbour abuts:

- M4.S.5: seed 2's draw shows the six of x = 88.9 to 94.5 um at the same x
  and the same distance below the upper instance's free north edge
  (y = 587.96 and 587.98 um), and a draw of the 1.4 block alone (``signoff
  run signoff/haarlem_ce_eco14.toml --only drc --seed 5``, which took the
  bus-band window at the block's north edge, x = 78.4 to 88.2 um) shows the
  two of x = 87.6 um at its own north edge.
- V5.M6.AUX.2: a draw of the block alone with seed 14, which took the window
  at its south edge under the bus pins (x = 88.2 to 98.0 um), shows the 45
  of window 9, marker for marker, at the same distance above its own south
  edge. The 13 of window 8 (x = 86.4 to 88.1 um) were not compared: the
  column draws that take that window at the lower instance's free south
  edge (seeds 47, 50 and 51) were not run to the end, and seed 51 was
  stopped for seeds 54 and 55.

Both block draws passed (``drc`` 3 of 3). So of the 66 markers near the seam,
53 also stand at the block's own free edges, and the seam adds none of them;
the other 13 are of the same rule at the same row of bus-pin vias.

What was not checked
--------------------

- DRC of five of the 25 seam windows: x = 49.0 to 58.8, 68.6 to 78.4,
  127.4 to 137.2 and 147.0 to 166.6 um. None of the 56 draws read took them.
  They hold the two instances' core margins and, in row 29, 0 to 47 um of
  signal wire each, against 177 and 563 um in the bus band's two. LVS and
  the router's rule check cover every shape in them.
- 13 unjudged V5.M6.AUX.2 markers of window 8 were not compared with a
  free edge (above).
- No release run from a fresh clone included 1.4 or this column; every run
  here is on the working checkout.
