Release 1.1
===========

Release 1.1 is commit ``2660ca2``: the release 1.0 block with the filter queue
overflow fixed as an ECO on its routed database, and a pool of spare cells.
Its run took a fresh clone of that commit, placed beside the project's lock
folder so that the lock comparison runs, and built everything from an empty
``build/`` with::

   git clone <repository> release_1_1
   cd release_1_1
   make signoff SIGNOFF_ARGS=--release

The one command rebuilt release 1.0 from the frozen sources, signed it off,
then built the patched copy, checked that the rebuilt 1.0 block is the
released one, made the ECO on it and signed that off. It took 3,323 s of
wall time: 249 s for the 1.0 layout and views, 1,311 s for its sign-off, 215 s
for the ECO's synthesis, layout and views, 1,325 s for its sign-off, and
about three minutes for the project's own checks of both.

The failing case, before the fix
--------------------------------

The patched bench (``eco/model.patch``, ``eco/tests.patch``) on the 1.0 RTL
fails its ``errors`` run, on the owner symbol of the first trap (a full PP1
1K symbol followed by one-carrier symbols, which loses q = 260, 261, 263 and
264)::

  MISMATCH cycle 157743 est_error expected 0x1 actual 0x0 (estimate 134868)
  MISMATCH cycle 157744 est_h1_i expected 0x0 actual 0x24 (estimate 134869)
  cycles 157749 estimates 134874/141227 apb 237 abandoned 0 mismatches 22 errors 0
  BENCH FAIL

