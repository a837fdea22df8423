Third whole sign-off
====================

This run took the block from RTL to GDS again after two changes, and signed
it off. The second plan review (``doc/design_review.rst``, R11 to R16)
changed the arithmetic in three places: first estimates after an
invalidation are stored as provisional, the extrapolation weight stops at 1,
and estimates whose filter window an error cut off leave as zero with the
error flag. The RTL for these landed at ``5321b66``. The flow changes of
``layout_electrical.rst`` came with it: the scan-enable tree built by
location and repaired with the enables free, port buffers on outputs and on
both resets, the outline W = 244.944 um, and the ECO stage between routing and
fill. Both runs below used ``make signoff SIGNOFF_ARGS=--record``.

First attempt
-------------

The run at ``9b19551`` stopped in every check that reads the routed netlist:

::

  ERROR rtl, structure, crossings, equiv, gatesim, power, ir
        run error yosys exited with 1: final.v:256184: ERROR: Cannot add cell
        `\scan_en_port_buffer' because a signal with the same name was already created
  FAIL  parasitics  774 of 71504 loaded nets have no or partial parasitics:
        scan_en_port_buffer, scan_tree_0_0, scan_tree_0_1, ...

The tree script named each new net after the buffer that drives it. The
layout database keeps nets and cells apart, but a Verilog netlist cannot
hold a wire and a cell of one name, and the parasitics of those 774 nets could
not be matched. The checks that read the DEF and the timing passed already
(slack, electrical 13 of 13, clocks, drc, lvs, routing). The nets now take the
name of their buffer with ``_output`` appended (``3c37dfe``), and the layout
was rebuilt from placement. The project's own checks of the first attempt
were stopped once the fault was known.

Second attempt
--------------

::

  SIGNOFF PASS haarlem_ce: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  PASS  slack        36 of 36   setup +35.7 ps at SS (u_time_interpolator weight to
                                slice), hold +9.5 ps at FF
  PASS  electrical   13 of 13   worst slew 0.2285 ns at SS, 0 ports without a buffer
  PASS  ir           2 of 2     VDD 0.87% (6.09 mV), VSS 0.77%
  PASS  power        4 of 4     92.11 mW on the workload run at TT
  PASS  equiv, rtl, gatesim 24 of 24, crossings 7 of 7, mutants (29 of 30,
        18 of 20), coverage (lines 99.4%, branches 99.0%), drc, lvs, routing

The project's own checks then passed, 9 of 9: scan shift on all 16 chains of
the routed netlist, the four-state reset check, the clock report (``clk``
303.2 ps insertion and 38.7 ps skew, ``pclk`` 197.4 and 9.0 ps, SRAM clocks
25 to 50 ps ahead of the register mean), the floorplan check (54.8% of the
notched core routed, 53.6% placed), the Liberty agreement (1,886 arcs per
corner, worst 0.8 ps at SS, 0.7 ps at TT and 0.6 ps at FF), the pin order,
SLVT at 3.2% of 64,266 cells, and the routed timing summary. The ECO stage
found nothing to repair (setup +34.2 ps and hold +9.5 ps on the extracted
wires, no pin over a limit) and passed the database on.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (``8083ba5``)
     - this run (``3c37dfe``)
   * - verdict
     - FAIL (electrical)
     - PASS
   * - setup slack at SS / hold slack at FF
     - +48.5 / +9.2 ps
     - +35.7 / +9.5 ps
   * - ``clk`` insertion / skew at SS (own report)
     - 310.1 / 32.4 ps
     - 303.2 / 38.7 ps
   * - slew over 0.32 ns / ports without a buffer
     - 12 / 14
     - 0 / 0
   * - utilization, placed / routed
     - 54.8% / 56.0%
     - 53.6% / 54.8%
   * - synthesized / routed cells
     - 51,923 / 63,541
     - 51,878 / 64,266
   * - static IR drop, power
     - 1.16%, 92.7 mW
     - 0.87%, 92.1 mW

Setup slack fell by 13 ps. The worst path is the time interpolator's weight
multiplier, which also led in the builds of ``layout_electrical.rst`` on the
previous RTL, where it read between +33 and +56 ps from one build to the
next, so the change is within the spread of the flow rather than a cost of
the new logic.
The IR figure and power use the specification's 4 mW and 2.5 mW for the
SRAMs, and the SRAMs have typical timing views only, so both and the SRAM
paths' slack are estimates.

Release run
-----------

A fresh clone of ``cb82c80`` (with the same RTL, constraints and flow as
``3c37dfe``) ran ``make signoff SIGNOFF_ARGS=--release`` from an empty build
folder, in 41 minutes. The layout rebuilt byte for byte (the synthesized
netlist and the final DEF have the same SHA-256 as this run's), and the
release bars passed:

::

  SIGNOFF PASS haarlem_ce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  PASS  record       17 of 17 items passed
  signoff: 9 passed, 0 failed

RTL freeze is declared again at ``5321b66``, the RTL of this run, and the
outline W = 244.944 um joins the limits there. No sign-off with another
mutant seed was run, and the hand-off views were checked only by the
project's agreement and pin-order checks.
