First routed layout and sign-off
================================

The clock tree, routing, fill and GDS stages ran for the first time on the
placed block of commit ``b89430c`` (with the views guard in the functional
constraints, which leaves synthesis unchanged), and the whole sign-off ran
once on the result with ``signoff run signoff/haarlem_ce.toml``. The stages
took under 8 minutes together on 4 threads (8 for routing).

Clock tree
----------

With LVT buffers the derated late arrival of the ``clk`` tree reached 357 ps,
over the 350 ps limit. SLVT clock buffers on M5 and M6, with a double-width
rule on the trunks and a 60 ps skew bound, brought it to 287 to 299 ps. The
nine SRAM clock pins are taken off the tree before it is built and hung back
through two buffers each, one on the ungated trunk and one beside the pin; a
single BUFx4 was 72 ps slow. Every SRAM clock then lands 29 to 48 ps before
the register mean, which is the lead that design review finding R9 asks for.

.. list-table::
   :header-rows: 1

   * - at SS, ps
     - ``clk`` insertion
     - ``clk`` skew
     - ``pclk`` insertion
     - ``pclk`` skew
     - SRAM lead
   * - after the tree
     - 320.8
     - 17.5
     - 206.7
     - 4.7
     - 32.6 to 42.7
   * - routed, extracted
     - 316.4
     - 32.9
     - 193.2
     - 8.4
     - 29.4 to 48.3

Routing
-------

At the stock global-route adjustment of 0.25, 75 gcell edges were over
capacity, with the tightest area at (132, 196) um. The congestion map showed
the hot spots in the middle of the SRAM pin channels, where the upper SRAMs'
read buses pass the lower SRAMs' write-data pins, not at the channel mouths.
An adjustment of 0.15 left 2 edges over and 0.12 left none, so 0.12 was kept.
Hold was repaired in both modes at SS and FF with a 10 ps margin on global
routes, then once more on extracted wires (680 buffers), because a 20 ps
margin had cost 12,601 buffers.

.. list-table::
   :header-rows: 1

   * - scene, WNS ps
     - setup after tree
     - hold after tree
     - setup routed
     - hold routed
   * - func SS
     - +45.8
     - +13.1
     - +50.2
     - +18.3
   * - func FF
     - +168.9
     - +10.0
     - +183.5
     - +9.7
   * - shift SS
     - +450.0
     - +13.1
     - +457.4
     - +18.3
   * - shift FF
     - +484.6
     - +10.0
     - +483.8
     - +9.7

Every TNS was 0. The block ended with 63,035 cells (983 clock buffers, about
6,890 hold buffers, 1,217 SLVT cells or 1.9%).

Sign-off
--------

24 checks passed, among them slack (36 of 36), clocks, electrical limits
other than port buffers, drc, lvs, ir (1.16% drop), power, gatesim, equiv,
rtl, mutants and goals. Five failed:

::

  FAIL structure   unread_input: apb_paddr[0], apb_paddr[1]
  FAIL crossings   unlisted/func: 437 crossings with no [[crossing]] entry
  FAIL routing     rules/Metal_Spacing/M4: 4 ... at 35.398 203.160 um
  FAIL electrical  port_buffers: 15 ports meet logic with no buffer or pad between
  ERROR record     runs/signoff.csv has no row for haarlem_ce

The unread inputs are the APB byte-address bits that the interface ignores,
and are now listed with that reason. The crossings are the two reset
synchronizers, the handshake's request, acknowledge and reload
synchronizers, and the held command and answer words, now listed by scheme.
The four M4 spacing violations sit where the two SRAM rows abut: each upper
SRAM's ``rd_out[0]`` pin lies 0.048 um from the lower SRAM's obstruction,
against 0.072 um, so the rows now stand 0.096 um apart. The flow never
buffered its ports, so placement now puts a buffer on every input that
reaches logic. The record is written by the next run with ``--record``.
