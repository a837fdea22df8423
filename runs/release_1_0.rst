Release 1.0
===========

Release 1.0 is commit ``dee6c23``. Its run took a fresh clone of that commit,
placed beside the project's lock folder so that the lock comparison runs, and
built everything from an empty ``build/`` with::

   git clone <repository> release_1_0
   cd release_1_0
   make signoff SIGNOFF_ARGS=--release

The run took 1,485 s of wall time: 268 s for synthesis, layout and views,
1,153 s for the sign-off command and about a minute for the project's own
checks.

Sign-off
--------

::

  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  figures: bench_latency_cycles=136 bench_symbol_cycles=27977 synth_cells=51878
  die_area_um2=72021 core_area_um2=70861 cell_area_um2=11517 power_mw=92.545
  period_ns=1 setup_slack_ns=0.0578 hold_slack_ns=0.009524
  PASS  slack      36 of 36   setup +57.8 ps at SS, hold +9.5 ps at FF, both modes
  PASS  ir         2 of 2     VDD 0.90% (6.28 mV), VSS 0.77% (5.38 mV)
  PASS  mutants    2 of 2     30 of 30 caught, control 18 of 20
  PASS  coverage   3 of 3     lines 99.7%, branches 99.3%
  PASS  lock, record (17 of 17), goals (die area 72,021 um2 of at most 72,025)

The figure record matched ``runs/signoff.csv`` as committed, and the lock
comparison passed against the locked limits.

The project's own checks
------------------------

All 12 passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, routed netlist
     - 16 chains passed, 0 failed (longest 1,118 flops, 2,268 shifts)
   * - four-state reset check, RTL and synthesized netlist
     - 15 outputs passed, 0 failed, in each
   * - clock trees at SS
     - ``clk`` 316.8 ps insertion, 38.5 ps skew; ``pclk`` 194.5 ps, 8.2 ps
   * - clock trees at TT and FF
     - ``clk`` 246.9 / 31.0 ps at TT and 209.8 / 32.0 ps at FF
   * - floorplan and utilization
     - 54.8% of the notched core routed
   * - Liberty agreement and pin order
     - 1,886 arcs per corner within 10 ps (worst 0.8 ps), pin order as in
       the interface document
   * - SLVT share
     - 1.7% of 63,823 cells
   * - routed timing summary
     - setup +50.7 ps at SS, hold +9.9 ps at FF on the flow's own extraction
   * - abutment
     - pins and M9 straps pass; setup +504.4 ps at SS and hold +52.8 ps at FF
       within ±60 ps; largest window ±112.8 ps
   * - hand-off folder
     - 17 files as in the manifest, commit ``dee6c23`` clean

Hand-off
--------

``MANIFEST.tsv`` names release 1.0 and commit ``dee6c23`` (clean). Each of
its 17 checksums was compared with the SHA-256 of the file that the run built
(``build/haarlem_ce/views`` and the GDS in ``build/haarlem_ce/final``), and
all 17 matched. They also equal the files of the working build from the
fourth sign-off, so the layout was rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``haarlem_ce.lef``
     - 1,426,826
     - ``ebfe4fb670eaaa35``
   * - ``haarlem_ce.gds``
     - 99,650,526
     - ``d26a14895798f2c8``
   * - ``haarlem_ce.v``
     - 9,264,438
     - ``0c7082fbf90ba019``
   * - ``haarlem_ce_physical.v``
     - 20,811,335
     - ``02fc429fc297a3e2``
   * - ``haarlem_ce_pin_order.tsv``
     - 12,512
     - ``32683f39c1495633``
   * - ``ss/haarlem_ce_ss.lib``
     - 1,294,938
     - ``b847748e38f26b27``
   * - ``tt/haarlem_ce_tt.lib``
     - 1,323,489
     - ``fdd1639a9c592bcd``
   * - ``ff/haarlem_ce_ff.lib``
     - 1,257,648
     - ``d676471fcb31f737``
   * - ``ss/``, ``tt/``, ``ff/haarlem_ce_*.spef``
     - 90,462,562 each
     - ``0cda99243d7a83fb`` (one set of extraction rules)
   * - ``ss/haarlem_ce_func.sdc``, ``ss/haarlem_ce_shift.sdc``
     - 146,122 and 145,148
     - ``75ae4bba9c3c9a3d``, ``091e6fe5eaf5800f``
   * - ``tt/haarlem_ce_func.sdc``, ``tt/haarlem_ce_shift.sdc``
     - 142,700 and 141,762
     - ``f46dc08cbcaed7bd``, ``8ba6274bc9263eba``
   * - ``ff/haarlem_ce_func.sdc``, ``ff/haarlem_ce_shift.sdc``
     - 143,154 and 142,212
     - ``82356c3ba458ad3c``, ``b033f9215c55ce4b``

First attempt
-------------

A run of the same kind at ``9bfeccc`` (the release candidate without the kept
case of the hand-off check) also gave SIGNOFF PASS and 12 of 12 own checks,
but its clone lay in a folder with no lock beside it, so ``lock`` read "not
applicable". We repeated the run from a clone beside the lock, as above.

What went unchecked
-------------------

- No DRC or LVS ran on two abutted instances, and no chip-level timing. The
  seam is checked only by the abutment check on the LEF and the Liberty
  models.
- SRAM timing at SS and FF, power and IR drop rest on the SRAMs' typical-only
  views and the specification's power figures, so they are estimates.
- Two mutants still survive in sign-off's count. One is caught by the grid
  engine contract and the other is proved equal to the RTL, both outside the
  sign-off bench (``tests/cases/mutants``).
- The ECO stage found nothing to repair, so its repair branch has still run
  only in an earlier trial.