The other eleven runs pass on the 1.0 RTL. With ``eco/rtl.patch`` all twelve
pass, in the release run's sign-off of the ECO configuration as below::

  (errors run on the patched copy, in the ECO configuration's bench check)
  cycles 170330 estimates 141227/141227 apb 249 abandoned 0 mismatches 0 errors 0
  BENCH PASS
  PASS  bench        16 of 16 items passed

Sign-off
--------

Release 1.0, rebuilt from the frozen sources (``signoff/haarlem_ce.toml``)::

  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  figures: bench_latency_cycles=136 bench_symbol_cycles=27977 synth_cells=51878
  die_area_um2=72021 core_area_um2=70861 cell_area_um2=11517 power_mw=92.545
  period_ns=1 setup_slack_ns=0.0578 hold_slack_ns=0.009524

Release 1.1, the ECO (``signoff/haarlem_ce_eco.toml``)::

  SIGNOFF PASS haarlem_ce_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  figures: bench_latency_cycles=136 bench_symbol_cycles=27977 synth_cells=52402
  die_area_um2=72021 core_area_um2=70861 cell_area_um2=11588 power_mw=92.582
  period_ns=1 setup_slack_ns=0.056988 hold_slack_ns=0.009569
  PASS  slack      36 of 36   setup +57.0 ps at SS, hold +9.6 ps at FF, both modes
  PASS  ir         2 of 2     VDD 0.90% (6.28 mV), VSS 0.77% (5.38 mV)
  PASS  mutants    2 of 2     30 of 30 caught, control 18 of 20
  PASS  coverage   3 of 3     lines 99.7%, branches 99.5%
  PASS  equiv, rtl, gatesim (24 of 24), drc, lvs
  PASS  frozen     5 of 5     pins, pin order, outline, placement (7 removed cells listed)
  PASS  goals      4 of 4     cells_moved 0 (at most 0), die area 72,021 um2
  PASS  lock, record (17 of 17)

Both figure records matched ``runs/signoff.csv`` as committed, and the lock
comparison passed for both configurations.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - start
     - ``build/haarlem_ce/final/haarlem_ce.odb`` as the run rebuilt it; the
       17 files of its hand-off folder match the release 1.0 manifest
       (``start check: pass, 17 files of release 1.0 (commit dee6c23)
       match``)
   * - synthesis of the patched copy
     - the frozen RTL first gives the 1.0 netlist byte for byte; the patched
       RTL then gives 52,402 cells with 152 of 153 operators built as in 1.0
   * - netlist change
     - 3 changed registers (``cut_off``, ``answer_word[5]``,
       ``request_data[2]``), 11 new registers, 352 new gates; 7 gates of 1.0
       left without loads taken out
   * - clocks and scan
     - the ten window registers on leaves of the frequency interpolator's
       gate, ``status_overflow`` on a leaf of the ungated ``clk``; chains 4
       to 7 grow by 1, 8, 1 and 1 flops
   * - spares
     - 19 clusters, 228 cells, 26.9 um2
   * - routing
     - 513 nets routed again, 0 router violations, 0 start cells moved
   * - repair on the extracted wires, released cells held
     - hold -7.4 ps before and +9.9 ps after, 83 cells new, 162 nets routed
       again, 1 released cell put back after the repair shifted it; setup
       +50.7 ps on the flow's own extraction
   * - ``[frozen]`` figures
     - cells_added 673, cells_removed 7, cells_resized 0, cells_moved 0,
       nets_rerouted 734

The spare pool, from ``reports/eco_spares.txt``: each cluster holds two
``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one each of ``AOI22x1``,
``AO22x1``, ``OAI21x1``, ``XNOR2x1`` and ``SDFHx1``, and one ``TIELOx1`` that
ties every input low. The clusters sit on a grid of 6 columns by 7 rows, at x
21, 62, 102, 143, 183 and 224 um and y 22, 64, 105, 147 and 189 um: all six
columns of the two lowest rows, five of the third (the coefficient SRAM, at
x 184 to 201 um from y 109 um, takes the sixth with its margin), and the
easternmost column at y 147 and 189 um, below the notch. That is 19 clusters;
the grid SRAMs with their 5 um margins and the notch take the rest of the
grid.

The project's own checks
------------------------

All 24 passed, 12 for each release.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - scan shift, routed netlist
     - 16 chains passed (longest 1,118)
     - 16 chains passed (longest 1,125)
   * - four-state reset check, RTL and synthesized netlist
     - 15 outputs passed in each
     - 15 outputs passed in each, on the patched copy
   * - clock trees at SS
     - ``clk`` 316.8 / 38.5 ps, ``pclk`` 194.5 / 8.2 ps
     - ``clk`` 317.1 / 38.5 ps, ``pclk`` 194.6 / 8.2 ps
   * - clock trees at TT and FF
     - ``clk`` 246.9 / 31.0 ps and 209.8 / 32.0 ps
     - ``clk`` 247.1 / 31.0 ps and 210.0 / 31.9 ps
   * - floorplan and utilization
     - 54.8% routed
     - 54.9% routed (54.875%)
   * - Liberty agreement and pin order
     - 1,886 arcs per corner, worst 0.8 ps
     - 1,886 arcs per corner, worst 0.8 ps
   * - SLVT share
     - 1.7% of 63,823 cells
     - 1.7% of 64,489 cells
   * - routed timing summary
     - setup +50.7 ps at SS, hold +9.9 ps at FF
     - setup +50.5 ps at SS, hold +9.9 ps at FF
   * - abutment
     - pass, largest window ±112.8 ps
     - pass, largest window ±112.8 ps
   * - hand-off folder
     - 17 files as in the manifest, release 1.0
     - 17 files as in the manifest, release 1.1

Earlier attempts
----------------

Two runs of the same kind came before. The one at ``07cee76`` was stopped in
the sign-off of the ECO, once it was seen that its ECO step had not run the
start check: the prerequisite named a variable that ``eco/eco.mk`` defined
further down, so make read it as empty (fixed in ``641c034``). The one at
``641c034`` ran the start check (pass) and passed 1.0's sign-off and all 23 of
the own checks, but the ECO configuration's sign-off failed on design, bench,
coverage, mutants, gatesim, power, IR, goals and record, since
``build/eco/vectors`` was never made: only the working build had made it by
hand. ``make signoff`` now makes it first (``2660ca2``).

What went unchecked
-------------------

- No DRC or LVS ran on two abutted instances, and no chip-level timing; the
  seam is checked only by the abutment check on the LEF and the models.
- SRAM timing at SS and FF, power and IR drop rest on the SRAMs' typical-only
  views and the specification's power figures, so they are estimates.
- The changed registers of the netlist change are found by simulation and a
  written list; the list is held against the simulation, and sign-off's
  ``equiv`` and ``rtl`` prove the result, but nothing proves that the list
  names every change of the RTL patch by itself.
- No spare cell was used, so no metal-only fix has been tried on the pool; no
  check refused a spare, so none was changed or left out.
- The ECO was not checked for antennas beyond the router's own check, since
  the kit has no antenna rules.
- Two mutants survive in the 1.0 configuration's count (``tests/cases/mutants``);
  the draw on the patched copy caught 30 of 30 and 18 of 20.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``7b4cad3`` (the
release commit with this record): 12 of 12 steps passed in 951 s. Its
sign-off step, which now runs lock, design, bench, coverage and mutants of
both configurations after building the patched copy, took 567 s.
