Fourth whole sign-off: the column seam and the surviving faults
================================================================

This run rebuilt the block from a clean build folder after the work that
prepares it for a column of eight instances, and ran ``make signoff`` at
``6d22bf2``. Three things had changed since the third sign-off. The M9 straps
now run to the north and south die edges (R17), the constraints load
``cbus_out_*`` with the 20 fF of the neighbour's ``cbus_in`` pin instead of
3 fF (R18), and the bench has new directed scenarios for the three faults of
the grid engine that the mutation check drew and no run caught. The RTL did
not change. The same sign-off at ``0ecf3f6`` (the third run's design, with
the locked die-area goal copied in) had given SIGNOFF PASS before these
changes, with ``die_area_um2`` at 72,021 against the 72,025 of the lock.

Result
------

::

  SIGNOFF FAIL haarlem_ce (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record       16 of 17 items passed
        fail setup_slack_ns: 0.0578, recorded as 0.035711 (within 0.02)

Every check of the design passed. Only the figure record failed, because the
setup slack moved by more than 2% of the period, from +35.7 ps to +57.8 ps.
The heavier load on ``cbus_out_*`` and the new straps changed placement and
repair enough to move the worst path from the time interpolator's weight to
the frequency interpolator's rotation. We renewed the slack figures with ``signoff run
--only slack --record`` and committed ``runs/signoff.csv`` (``37fccde``). The
release run then compares against them.

The project's own checks passed, 12 of 12: scan shift on all 16 chains of
the routed netlist, the reset check, the clock report at SS and now also at
TT and FF, the floorplan check, the Liberty agreement and pin order, the SLVT
share, the routed timing summary, the new abutment check and the hand-off
folder with its manifest.

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off (``3c37dfe``)
     - this run (``6d22bf2``)
   * - setup slack at SS
     - +35.7 ps
     - +57.8 ps
   * - hold slack at FF
     - +9.5 ps
     - +9.5 ps
   * - IR drop, VDD / VSS
     - 0.87% / 0.77%
     - 0.90% / 0.77%
   * - power on the workload at TT
     - 92.1 mW
     - 92.5 mW
   * - utilization, placed / routed
     - 53.6% / 54.8%
     - 53.6% / 54.8%
   * - ``clk`` insertion / skew at SS
     - 303.2 / 38.7 ps
     - 316.8 / 38.5 ps
   * - SLVT share
     - 3.2% of 64,266 cells
     - 1.7% of 63,823 cells
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - die area (locked goal at most 72,025 um2)
     - 72,021 um2
     - 72,021 um2

Mutants
-------

The fault that the mutation check had drawn in the reset value of the grid
engine's delayed abort flag is now caught by the ``reset_clk`` run, which
sweeps one-cycle ``rst_n`` pulses across a STATUS read of an idle channel.
The other two still survive in sign-off's count. The engine's own busy term
is covered at every port by the time interpolator's and the filter's busy
terms, and is caught by the grid engine contract that our own runs bind into
the bench (``make contracts``). A free buffer's rewritten tag, word and write
flag is proved equal to the RTL at the engine's ports, at the SRAM pins while
they are read and at the word buffer pins (``make fault-proofs``, induction of
depth 3). Sign-off's bench may not reach into the design, so neither check
can count there. ``tests/cases/mutants`` keeps the three faults.

What went unchecked
-------------------

No DRC or LVS ran on two abutted instances, so the M9 seam and the
carrier-bus pins are checked only on the LEF and the Liberty models by the
abutment check. The ECO stage again found nothing to repair.
