Haarlem-CE integration
======================

Haarlem-CE is the MISO pilot channel estimator of one DVB-T2 receive channel,
an ASAP7 macro of about 52,000 cells and nine SRAMs that runs at 1.0 GHz. The
demodulator places eight instances in one column, one for each receive
channel, and puts each channel's synchronizer macro in the notch at the
north-east corner of its instance. The FFT output enters the bottom instance
on the carrier bus, and each instance hands the bus on to the one above
through a single register. The instances therefore abut, and the bus needs no
wiring of the chip between them. These notes give what the chip needs to
place, connect, clock, power, reset and test the column. The behaviour at the
ports is in the Haarlem-CE interface, and the arithmetic in the Haarlem-CE
specification.

Every figure below comes from the release run of version 1.0 (run record
Release 1.0), a whole sign-off from a fresh clone that passed, and from the
hand-off views it built, unless another source is named. The outline, pins
and power straps are set by the floorplan and power grid scripts and were
read from that run's LEF abstract.

Release 1.1
-----------

Release 1.1 is an ECO on the routed 1.0 block. It fixes the one functional
departure that could reach the equalizer unflagged, an overflow of the
filter queue, and adds spare cells for a later metal fix. Every cell of 1.0
keeps its place, and the pins, pin order, outline and power grid are those
of 1.0. The table gives what the chip sees change. Figures of 1.1 come from
its release run (run record Release 1.1), and every other figure in these
notes still holds for 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``est_error``
     - set from a symbol error on, and where an error cut off a window
     - also from the first carrier whose filter window needs a value that
       the queue dropped, to the end of that symbol (interface, The estimate
       port); no estimate leaves wrong with the flag clear
   * - ``STATUS``
     - bits 0 to 4
     - bit 5 OVERFLOW, set by every drop, write 1 to clear
   * - scan chains
     - as in the Scan section below
     - chains 4 to 7 are longer by 1, 8, 1 and 1 flops, and 4, 6 and 7
       change polarity (DFT note, Release 1.1); use the chain file of 1.1
   * - cells
     - 63,823 routed
     - 64,489 routed: 673 added (363 for the change, 11 of them registers,
       228 spare cells and 82 hold buffers of the repair) and 7 gates of 1.0
       taken out
   * - setup at SS, hold at FF
     - +57.8 ps, +9.5 ps
     - +57.0 ps, +9.6 ps
   * - ``clk`` insertion and skew at SS, TT, FF
     - 316.8 / 38.5, 246.9 / 31.0, 209.8 / 32.0 ps
     - 317.1 / 38.5, 247.1 / 31.0, 210.0 / 31.9 ps
   * - power and static IR drop
     - 92.5 mW; 0.90% VDD, 0.77% VSS
     - 92.6 mW; 0.90% VDD, 0.77% VSS
   * - Liberty agreement
     - 1,886 arcs per corner, worst 0.8 ps
     - 1,886 arcs per corner, worst 0.8 ps
   * - carrier-bus seam
     - window ±60 ps, largest ±112.8 ps
     - unchanged, largest ±112.8 ps
   * - hand-off folder
     - ``build/haarlem_ce/handoff``, release 1.0
     - ``build/haarlem_ce_eco/handoff``, release 1.1

The spare cells sit in 19 clusters on a grid of about 41 by 42 um over the
logic, clear of the SRAMs and their pin channels and of the notch. Each
cluster holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one each of
``AOI22x1``, ``AO22x1``, ``OAI21x1`` and ``XNOR2x1``, one ``SDFHx1`` and a
``TIELOx1`` that ties every input low, clock pins included. Outputs are open,
no spare is on a scan chain, and the cells are named ``spare_ROW_COLUMN_*``.
All 228 take 26.9 um2, 0.04 point of utilization. One cluster is enough for
a fix of a few gates and a register made in metal alone, such as the one the
coefficient write that meets an ``rst_n`` reset would need.

Release 1.2
-----------

