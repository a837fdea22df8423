Release 1.4: the clock rule around the 1.2 reroute
====================================================

Release 1.2 routed 34 nets again with every other net held. The router held
the clock wires with the technology's spacing only, so four new wires of three
nets came to lie one track from clock via metal, closer than the clock rule's
double spacing (finding F1 of the design review). The router's rule check and
DRC pass on them, and only the project's clock-spacing check saw it:

.. code-block:: text

   violation on M5: _015783_ wire (164.688 65.028) (164.712 103.848) to clknet_5_7__f__019165_ via ... 0.024 um apart, clock rule 0.048
   violation on M5: eco12_reset_unowned wire (141.504 64.992) (141.528 79.324) to clknet_0__019173_ via ... 0.024 um apart, clock rule 0.048
   violation on M5: eco12_running_or_owned wire (143.760 63.360) (143.784 96.840) to clknet_0__019180_ via ... 0.024 um apart, clock rule 0.048
   violation on M6: eco12_reset_unowned wire (131.660 79.296) (141.532 79.328) to clknet_0__019188_ via ... 0.032 um apart, clock rule 0.064
   clock spacing: FAIL (4 violations on M5 M6, closest 0.032 um on M6 against 0.064)

Release 1.4 fixes it in metal on the routed 1.2 database, the way 1.2 was
made (``eco/release_1_4``). The three nets lose their wires and are routed
again with every other net held. In the routing session only, each shape of
the 258 nets with the clock rule is drawn as an obstruction grown by the
rule's extra spacing (24 nm on M5, 32 nm on M6), so the router keeps the new
wires at the rule's distance. The session removes them again before it
writes, and the new wiring is spliced into the 1.2 DEF.

Runs
----

All on the working build. The route is that of the prepared fix at
``15ce685``, whose inputs have not changed since, and the views, checks and
sign-off ran on the files of ``d2157a6``.

.. code-block:: text

   nets routed again: 3 (_015783_ eco12_reset_unowned eco12_running_or_owned)
   other nets held: 71616
   clock rule obstructions: 7953 on the shapes of 258 rule nets
   detailed route: 11.4 s; router violations at its end: 0
   def compare: PASS   (nets that differ: exactly the changed set (3))
   router check (detailed_route -check_only): 0 violations
   rule check (check_drc): 0 violations
   clock spacing: pass (1806 shapes, 120 of them new, closest 0.018 um on M2 against 0.018)

The spacing check passes against both starts: against 1.2 with the 1.2 and 1.4
nets counted new, and against 1.1 with all 34 nets of both releases counted
new (1,331 new shapes). On the 1.2 DEF it still fails and names exactly the
three nets (``make check-eco14-clock-spacing-start``). The wires changed
length by at most 9 um (``eco12_reset_unowned``, 115.1 to 106.1 um).

Sign-off, ``signoff run signoff/haarlem_ce_eco14.toml -j 8 --record``, took
39 minutes and gave ``SIGNOFF PASS haarlem_ce_eco14: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. The ``[frozen]`` table
holds the base layers, placement, pins, pin order and outline of 1.2 and its
M8, M9, V7 and V8, and the goals of 0 cells added, removed, resized and moved
pass (goals 7 of 7).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (release run 1.3)
     - 1.4
   * - setup slack at SS
     - +57.5 ps
     - +57.3 ps
   * - hold slack at FF
     - +9.6 ps
     - +9.6 ps
   * - power
     - 92.6 mW
     - 92.6 mW
   * - wire length
     - 558,191 um
     - 558,183 um
   * - cells, die area
     - 52,632 synthesized, 72,021 um2
     - the same

At every pin of the three nets the slack moved by at most 30 ps
(``make eco14-rerouted-paths``). The closest are the ``pclk`` side's
``request_command[2]`` register, +742.1 ps of setup at SS and +37.4 ps of hold
at FF, and ``eco12_reset_unowned``, whose hold at FF went from 134.9 to
122.6 ps.

The project's own checks of the block pass on 1.4: scan shift on all 16
chains, clock trees at SS, TT and FF, floorplan and utilization, Liberty
within 10 ps (1,886 arcs a corner, 0 beyond), pin order, abutment (largest
window ±112.8 ps, bound by hold) and the hand-off folder of 17 files.

What was not run
----------------

The reset check and the scan-input check were not repeated, since 1.4 keeps
the 1.2 netlist. The 1.2 clock-spacing step stays a listed miss in
``signoff/pending``: the 1.2 DEF cannot change, and 1.4 is the block that the
column and the hand-off now use. No release run from a fresh clone has
included 1.4 yet.
