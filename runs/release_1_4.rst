Release run with 1.4 and the column on it
=========================================

This is the whole sign-off of commit ``0e45681`` from a fresh clone: 1.0,
1.1, 1.2 and 1.4 rebuilt and signed off, the column merged from the rebuilt
1.4 block and signed off, the seam swept and eight instances run. It is the
first run from a fresh clone that holds 1.4. The clone was placed beside the
project's lock folder and built everything from an empty ``build/``::

   git clone <repository> rel15
   cd rel15
   make signoff SIGNOFF_ARGS=--release

The command took 12,258 s of wall time and passed 60 of its 62 steps::

  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
  --- eco12-clock-spacing: FAIL (8 s)
  clock spacing: FAIL (4 violations on M5 M6, closest 0.032 um on M6 against 0.064)
  SIGNOFF PASS haarlem_ce_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
  --- eco14-clock-spacing: pass (29 s)
  scripts/run_signoff.sh: line 12:  9364 Killed                  "$@" > "build/signoff/$name.log" 2>&1
  --- column-signoff: FAIL (3633 s)
  seam sweep: pass, window ±60 ps: worst setup +479.1 ps at SS (func, index[6]), worst hold +40.1 ps at FF (func, header[12]), run build/signoff/column
  eight levels test=full: BENCH PASS (96.707 s)
  failed steps: eco12-clock-spacing column-signoff
  signoff: 60 passed, 2 failed

The first failure is the listed clock-rule miss of the 1.2 DEF (finding F1),
which 1.4 fixes. The second is not a verdict. The kernel's out-of-memory
killer stopped the column's sign-off 3,633 s in, with the signoff process at
20.7 GB, while the router's rule check was still running. Our own DRC
seed runs of the column were running beside it on the working checkout
(below), and together they took the machine's 47 GB. By then the mutant
check had failed on its ``tool:`` row and 25 checks had passed, DRC, LVS and
timing among them. The column's
sign-off was therefore run again in the same clone, alone, with the step's
own command and out folder::

   signoff run signoff/haarlem_ce_column.toml -j 10 --out build/signoff/column --release

It took 3,530 s and gave the release run's expected verdict::

  FAIL  mutants      1 of 2 items passed, 122 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
  PASS  lvs          7 of 7 items passed, 1147 s
  PASS  drc          3 of 3 items passed, 2542 s
  PASS  routing      6 of 6 items passed, 3349 s
  SIGNOFF FAIL haarlem_ce_column (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals
  figures: ... cell_area_um2=23176 wire_length_um=1.1164e+06 power_mw=160.79 period_ns=1
  setup_slack_ns=0.057079 hold_slack_ns=0.009564 timed_endpoints=1.458e+05 ...

With ``--release`` the mutant check's ``tool:`` row fails instead of staying
open, so 28 passed and the one failure is that row (25 of 30, the five
survivors on unread ``scan_in`` pins). The figures equal those of the
column's sign-off on the working build (``runs/column_1_4.rst``). The used
memory, sampled every 30 s, peaked at 37.6 GB of the 47 GB eight minutes
into this run alone, so nothing of size may run beside the column's
sign-off. The default draw again took one seam window, x = 225.3 to
235.1 um, with no unjudged marker within 1 um of the seam.

Step times
----------

.. list-table::
   :header-rows: 1

   * - configuration
     - layout and views
     - sign-off
     - own checks
   * - 1.0
     - 282 s
     - 1,350 s
     - 58 s
   * - 1.1
     - 219 s
     - 1,462 s
     - 122 s
   * - 1.2
     - 177 s
     - 1,558 s
     - 242 s
   * - 1.4
     - 158 s
     - 1,594 s
     - 196 s
   * - column
     - 197 s, and 238 s for the comparison of its halves
     - 3,633 s, stopped; 3,530 s run again alone
     - 584 s for the seam sweep, 138 s for eight instances

The sign-off figures of 1.0, 1.1, 1.2 and 1.4 equal those of the runs on the
working checkout (``runs/signoff.csv``): setup +57.8, +57.0, +57.5 and
+57.3 ps at SS, hold +9.5, +9.6, +9.6 and +9.6 ps at FF, and 92.5 to
92.6 mW. The seam sweep gives the figures of the column on 1.4
(``runs/column_1_4.rst``): +479.1 ps setup and +40.1 ps hold in the ±60 ps
window.

Checks added after this commit
------------------------------

``3152409`` adds the check of finding F2, a ``COEF_DATA`` write during the
configuration push after ``rst_n``, to ``make signoff``. It was not part of
this run. Run alone on the working checkout, it fails as listed::

  apb contract: coef_data changed while request is up
  push write outcome: pass
  push write: FAIL (1 contract messages)

DRC of the seam windows
-----------------------

The 13 unjudged V5.M6.AUX.2 markers of seam window 8 (x = 78.4 to 88.2 um)
had not been compared with a free edge (``runs/column_1_4.rst``). Two column
draws were run to the end on the working checkout, one that takes the lower
instance's free south edge in that window and one that takes the window at
the seam::

   signoff run signoff/haarlem_ce_column.toml --only drc --seed 50 -j 4   3,620 s, drc 3 of 3
   signoff run signoff/haarlem_ce_column.toml --only drc --seed 56 -j 8   1,887 s, drc 3 of 3

Seed 50 also drew seam window 9 (x = 88.2 to 98.0 um, the same 51 markers
as before), and seed 56 drew seam window 8 only. At the seam, seed 56 shows
the 15 markers of that window (M4.S.5 2, V5.M6.AUX.2 13). The 13
V5.M6.AUX.2 markers lie at x = 86.35 to 88.10 um and 0.064 to 0.416 um above
the seam, and seed 50 shows the same 13 at the lower instance's free south
edge, marker for marker, at the same x and the same height above the edge::

  V5.M6.AUX.2 86.352 0.064 86.376 0.096      (x0, y0, x1, y1 in um, y from the edge)
  V5.M6.AUX.2 86.784 0.320 86.808 0.352
  V5.M6.AUX.2 87.792 0.384 87.816 0.416
  ...                                         13 of 13 equal

The two M4.S.5 markers were already found at the block's own north edge.
So all 66 unjudged markers within 1 um of the seam stand at the block's free
edges too, and the seam adds none.

Seeds 56 to 61 were first read as before, from runs stopped once their
windows were written. They took seam windows 8, 24, 20 to 23 (three of
them), 9, none, and 2, 9 and 14. None took the five windows still unchecked
(x = 49.0 to 58.8, 68.6 to 78.4, 127.4 to 137.2 and 147.0 to 166.6 um),
which 62 draws have now missed. Seed 50's run and the stopped runs of seeds
56 to 61 ran beside the release run's column sign-off, and they are what
took its memory.

What was not done
-----------------

- No column sign-off passes with ``--release`` while the mutant check stands
  on its ``tool:`` row, and the 1.2 clock-rule check fails on the released
  1.2 DEF. Neither changed here.
- The column sign-off inside the release run was stopped by the machine, and
  its result above is from a second run of the same step in the same clone.
- Five seam windows have no DRC run.