Release 1.2 is a metal-only fix of the routed 1.1 block. A ``COEF_CMD`` (and
any other handshake transfer) that meets an ``rst_n`` reset now ends as its
command did, so software can trust the response and no longer reloads the
coefficients after ``rst_n`` (Haarlem-CE interface, section Handshake
transfers and resets). Twelve spare gates of two clusters (``spare_2_3`` and
``spare_1_3``, at about x 143 um, y 105 and 64 um, beside the APB block) are
wired in. Every cell of 1.1, fill included, keeps its master and place, so the
base layers of 1.1 serve unchanged. Only the 34 nets whose pins changed are
routed again. Figures of 1.2 come from its release run (run record Release
1.2), and every other figure in these notes still holds.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - ``COEF_CMD`` meeting ``rst_n``
     - may write the word and end with ``apb_pslverr``, or end normally with
       the SRAM untouched
     - ends normally exactly when carried out, and with ``apb_pslverr``
       exactly when it changed nothing
   * - reset sequence
     - reload the coefficients after every ``rst_n`` reset
     - repeat a ``COEF_CMD`` that ended with ``apb_pslverr``; no reload
   * - masks
     - as released
     - M1 to M7 and V1 to V6 change; M8, M9, V7 and V8 (the grid) and every
       base layer are those of 1.1
   * - cells
     - 64,489 routed
     - 64,489 routed; 12 spare gates in use, none added, removed, resized or
       moved
   * - scan chains
     - the 1.1 chain file
     - unchanged, since no spare flop is used
   * - setup at SS, hold at FF
     - +57.0 ps, +9.6 ps
     - +57.5 ps, +9.6 ps
   * - ``clk`` insertion and skew at SS, TT, FF
     - 317.1 / 38.5, 247.1 / 31.0, 210.0 / 31.9 ps
     - 317.2 / 38.4, 247.2 / 31.0, 210.1 / 31.9 ps
   * - power and static IR drop
     - 92.6 mW; 0.90% VDD, 0.77% VSS
     - 92.6 mW; 0.90% worst rail
   * - Liberty agreement
     - 1,886 arcs per corner, worst 0.8 ps
     - 1,886 arcs per corner, worst 1.3 ps
   * - carrier-bus seam
     - largest ±112.8 ps
     - unchanged, largest ±112.8 ps
   * - hand-off folder
     - ``build/haarlem_ce_eco/handoff``, release 1.1
     - ``build/haarlem_ce_eco12/handoff``, release 1.2

The pin order is the same file as in 1.1. The GDS, the LEF abstract, the
netlists, the SPEF and the Liberty models differ from 1.1 because of the
rerouted nets and the new connections. The SDCs of the views differ only in
the register from which the port budgets are counted, which is the one
nearest the mean clock arrival and moves with the extracted wires. The pool
left for a later fix is 178 spare gates and all 19 spare flops.

Release 1.3
-----------

Release 1.3 ships the 1.2 block unchanged and adds the column check: two
instances merged flat into one design of 105,264 synthesized cells, as the
demodulator stacks them, and signed off as one level, so that the router's
rule check, DRC, LVS and timing with extracted parasitics see both instances'
wires at the seam. Figures of the column come from the release run of 1.3
(run record Release 1.3), unless another run is named.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - router's rule check and opens, shorts and wires outside the die over
       the whole column
     - none
   * - LVS of the column's GDS, metal and vias traced to every pin of both
       instances and their supplies
     - passed
   * - DRC of the windows that the seam crosses
     - passed on 20 of the 25, both bus-band windows among them, over
       fourteen draws (run records Column on the 1.4 block, and DRC of the
       seam windows, and Release run with 1.4 and the column on it); the
       other five were not drawn. Markers of the rule classes that stock
       blocks break lie near the seam only in the bus band, and all 66 are
       found at the block's own free edges too, so the seam adds none
   * - the bus through two instances, each with its own channel, APB and
       resets, and through eight
     - bit-exact against the model; the bus out equal to the bus in two and
       eight cycles earlier
   * - M9 supply straps across the seam
     - joined in metal, one ``VDD`` and one ``VSS``; static drop 0.86% on the
       worse rail with both instances' power

The flat sign-off tightens the ``clk`` window between neighbouring instances.
The abutment check reads the block's Liberty models, whose clock-to-output
arcs carry no OCV derate, while sign-off derates the launch clock and path
by 5%. Timed flat, hold at FF across the seam fails once the upper
instance's clock arrives more than 100.1 ps after the lower one's, against
112.8 ps from the models, and setup at SS once it arrives more than 539.0 ps
before it, against 564.4 ps. The ±60 ps window still holds, with 40.1 ps of
hold and 479.0 ps of setup to spare (section The carrier-bus seam). Nothing
else changes for the chip.

Release 1.4
-----------

