Runs
====

One row for each run that decided something, newest last. Timing is at the
SS corner with scan, clock gates, 5% OCV and the uncertainties in, from the
flow's own report after placement (ideal clocks, estimated wires). Area is the
placed standard-cell area without taps and macros. The record of each run is
in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um^2)
   * - ``synthesis_taps.rst`` (TAPS 8)
     - ``0e425a9``
     - synthesis
     - 50,405
     - -17 (estimate)
     -
     -
     -
     -
     - 8,527
   * - ``synthesis_taps.rst`` (TAPS 9)
     - ``0e425a9`` with TAPS 9
     - synthesis
     - 52,275
     - -17 (estimate)
     -
     -
     -
     -
     - 8,731
   * - ``placement_first.rst``
     - ``b89430c``
     - detailed placement
     - 55,465
     - +68.8
     - 0
     - -3.1 (ideal clocks, shift input)
     - 0 (trial global route)
     -
     - 10,648
   * - ``layout_first.rst``
     - ``b89430c``
     - GDS and whole sign-off
     - 63,035
     - +54 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 4 router violations
     -
   * - ``signoff_second.rst``
     - ``8083ba5``
     - GDS and whole sign-off
     - 63,541
     - +48.5 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 11,386
   * - ``electrical_trial.rst``
     - ``8083ba5`` with a trial change
     - GDS, electrical only
     -
     - +53.3 (flow, SS)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     -
   * - ``layout_electrical.rst``
     - ``39f58a2`` with the flow changes
     - GDS, electrical and slack
     - 64,115
     - +56.0 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 11,445
   * - ``signoff_third.rst`` (first attempt)
     - ``9b19551``
     - GDS and whole sign-off, stopped at the routed netlist
     - 64,266
     - +35.7 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,522
   * - ``signoff_third.rst``
     - ``3c37dfe``
     - GDS and whole sign-off, SIGNOFF PASS
     - 64,266
     - +35.7 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,522
   * - ``signoff_third.rst`` (release run)
     - ``cb82c80``, fresh clone
     - GDS and whole sign-off with ``--release``, SIGNOFF PASS
     - 64,266
     - +35.7 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,522
   * - ``signoff_fourth.rst`` (before the column work)
     - ``0ecf3f6``
     - GDS and whole sign-off, SIGNOFF PASS
     - 64,266
     - +35.7 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,522
   * - ``signoff_fourth.rst``
     - ``6d22bf2``
     - GDS and whole sign-off, SIGNOFF FAIL on the figure record only
     - 63,823
     - +57.8 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,517
   * - ``release_1_0.rst``
     - ``dee6c23``, fresh clone
     - GDS and whole sign-off with ``--release``, SIGNOFF PASS, hand-off
     - 63,823
     - +57.8 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,517
   * - ``eco_1_1.rst`` (recorded run of the ECO)
     - ``5914a87``
     - release 1.1 ECO on the routed 1.0 block, GDS and whole sign-off of
       ``haarlem_ce_eco``, SIGNOFF PASS
     - 64,489
     - +57.0 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``release_1_1.rst``
     - ``2660ca2``, fresh clone
     - 1.0 rebuilt and the 1.1 ECO, GDS and whole sign-off of both with
       ``--release``, SIGNOFF PASS twice, hand-off of 1.1
     - 64,489
     - +57.0 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``eco_1_2.rst`` (first whole run of the ECO)
     - ``c1257da``
     - release 1.2 metal-only ECO on the routed 1.1 block, GDS and whole
       sign-off of ``haarlem_ce_eco12``, SIGNOFF FAIL on the figure record only
     - 64,489
     - +57.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``eco_1_2.rst`` (recorded run of the ECO)
     - ``a35d4b7``
     - the same layout with the sweeps, ``--record``, SIGNOFF PASS
     - 64,489
     - +57.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``release_1_2.rst`` (first attempt)
     - ``fe0aa5c``, fresh clone
     - 1.0, 1.1 and 1.2 rebuilt; SIGNOFF PASS for 1.0 and 1.1, SIGNOFF FAIL
       for 1.2 (no synthesis of the 1.2 copy had been built)
     - 64,489
     - +57.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``release_1_2.rst``
     - ``f440a2e``, fresh clone
     - 1.0, 1.1 and 1.2 rebuilt, GDS and whole sign-off of the three with
       ``--release``, SIGNOFF PASS three times, hand-off of 1.2
     - 64,489
     - +57.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``column_first.rst`` (partial)
     - working checkout at ``2079069``
     - column merged flat, ``--only`` layout, decks and timing: placement,
       equiv, crossings, LVS, electrical and slack of the column passed
     - 128,978 (two instances)
     - +57.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 23,176
   * - ``column_first.rst`` (whole, ``--record``)
     - working checkout at ``dc5c504``
     - whole sign-off of the column, 27 checks passed, mutants failed (a
       keep list that matched no instance, then 25 of 30)
     - 128,978
     - +57.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 23,176
   * - ``release_1_3.rst``
     - ``85c03cf``, fresh clone
     - 1.0, 1.1, 1.2 and the column rebuilt, GDS and whole sign-off of the
       four with ``--release``: SIGNOFF PASS for 1.0, 1.1 and 1.2, SIGNOFF
       FAIL for the column (mutants, a configuration entry); 46 of 48 steps
     - 128,978 (column)
     - +57.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 23,176
   * - ``eco_1_4.rst``
     - working checkout at ``d2157a6``
     - three nets of the 1.2 block routed again to the clock rule, views and
       whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - 64,489
     - +57.3 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 11,588
   * - ``eco_1_5.rst``
     - working checkout at ``474597c``
     - four port faults of the 1.4 block mended by new cells on the routed
       1.4 database, views and whole sign-off with ``--record``: SIGNOFF
       PASS, 29 passed, after a run that failed on 15 bench runs
     - 64,581
     - +57.5 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 11,599
   * - ``column_1_4.rst``
     - working checkout at ``3e96dc1``
     - column merged from the 1.4 block, whole sign-off with ``--record``:
       SIGNOFF OPEN, 27 passed, mutants open on its tool row; seam sweep;
       DRC of further seeds, 20 of 25 seam windows checked
     - 128,978 (column)
     - +57.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 23,176
   * - ``release_1_4.rst``
     - ``0e45681``, fresh clone
     - 1.0, 1.1, 1.2, 1.4 and the column rebuilt, GDS and whole sign-off
       with ``--release``: SIGNOFF PASS for the four blocks; the column's
       sign-off stopped by the machine's memory and run again alone
       (SIGNOFF FAIL, 28 passed, mutants on its tool row); 60 of 62 steps
     - 128,978 (column)
     - +57.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 23,176
   * - ``release_1_5.rst``
     - ``370cfe8``, fresh clone
     - 1.5 and the column on it, then 1.0, 1.1, 1.2 and 1.4, rebuilt, GDS
       and whole sign-off with ``--release``: SIGNOFF PASS for the five
       blocks; the column SIGNOFF FAIL, 28 passed, mutants on its tool
       row; 74 of 77 steps
     - 129,162 (column)
     - +57.0 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 23,199
