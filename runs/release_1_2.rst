Release 1.2
===========

Release 1.2 is commit ``f440a2e``: the release 1.1 block with the handshake
command that meets ``rst_n`` fixed in metal alone, from the spare pool that
1.1 placed. Its run took a fresh clone of that commit, placed beside the
project's lock folder so that the lock comparison runs, and built everything
from an empty ``build/`` with::

   git clone <repository> rel12
   cd rel12
   make signoff SIGNOFF_ARGS=--release

The one command rebuilt release 1.0 from the frozen sources and signed it
off, rebuilt 1.1 on it and signed that off, checked the rebuilt 1.1 block
against the committed 1.1 manifest, made the 1.2 change on it and signed
that off. It took 5,542 s of wall time: 316 s for the 1.0 layout and views,
1,450 s for its sign-off, 228 s for the 1.1 ECO, 1,350 s for its sign-off,
209 s for the 1.2 synthesis, route and views, 1,558 s for its sign-off, and
about seven minutes for the project's own checks of the three. All 38 steps
passed::

  --- signoff: pass (1450 s)
  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --- eco-signoff: pass (1350 s)
  SIGNOFF PASS haarlem_ce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  --- eco12-signoff: pass (1558 s)
  SIGNOFF PASS haarlem_ce_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: 38 passed, 0 failed

The first release run, of ``fe0aa5c``, failed on 1.2 alone: its layout does
not depend on the synthesis of the 1.2 copy, so nothing had built
``files.synth`` when sign-off needed it, and ``size``, ``equiv`` and
``gatesim`` stopped on the missing file while ``record`` missed
``synth_cells``. 1.0 and 1.1 had passed, and so had every own check of 1.2.
``c1bcf92`` makes the 1.2 layout step build the synthesis first, and
``f440a2e`` adds only the close-up picture's target.

The failing cases, before the fix
---------------------------------

``make eco12-bench-1-1-rtl`` runs the 1.2 model and bench on the 1.1 RTL.
``reset_clk`` and ``coef_apb`` fail, and ``reset_apb`` passes. The bench stops
once 20 mismatches are reached. The first of ``reset_clk`` are transfers that end 30 cycles
early, since the 1.1 ``pclk`` side gives up on the transfer as soon as it sees
the reset::

  MISMATCH cycle 41592 apb_pready cycle expected 0xa296 actual 0xa278 (operation 132 at 0x014, 30 cycles early)
  MISMATCH cycle 42442 apb_pready cycle expected 0xa5e8 actual 0xa5ca (operation 146 at 0x014, 30 cycles early)
  cycles 55214 estimates 12116/25791 apb 314 abandoned 0 timed 17 mismatches 21 errors 0
  BENCH FAIL

The offsets that fail and what was read are in the run record Release 1.2
ECO runs. With ``eco/release_1_2/rtl.patch`` all twelve runs pass, in the
release run's sign-off of the 1.2 configuration (``bench`` 16 of 16,
``gatesim`` 24 of 24).

Sign-off of release 1.2
-----------------------

::

  figures: bench_latency_cycles=136 bench_symbol_cycles=27977 synth_cells=52632
  die_area_um2=72021 core_area_um2=70861 cell_area_um2=11588 wire_length_um=5.5819e+05
  power_mw=92.583 period_ns=1 setup_slack_ns=0.057515 hold_slack_ns=0.009569
  PASS  slack      36 of 36   setup +57.5 ps at SS, hold +9.6 ps at FF, both modes
  PASS  frozen     9 of 9     base layers, placement, pins, pin order, outline, layers M8 M9 V7 V8
  PASS  goals      7 of 7     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
  PASS  equiv, rtl, gatesim (24 of 24), drc, lvs, crossings, electrical (13 of 13)
  PASS  ir         2 of 2     0.90% (6.3 mV) on the worse rail
  PASS  coverage   3 of 3     lines 99.5%, branches 99.1%
  PASS  mutants    2 of 2     all drawn 100%, control 17 of 20 (85%)
  PASS  lock, record (17 of 17)

The ``[frozen]`` figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 34. The three control survivors are listed in
the run record Release 1.2 ECO runs: the acknowledge raised early, which the
specified clocks hide, and the two grid engine survivors of 1.0 and 1.1.

The change
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - start
     - ``build/haarlem_ce_eco/final/haarlem_ce.odb`` as the run rebuilt it;
       ``start check: pass, 17 files of release 1.1 (commit 2660ca2) match``
   * - synthesis of the 1.2 copy
     - 52,632 cells, 153 of 153 operators built as in 1.1; it serves
       ``equiv`` and ``rtl`` only
   * - change
     - 12 spare gates released and wired, 8 of ``spare_2_3`` and 4 of
       ``spare_1_3``; 9 pins of 1.1 logic and 26 spare inputs moved; no
       spare flop, no new register
   * - route
     - 34 nets routed, every other net held; 0 router violations; the
       route's DEF equals the spliced one, and the final DEF equals both
   * - masks
     - M1 to M7 and V1 to V6 changed; M8, M9, V7, V8 and the base layers as
       in 1.1
   * - repair
     - none needed; the changed endpoints keep at least +458.8 ps of setup
       at SS and +29.4 ps of hold at FF (``eco12-changed-paths``)

The spare pool left for a later fix is 178 gates in 19 clusters (``spare_2_3``
keeps one NOR2 and one INV, ``spare_1_3`` one NAND2, one INV, the AOI22,
AO22, OAI21 and XNOR2) and all 19 spare flops.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 result
   * - route comparison and rule check
     - ``def compare: PASS``; router check 0, rule check 0, wiring 0; each
       shown failing on a DEF with one held wire moved, and a resize refused
   * - scan shift
     - 16 chains pass on the 1.2 netlist, chain file as in 1.1
   * - four-state reset check
     - 15 outputs known after reset, RTL and synthesis of the 1.2 copy
   * - clock trees at SS, TT, FF
     - ``clk`` 317.2 / 38.4, 247.2 / 31.0, 210.1 / 31.9 ps; ``pclk`` 194.6 /
       8.3 ps at SS
   * - floorplan, utilization
     - 54.9% of the notched core, as in 1.1
   * - Liberty agreement
     - 1,886 arcs per corner within 10 ps, worst 1.3 ps (an APB output arc
       at SS)
   * - SLVT share
     - 1.7% of 64,489 cells
   * - abutment
     - pass, largest window ±112.8 ps
   * - hand-off
     - 17 files in ``build/haarlem_ce_eco12/handoff``, release 1.2, commit
       ``f440a2e``, clean

What went unchecked
-------------------

- DRC and LVS of two abutted instances, and chip-level timing.
- The held clock trunks' wider spacing around the new wires (the router saw
  them as plain shapes); the rule checks pass.
- Antenna rules, which the ASAP7 LEFs do not hold.
- SRAM timing, power and IR drop rest on typical-only views and the
  specification's power.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of ``f440a2e``
passed 12 of 12 steps in 910 s, of which the sign-off step took 572 s.