Release 1.4 is a metal-only fix of the routed 1.2 block, found by the checks
of release 1.3. The 1.2 reroute left four wires of three nets one track from
the via metal of clock nets, closer than the clock rule's double spacing: 24 nm
on M5 and 32 nm on M6, against 48 and 64 nm. The technology's spacing was
met, so DRC and the router's rule check were clean. 1.4 routes the three
nets again with every other net held, and their new wires keep the clock
rule. 1.4 gave SIGNOFF PASS on the working build (run record Release 1.4:
the clock rule around the 1.2 reroute) and again in a release run from a
fresh clone of ``0e45681`` with the same figures (run record Release run
with 1.4 and the column on it). The column of release 1.3 is built on the
1.4 block from then on.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.4
   * - function, netlist, scan chains
     - as released
     - those of 1.2
   * - masks
     - as released
     - M1 to M7 and V1 to V6 change in the wiring of three nets; the base
       layers and M8, M9, V7 and V8 are those of 1.2
   * - cells
     - 64,489 routed
     - the same, none added, removed, resized or moved
   * - setup at SS, hold at FF
     - +57.5 ps, +9.6 ps
     - +57.3 ps, +9.6 ps
   * - ``clk`` insertion and skew at SS, TT, FF
     - 317.2 / 38.4, 247.2 / 31.0, 210.1 / 31.9 ps
     - the same
   * - power and static IR drop
     - 92.6 mW; 0.90% worst rail
     - 92.6 mW; 0.90% worst rail
   * - Liberty agreement
     - 1,886 arcs per corner, worst 1.3 ps
     - 1,886 arcs per corner, worst 1.3 ps
   * - carrier-bus seam
     - largest ±112.8 ps from the models
     - unchanged, largest ±112.8 ps from the models
   * - hand-off folder
     - ``build/haarlem_ce_eco12/handoff``, release 1.2
     - ``build/haarlem_ce_eco14/handoff``, release 1.4

The netlists and the pin order are the same files as in 1.2. The GDS, the
LEF abstract's obstructions, the SPEF and the Liberty models differ from 1.2
because of the rerouted nets, and the SDCs of the views only in the register
from which the port budgets are counted. The spare pool is that of 1.2.

Release 1.5
-----------

Release 1.5 is a functional ECO on the routed 1.4 block. It changes what the
chip and its software see in four places:

- In normal carrier mode of 8K, 16K and 32K the pilots are now stripped with
  the reference sequence as DVB-T2 aligns it, w(k + 48), w(k + 144) and
  w(k + 288) (specification, Pilot geometry). Releases 1.0 to 1.4 took w(k) there and negated about half of the pilots, so their
  estimates of those modes were wrong with no flag. 1K, 2K, 4K and every
  extended mode are unchanged.
- A ``CTRL`` write that moves CHANNEL with ENABLE kept at 1 now invalidates
  the grid, so the new channel (or the old one after a move back) warms up
  from fresh with NOEST set, as after ENABLE rising. Software needs no ENABLE
  toggle around a channel change.
- A start of symbol of the current channel is now taken while a symbol of the
  previous channel is still open, and ends it. Before, the channel stayed
  dead until the old channel sent a strobe.
- An open symbol that already has its error no longer holds BUSY, so the
  coefficient reload of Reset, configuration and coefficients below (clear
  ENABLE, wait for BUSY to fall, write ``COEF_CMD``) completes after the FFT
  stops in mid-symbol. Later carriers of that symbol raise BUSY again while
  they pass, and a command then ends with ``apb_pslverr``.

The latency, the throughput, the ports, the pin order and the register map
are unchanged. The change adds 173 cells (12 registers) next to the logic
they serve and 19 hold buffers, and takes out 100 cells of the old logic.
Every other cell keeps its place, and the spare pool is left whole. The
figures below come from the sign-off of the working build (run record
Release 1.5 ECO), and the release run of ``370cfe8`` from a fresh clone gave
the same (run record Release run with 1.5 and the column on it).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - function, netlist, scan chains
     - those of 1.2
     - the four changes above; 12 new registers in chains 8 and 9
   * - masks
     - M1 to M7 and V1 to V6 change in the wiring of three nets
     - every layer up to M7 and V6; M8, M9, V7 and V8 are those of 1.4
   * - cells
     - 64,489 routed
     - 64,581 routed; no released cell moved or resized
   * - setup at SS, hold at FF
     - +57.3 ps, +9.6 ps
     - +57.5 ps, +9.5 ps
   * - ``clk`` insertion and skew at SS, TT, FF
     - 317.2 / 38.4, 247.2 / 31.0, 210.1 / 31.9 ps
     - the same
   * - power and static IR drop
     - 92.6 mW; 0.90% worst rail
     - 92.6 mW; 0.90% worst rail
   * - Liberty agreement
     - 1,886 arcs per corner, worst 1.3 ps
     - 1,886 arcs per corner, worst 1.3 ps
   * - carrier-bus seam
     - largest ±112.8 ps from the models
     - unchanged, largest ±112.8 ps from the models
   * - hand-off folder
     - ``build/haarlem_ce_eco14/handoff``, release 1.4
     - ``build/haarlem_ce_eco15/handoff``, release 1.5

The column of release 1.3 is built on the 1.5 block from this release on.

