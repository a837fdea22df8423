Release run with 1.5 and the column on it
=========================================

This is the whole sign-off of commit ``370cfe8`` from a fresh clone: release
1.5 built on the rebuilt 1.4 block and signed off, the column merged from two
1.5 instances and signed off, the seam swept and eight instances run, then
the sign-offs of 1.0, 1.1, 1.2 and 1.4. It is the first run from a fresh clone
that holds 1.5. The clone was placed beside the project's lock folder and
built everything from an empty ``build/``::

   git clone <repository> rel16
   cd rel16
   make signoff SIGNOFF_ARGS=--release

The steps of 1.5 and of the column come first in ``scripts/run_signoff.sh``
from this commit on. make builds the 1.0 to 1.4 layouts, views and hand-off
folders that 1.5 starts from inside the first step, so the later steps of
those releases sign off what was already built.

The command took 11,714 s of wall time and passed 74 of its 77 steps::

  SIGNOFF PASS haarlem_ce_eco15: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL haarlem_ce_column (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals
  seam sweep: pass, window ±60 ps: worst setup +479.2 ps at SS (func, index[6]), worst hold +40.1 ps at FF (func, header[12]), run build/signoff/column
  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS haarlem_ce_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clock spacing: FAIL (4 violations on M5 M6, closest 0.032 um on M6 against 0.064)
  push write: FAIL (1 contract messages)
  SIGNOFF PASS haarlem_ce_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
  failed steps: column-signoff eco12-clock-spacing eco12-push-write
  signoff: 74 passed, 3 failed

Every block, 1.5 among them, gave SIGNOFF PASS under ``--release``. The three
failures are listed in ``signoff/pending``: the column's mutant check (a
``tool:`` row, which ``--release`` turns into a failure), and the clock-rule
miss (finding F1) and the push-write contract (finding F2) of the released
1.2 block, which 1.4 and 1.5 carry as released. The machine ran nothing else
of size during the run.

Release 1.5
-----------

The 1.5 steps took 2,511 s: the layout with every earlier block under it in
883 s, sign-off in 1,254 s, and the project's own checks in 374 s. The
sign-off passed with the figures of the working build (``runs/eco_1_5.rst``)::

  SIGNOFF PASS haarlem_ce_eco15: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +57.5 ps at SS and hold +9.5 ps at FF, 92.6 mW with 0.90% of drop
on the worse rail, and the frozen table and goals hold with 192 cells added,
100 removed and none moved or resized. The 1.4 start check passed against the
committed manifest. The runs that hold the new cases failed on the 1.4 RTL as
they must, each mend taken out alone was caught but the one that is listed,
and the clock rule held on every rerouted net::

  sizes: fails on the 1.4 RTL
  coef_apb: fails on the 1.4 RTL
  frame: fails on the 1.4 RTL
  reference_start_states: sizes fails: MISMATCH cycle 28426 est_h1_i expected 0xfa4 actual 0xf93
  busy_rule: coef_apb fails: MISMATCH cycle 588768 apb_prdata expected 0x3 actual 0xb
  channel_move_inv: frame fails: MISMATCH cycle 208886 est_h1_i expected 0x0 actual 0xee8
  start_truncate: frame fails: ERROR cycle 215510 estimate 188560 missing
  channel_compare: frame passes, expected to pass
  clock spacing: pass (signal nets: 10541 shapes, 7059 of them new, closest 0.018 um on M2
  against 0.018; clock nets: 730 new shapes, closest 0.018 um on M2 against 0.018)

Scan shift passed on all 16 chains, the four-state reset check on the 1.5
synthesis, the floorplan check at 54.9%, the Liberty agreement on 1,886 arcs
a corner, the abutment check at ±112.8 ps and the hand-off check.

The column on 1.5
-----------------

The column's halves equal the 1.5 DEF, shifted. Its sign-off failed only on
the mutant check, which is the listed ``tool:`` row: the draw was tried again
with the command of this machine and still puts five of its 30 mutants on the
unread ``scan_in`` pins (25 of 30, bar 85%)::

  SIGNOFF FAIL haarlem_ce_column (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals
  seam sweep: pass, window ±60 ps: worst setup +479.2 ps at SS (func, index[6]), worst hold +40.1 ps at FF (func, header[12])
  eight levels test=full: BENCH PASS

LVS, DRC and the router's rule check passed, setup is +57.0 ps at SS and hold
+9.5 ps at FF, 160.8 mW and 0.86% of drop, over 129,162 cells. The default DRC
draw took one seam window, x = 225.3 to 235.1 um, as on the column of 1.4. The
1.5 change draws its cells and wires at y = 36.0 to 120.5 um in each
instance, so the seam row (the top 5 um of the lower instance and the bottom
5 um of the upper one) holds the shapes of the 1.4 column, on which 20 of the
25 seam windows were checked (``runs/column_1_4.rst``). The other five stay
unchecked.

Releases 1.0 to 1.4
-------------------

The sign-off figures of 1.0, 1.1, 1.2 and 1.4 equal those of the release run
of ``0e45681`` (``runs/release_1_4.rst``), and every own check of theirs
passed but the two listed misses of 1.2::

  --- eco12-clock-spacing: FAIL (7 s)
  clock spacing: FAIL (4 violations on M5 M6, closest 0.032 um on M6 against 0.064)
  --- eco12-push-write: FAIL (13 s)
  push write outcome: pass
  push write: FAIL (1 contract messages)

Step times
----------

.. list-table::
   :header-rows: 1

   * - configuration
     - layout and views
     - sign-off
     - own checks
   * - 1.5
     - 883 s, with 1.0 to 1.4 under it
     - 1,254 s
     - 374 s
   * - column
     - 155 s, and 154 s for the comparison of its halves
     - 2,854 s
     - 409 s for the seam sweep, 113 s for eight instances
   * - 1.0
     - 10 s (built under 1.5)
     - 1,034 s
     - 43 s
   * - 1.1
     - 157 s
     - 1,191 s
     - 128 s
   * - 1.2
     - 154 s
     - 1,173 s
     - 189 s
   * - 1.4
     - 109 s
     - 1,124 s
     - 128 s

Commits after ``370cfe8`` change documents and records only. One sentence of
``doc/interface.rst`` changed, outside the pin table that the pin-order check
reads.
