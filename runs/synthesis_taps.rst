First synthesis and the choice of TAPS
======================================

The first synthesis of the whole block ran at commit ``0e425a9`` with the
planned 8 taps, LVT cells at the SS corner and a 1.0 ns clock, registers kept
as written. The requirement is to set TAPS between 6 and 10 so that the
synthesized cell count comes nearest 52,000, so the same script was run again
with only the top's TAPS default changed to 9.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - cell area (um^2)
     - distance from 52,000
   * - 8
     - 50,405
     - 16,593
     - 8,527
     - 1,595
   * - 9
     - 52,275
     - 16,753
     - 8,731
     - 275

Each tap adds four 12 x 12 multipliers and their adder-tree inputs, about
1,900 cells, so 10 taps would land near 54,000. TAPS = 9 was chosen (commit
``e213646``). The latency stays 136 cycles because floor(TAPS / 2) is 4 in
both cases, and the regenerated vectors pass all twelve bench runs.

Synthesis estimates that the clock is missed by 17 ps at both sizes, with the
layout's wires and clock tree guessed. The worst paths before repair run
through the separator's three-input add and the inverse rotator's product
sum. Placement with repair met timing with 60 ps to spare at TAPS 8
(``placement_first.rst``), so no RTL change followed.

The cell area is 8,500 to 8,700 um^2, against the plan's 6,300, because
12,000 of the cells are pipeline and delay-line registers at about 0.3 um^2
each. The placed area came to 10,400 um^2, so the outline grew from the
planned W = 230 um to W = 242 um to keep 54% utilization.