The column
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - outline (the LEF ``SIZE``)
     - 244.944 x 294.030 um
     - LEF
   * - notch at the north-east corner
     - 61.236 x 98.010 um, from (183.708, 196.020) um to the corner
     - LEF
   * - core margin
     - 1.08 um inside every edge of the outline, the notch's edges included
     - floorplan script
   * - orientation
     - N, the same for all eight instances
     -
   * - height of the column
     - 8 x 294.030 = 2,352.240 um
     - LEF

The instances abut north to south with no gap. The ``cbus_out_*`` pins on the
north edge of each lie on the ``cbus_in_*`` pins of the instance above, at the
same x, on the same layer and with the same width, so abutment alone connects
the bus. This holds only while every instance has the
same orientation. Under MX the bus would run the wrong way.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pin shape
     - centres
   * - south
     - ``cbus_in_*``, 64
     - M5
     - 0.024 um wide, 0.084 um into the block
     - x = 86.364 to 95.436 um at a 0.144 um pitch, y = 0.042 um
   * - north
     - ``cbus_out_*``, 64
     - M5
     - 0.024 um wide, 0.084 um into the block
     - the same x as the south pins, y = 293.988 um
   * - east, below the notch
     - ``est_*``, 67
     - M4
     - 0.024 um high, 0.084 um into the block
     - y = 131.628 to 169.644 um at a 0.576 um pitch
   * - west
     - clocks, resets, APB and scan, 119
     - M4
     - 0.024 um high, 0.084 um into the block
     - y = 27.132 to 95.100 um at a 0.576 um pitch (``clk`` at 47.292 um,
       ``pclk`` at 48.444 um)

The order along each edge is given in the Haarlem-CE interface, section Pin
order. The bus pins sit in a band 10 um wide (x = 85.9 to 95.9 um) between
the second and third columns of grid SRAMs, and the pin-order file of the
views lists the centre and layer of every signal pin.

At its die edges the block has no cell, wire or pin outside its outline
(sign-off's routing check). Cells keep the 1.08 um core margin from every
edge. Outside the carrier-bus band only the M9 supply straps reach the north
or south edge, and a seam has more than 2.1 um of free space on every other
layer. Inside the band the bus wires
run up to the edges, on M3 to M5 at the north edge and on M4 to M7 at the
south edge. The wires to the pins also run up to the west edge on M2 to M6,
and to the east edge on M2 to M5.

The notch lies outside the block's outline and holds no cell, pin, wire or
obstruction of the block on any layer. The LEF abstract gives the bounding
rectangle as its size and draws nothing in the notch, so the chip's router
sees the notch open. The nearest shapes of the block are the M9 straps that
end 1.0 um below the notch, and cells stay 1.08 um away. Both the views step
(which stops if any LEF shape reaches into the notch) and the floorplan check
of the final DEF hold the notch empty. Note that a placement check which
compares bounding rectangles will report the synchronizer as overlapping the
Haarlem-CE instance. That overlap is intended and has to be waived at the
chip.

The carrier-bus seam
--------------------

The specification allows 350 ps outside the block on each side of the carrier
bus. In the column the path outside one instance is the inside path of its
neighbour, so each instance keeps its own register-to-pin path
(``cbus_out_*``) and pin-to-register path (``cbus_in_*``, setup included)
within 350 ps, counted from the mean ``clk`` arrival at its registers. Its
constraints therefore put 650 ps outside on both, and sign-off met them at
every corner.

.. list-table::
   :header-rows: 1

   * - part of the 1.0 ns ``clk`` period
     - budget
     - source
   * - lower instance, register to ``cbus_out_*``
     - 350 ps
     - constraints, met in sign-off
   * - upper instance, ``cbus_in_*`` to register, setup included
     - 350 ps
     - constraints, met in sign-off
   * - setup uncertainty and the difference between the two ``clk`` arrivals
     - 300 ps
     - the rest of the period

The constraints give both ports 0 ps as their shortest outside delay, so
sign-off shows hold across a seam only for clocks that arrive together. How
much later the upper instance's ``clk`` may arrive depends on the lower
instance's shortest clock-to-output against the upper instance's hold at
``cbus_in_*``. The block's constraints load ``cbus_out_*`` with 20 fF, the
largest ``cbus_in_*`` pin capacitance of the models (7.9 to 18.0 fF) rounded
up, and the seam is read at each pin's own capacitance.

With t_lower and t_upper the ``clk`` arrivals at the pins of two neighbouring
instances, the models bound the difference in both directions:

- for setup at SS, t_lower - t_upper <= 1000 ps - 30 ps - (late
  clock-to-output of ``cbus_out_*``) - (setup of ``cbus_in_*``)
- for hold at FF, t_upper - t_lower <= (early clock-to-output of
  ``cbus_out_*``) - (hold of ``cbus_in_*``) - 8 ps

The 30 ps and 8 ps are the setup and hold uncertainty of ``clk``. Each term
is the worst over the 64 bits and both edges, read with a 30 ps transition on
``clk`` and the driving pin's own output transition.

.. list-table::
   :header-rows: 1

   * - term
     - corner
     - value
     - source
   * - clock-to-output of ``cbus_out_*``, late
     - SS
     - 432.3 to 470.7 ps over the 64 bits
     - Liberty model
   * - setup of ``cbus_in_*``
     - SS
     - -101.2 to -51.8 ps
     - Liberty model
   * - bound on t_lower - t_upper
     - SS
     - 564.4 ps (``index[6]``: 462.3 ps and -56.7 ps)
     - worst bit of the two rows above
   * - clock-to-output of ``cbus_out_*``, early
     - FF
     - 258.6 to 278.4 ps
     - Liberty model
   * - hold of ``cbus_in_*``
     - FF
     - 118.8 to 143.5 ps
     - Liberty model
   * - bound on t_upper - t_lower
     - FF
     - 112.8 ps (``header[12]``: 262.1 ps and 141.3 ps)
     - worst bit of the two rows above

Both arcs include the block's own clock insertion, so the window is between
the ``clk`` arrivals at the pins. Hold at FF binds, and we state the window
with about 50 ps to spare. The chip must hold the ``clk`` arrivals of every
two neighbouring instances within it, either one being the later. The project's abutment
check (``make check-abutment``) times every bit of the seam from the LEF and
the SS and FF models against this window.

.. list-table::
   :header-rows: 1

   * - requirement
     - value
     - source
   * - ``clk`` arrival window between neighbouring instances
     - ±60 ps
     - largest window ±112.8 ps, abutment check
   * - ``clk`` transition at the pin, as the arcs are read
     - 30 ps
     - abutment check

Within ±60 ps the check gives a worst setup slack of +504.4 ps at SS and a
worst hold slack of +52.8 ps at FF.

From release 1.3 the seam is also timed flat: two instances merged into one
design, with the parasitics that sign-off extracts across the seam and the
``clk`` arrival at the upper instance moved from -60 to +60 ps and beyond in
10 ps steps (``make column-seam-sweep``, one session a mode and corner). The
worst bits are those of the models, and the bounds are tighter, because the
models' clock-to-output arcs leave out the 5% OCV derate that sign-off puts on
the launch clock and path. The derate moves the setup bound by 23.2 of its
25.3 ps and the hold bound by 13.1 ps, and the clock ports' driver and the
link wire make up the rest (2.1 ps and -0.4 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - flat column
     - models
   * - bound on t_lower - t_upper, setup at SS (``index[6]``)
     - 539.0 ps
     - 564.4 ps
   * - bound on t_upper - t_lower, hold at FF (``header[12]``)
     - 100.1 ps
     - 112.8 ps
   * - worst setup slack within ±60 ps
     - +479.0 ps
     - +504.4 ps
   * - worst hold slack within ±60 ps
     - +40.1 ps
     - +52.8 ps

The chip's window of ±60 ps therefore holds with 40.1 ps of hold to spare,
and the largest window is ±100.1 ps.

At the ends of the column the chip's paths into the bottom instance's
``cbus_in_*`` and out of the top instance's ``cbus_out_*`` have the 650 ps
that the block's constraints leave outside, where the specification asked for
350 ps.

Clocks
------

``clk`` (1.0 ns) and ``pclk`` (10 ns) are asynchronous to each other and need
no relation at the chip. Each instance's tree starts at its ``clk`` and
``pclk`` pins, and the insertion delay below is what the chip's tree must
allow for when it balances those pins against its other sinks. Insertion is
the latest arrival at a register with the block's derates, and skew the
spread of the registers' arrivals. The block's limits are 350 ps and 80 ps at
SS.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register mean
     - insertion
     - skew
     - SRAM clock pins against the mean
   * - ``clk``
     - SS
     - 271.4 ps
     - 316.8 ps
     - 38.5 ps
     - 35.4 to 49.1 ps early
   * - ``pclk``
     - SS
     - 178.4 ps
     - 194.5 ps
     - 8.2 ps
     -
   * - ``clk``
     - TT
     - 208.6 ps
     - 246.9 ps
     - 31.0 ps
     - 18.9 to 30.9 ps early
   * - ``pclk``
     - TT
     - 136.0 ps
     - 148.9 ps
     - 6.0 ps
     -
   * - ``clk``
     - FF
     - 174.9 ps
     - 209.8 ps
     - 32.0 ps
     - 9.4 to 20.7 ps early
   * - ``pclk``
     - FF
     - 113.0 ps
     - 125.7 ps
     - 8.0 ps
     -

The figures come from the clock report of the routed block at each corner
(``make clock-corners`` for TT and FF), with the extracted wires. Balance the
chip's tree to the register mean, since the port budgets and the Liberty
arcs count from it. The Liberty models carry the same insertion at their
corner as the shortest and longest clock-tree path of the ``clk`` and
``pclk`` pins (without the derates), for a tree builder that reads macro
insertion from Liberty. The SRAM clock pins run early on purpose, to give the
SRAM inputs their hold, and that lead stays inside the block.

Power grid
----------

M1 rails and M2 followpins carry the rows, M5 and M6 straps run over the
logic and the SRAMs, and sparse M7 straps link M6 to the M8 and M9 straps
that carry the supply up to the block's pins. The pins are the M9 straps
themselves. All instances have the same straps, so in the column they line up
at the same x from one instance to the next.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - M9 pins
     - vertical straps 1.6 um wide, 21.6 um pitch for each net
     - power grid script, LEF
   * - ``VSS`` on M9
     - 12 straps, centres at x = 5.08 + 21.6 n um (n = 0 to 11)
     - LEF
   * - ``VDD`` on M9
     - 11 straps, centres at x = 8.28 + 21.6 n um (n = 0 to 10)
     - LEF
   * - extent of the M9 straps
     - y = 0 to 294.030 um, edge to edge. The two ``VDD`` and three ``VSS``
       straps east of x = 183.708 um run from the south edge to y =
       195.020 um, 1.0 um below the notch
     - LEF
   * - M8 under them
     - horizontal straps 1.6 um wide, ``VSS`` at y = 5.08 + 21.6 n um and
       ``VDD`` at y = 8.28 + 21.6 n um (n = 0 to 13), obstructions in the
       LEF and not pins
     - power grid script, LEF

The M9 straps run to the north and south edges, so in the column every strap
meets the strap of the same net and width in the instance above and below.
The five straps under the notch end below it. Their continuations in the
instance above end at its south edge, across the synchronizer's notch, so
the chip's grid has to reach those from above.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - power on the workload at TT (0.70 V, 25 C)
     - 92.5 mW per instance, of which 60.0 mW are the nine SRAMs (their
       Liberty power and the specification's 4 mW and 2.5 mW for each)
     - sign-off
   * - current at 0.70 V
     - 132 mA per instance, 1.06 A for the column of eight
     - 92.5 mW / 0.70 V
   * - static IR-drop limit per rail
     - 3% of the supply
     - specification
   * - block's own drop on ``VDD``
     - 0.90% (6.3 mV)
     - sign-off
   * - block's own drop on ``VSS``
     - 0.77% (5.4 mV)
     - sign-off
   * - left for the chip's grid, ``VDD`` / ``VSS``
     - 2.10% (14.7 mV) / 2.23% (15.6 mV)
     - 3% less the block's drop

Sign-off takes power at the typical corner, 0.70 V and 25 C, from the
``workload`` bench run on the routed netlist (sustained 32K extended MISO
symbols with other channels' bursts between them, ``clk`` at 1.0 GHz). It
then computes the block's static drop with its M9 pins held at the supply.
The chip's own drop from its supply to those pins comes on top of the block's,
so the chip's grid must stay within what is left at every instance.

The estimate port and the latency
---------------------------------

The estimates leave on ``est_*`` at the east edge, below the notch, with
450 ps of the ``clk`` period left for the path to the equalizer (the block
keeps 550 ps). ``est_*`` is all zero in every cycle without an estimate, and
the values carry the pilot boost of the pattern, which the equalizer removes
(Haarlem-CE specification, section Pilot geometry).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - latency from ``cbus_in_*`` to ``est_*`` of one instance
     - 136 ``clk`` cycles, in every pattern, FFT size, mode and traffic
     - Haarlem-CE interface, section The estimate port, and the bench in all
       twelve runs
   * - added by each instance below
     - 1 ``clk`` cycle
     - the feedthrough register

A carrier that is on an instance's ``cbus_in_*`` at rising edge n of ``clk``
has its estimate pair on that instance's ``est_*`` at edge n + 136. Since the
bus gains one register per instance, the instance at position k of the column
(k = 0 at the bottom) sees a carrier k cycles after the bottom one does. An
equalizer that takes its carriers where they enter the column therefore needs
a delay line of 136 + k cycles for the channel of the instance at k, for
example 141 cycles for k = 5.

Reset, configuration and coefficients
-------------------------------------

The resets, registers and coefficient words are given in the Haarlem-CE
interface, sections Reset, Registers, Coefficient words and Where requests
meet. The chip must sequence the following:

1. Run ``clk`` and ``pclk`` while ``rst_n`` and ``presetn`` are low. Each
   reset passes a two-flop synchronizer and acts on the registers
   synchronously, so it takes effect only on edges of its clock. The reset
   check held both low for 20 ``pclk`` cycles with both clocks running (Scan
   chains and their checks, section Reset check).
2. Release the two resets in either order. After ``rst_n`` the ``clk`` side
   waits until the ``pclk`` side has sent ``CTRL`` and ``SHIFT`` again, and
   after ``presetn`` the ``pclk`` side sends the defaults. Meanwhile an APB
   transfer that needs the ``clk`` domain waits with ``apb_pready`` low, so
   the APB fabric must accept wait states.
3. Give each instance its own APB select. The eight instances are identical,
   and only ``CTRL.CHANNEL`` tells them apart, so software writes each one's
   channel number.
4. Load the coefficients while the instance is disabled (``STATUS.RUNNING``
   and ``STATUS.BUSY`` both 0), then write ``SHIFT``, then ``CTRL`` with the
   channel and ENABLE. To load new coefficients later, clear ENABLE and wait
   for BUSY to fall first.
5. With releases 1.0 and 1.1, load the coefficients again after every
   ``rst_n`` reset, because a coefficient write that met the reset may have
   written its word once or twice. From release 1.2 no reload is needed after
   ``rst_n``: repeat any ``COEF_CMD`` that ended with ``apb_pslverr``, since
   it changed nothing (Haarlem-CE interface, section Handshake transfers and
   resets). A coefficient load cut by ``presetn`` is repeated from its start
   in every release, because ``COEF_ADDR`` returns to 0 and the cut transfer
   gets no response.
6. Drive ``scan_en`` and ``test_mode`` to 0 in functional use.

Scan
----

Every flop is a scan flop, stitched into 16 chains by location. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``pclk``, and no chain crosses
between the domains. The SRAMs are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
     - source
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 1,117
     - inverted
     - chain file
   * - 4, 9, 14
     - ``clk``
     - 1,118
     - true
     - chain file
   * - 15
     - ``pclk``
     - 229
     - inverted
     - chain file

ASAP7 scan flops have only an inverted output, and QN drives the next SI
directly. A flop at position p therefore holds ``scan_in`` inverted p times,
and ``scan_out`` is true for a chain of even length and inverted for an odd
one. The chain file ``build/haarlem_ce/scan_chains.tsv`` lists every flop
with its chain, position, polarity and instance, and is the reference for
pattern generation. The lengths move by a flop or so whenever placement
changes.

.. list-table::
   :header-rows: 1

   * - item
     - shift
     - functional use
   * - ``scan_en``, ``test_mode``
     - both 1 for the whole shift
     - both 0
   * - ``clk``, ``pclk``
     - 10 ns each (100 MHz)
     - 1.0 ns and 10 ns
   * - ``scan_in``, ``scan_out`` outside the block
     - 5 ns of the 10 ns
     - 500 ps for chains 0 to 14, 5 ns for chain 15
   * - ``rst_n``, ``presetn``
     - inactive, as in the scan shift check
     - as in the reset sequence above

While ``test_mode`` or ``scan_en`` is 1, all clock gates are open. One port
buffer at the ``scan_en`` pin drives the SE pins of all flops and the test
enable of the clock gates, through a tree built by location. Neither enable
is timed in either mode. Timed against a 500 ps input budget at 1.0 GHz, the
routed tree missed it by 240 ps (run record "Layout: scan-enable tree, port
buffers and the outline for 54%"), so the tester has to let ``scan_en`` settle
well before the next clock edge. A four-state gate-level run shows most
``scan_out`` bits as X until traffic has loaded the last flops of their
chains, which have no reset (Scan chains and their checks, section
Results).

Views
-----

``make views`` writes the views into ``build/haarlem_ce/views``, and the GDS
lies in ``build/haarlem_ce/final``. ``make check-views`` holds each Liberty
model to the routed block, the pin order to the interface and the notch of the
final DEF to the floorplan. ``make handoff`` collects the views below into
``build/haarlem_ce/handoff/``, with a manifest (``MANIFEST.tsv``) that gives
the release, the commit and each file's size and SHA-256 checksum, and
``make check-handoff`` checks a folder against it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - serves
   * - LEF abstract
     - ``haarlem_ce.lef``
     - floorplan, placement and routing of the chip
   * - GDS
     - ``haarlem_ce.gds``
     - the chip's GDS, DRC and LVS. The nine SRAMs are empty cells named
       ``fakeram7_256x256`` and ``fakeram_256x128``
   * - gate netlist
     - ``haarlem_ce.v``
     - gate-level simulation, and timing with the SPEF
   * - netlist with supplies
     - ``haarlem_ce_physical.v``
     - LVS, with taps, decaps and fillers
   * - SPEF
     - ``ss/haarlem_ce_ss.spef``, ``tt/...``, ``ff/...``
     - timing of the netlist in context. The kit has one set of extraction
       rules, so the three files are the same
   * - SDC for each mode
     - ``haarlem_ce_func.sdc``, ``haarlem_ce_shift.sdc`` for each corner
     - the block's constraints as the timer read them, with each port delay
       tied to a register near the mean clock arrival of that corner
   * - Liberty
     - ``ss/haarlem_ce_ss.lib`` (0.63 V, 100 C), ``tt/haarlem_ce_tt.lib``
       (0.70 V, 25 C), ``ff/haarlem_ce_ff.lib`` (0.77 V, 0 C)
     - chip timing with the block as one cell
   * - pin order
     - ``haarlem_ce_pin_order.tsv``
     - edge, order, centre and layer of every signal pin

The Liberty models come from the functional constraints without port drivers,
because a model would otherwise count the driver into every arc. Their arcs
already include the block's derates, so a chip derate on the model's arcs
counts twice. All 1,886 port arcs of each corner agreed with the routed block
within 10 ps (worst 0.8 ps at SS, 0.7 ps at TT, 0.6 ps at FF). For a gate-level
simulation, note that the kit's cell models cover the regular threshold
flavour only, and that the SRAMs and the clock gate need models of their own
(Scan chains and their checks, section Scan shift check).

What rests on typical SRAM views
--------------------------------

Both SRAM macros have a typical view only, and sign-off takes their power
from the specification, so the figures below are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - how it was taken
   * - SRAM paths at SS and FF
     - the typical view with twice the cells' derate (0.90 early, 1.10 late)
   * - hold into the SRAMs at FF
     - the typical view's 50 ps of hold, met by the 25 to 50 ps clock lead
   * - power, current and IR drop
     - 4 mW for each grid SRAM and 2.5 mW for the coefficient SRAM, as the
       specification gives them (34.5 mW of the 92.1 mW)
   * - SRAM layout
     - none, the GDS holds the SRAMs as empty cells

Known departures
----------------

- In release 1.0, a run of symbols cut to a few carriers each by errors or
  early starts, packed into about 100 cycles, can overflow the filter's
  queue, and estimates then leave wrong, some with ``est_error`` clear.
  Release 1.1 flags every such estimate (Haarlem-CE specification, section
  Filter queue and overflow); the queue keeps its size, so the flagged
  estimates are zero.
- In releases 1.0 and 1.1, a coefficient write that meets an ``rst_n`` reset
  may have written its word once or twice, and a refused ``COEF_CMD`` whose
  answer the reset clears ends normally with the SRAM untouched (Haarlem-CE
  interface, section Where requests meet), hence step 5 of the reset
  sequence. Release 1.2 fixes both.

What was run and what was not
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - status
   * - whole sign-off of one instance (timing of both modes at SS, TT and FF,
       electrical, DRC, LVS, routing, power, IR drop, equivalence, gate-level
       simulation)
     - passed, release run
   * - Liberty agreement with the routed block, pin order, notch free in the
       final DEF and the LEF
     - passed, release run
   * - scan shift of the 16 chains of the routed netlist, four-state reset
       check
     - passed, release run
   * - abutment check on the LEF and the SS and FF models (bus pins, M9
       straps, seam timing against the window)
     - passed, release run
   * - hand-off folder against its manifest (``make handoff check-handoff``)
     - passed, release run
   * - two abutted instances merged flat: router's rule check, LVS, timing
       across the seam with extracted parasitics, power and IR drop, gate
       simulation of the column bench
     - passed, release run 1.3
   * - DRC of two abutted instances at the seam
     - passed on the windows that fourteen draws took: 20 of the 25 seam
       windows, both bus-band windows among them; five not run
   * - the seam across the ``clk`` window between two instances, flat
     - passed within ±60 ps, release run 1.3
   * - chip-level timing of the whole column, with the models or the netlist
       and SPEF
     - not run; two instances timed flat
   * - DRC and LVS of the notch with the synchronizer in it
     - not run
   * - IR drop of the chip's grid with eight instances, dynamic drop and
       current density
     - not run
   * - simulation of more than one instance
     - two instances (column bench, RTL and both netlists in sign-off) and
       eight (RTL), release run 1.3
   * - scan capture, pattern generation and SRAM test
     - not run
