Layout: scan-enable tree, port buffers and the outline for 54%
==============================================================

The three open items of the second sign-off (``signoff_second.rst``) were
taken up in the flow at commit ``39f58a2``: the slew of the scan-enable tree,
outputs without a port buffer, and the routed utilization of 56.0%. The layout
was rebuilt to GDS four times, and the ``electrical`` and ``slack`` groups of
sign-off ran on each (``signoff run signoff/haarlem_ce.toml --only
electrical,slack``). The last build, of the files as they stand, is the
result below. No whole sign-off was run.

Scan-enable tree
----------------

Both mode SDCs hold ``scan_en`` and ``test_mode`` by case analysis. The layout
tool's repairs and reports leave out nets that are constant, while sign-off
measures their slew and load, so no step had ever repaired the tree, and what
stood on ``scan_en`` was what global placement's repair had put there for
load. The same held for the clock gates' test enable, the OR of the two
enables ahead of 74 gates: with the enables free it read 1.5 ns of slew before
placement's repair.

Three ways were tried on the placement, each from the same power grid:

- The case analysis lifted around ``repair_design`` alone, as in the trial
  (``electrical_trial.rst``). Repair alone grows chains of small inverters:
  the tree came out 26 cells deep behind a BUFx2 port buffer, INVx1 to INVx11
  mixed, with 299 ps of slew at an SE pin already on placement estimates.
- The enables free in every repair and timed against the SDC's 500 ps input
  delay at ``clk``. Setup repair rebuilt the tree 17 cells deep of SLVT
  buffers and inverters, INVx1 among them, the SLVT cells of the placed block
  went from 486 to 4,121, and its setup slack fell to +49.9 ps. On the
  routed layout of the kept way below, the same paths miss that budget by
  240 ps (func at SS, extracted). Sign-off times them in neither mode.
- Kept: the tree is laid out by location once the chains are stitched
  (``flow/scan_tree.tcl``), and every later repair sees it with the enables
  free and untimed. The buffers that placement's repair had put on
  ``scan_en`` go; the 16,753 SE pins are cut in two by place until each
  group holds at most 24, under a BUFx4f at its centre, then 59 BUFx6f over
  those, 5 and 1 BUFx12f, and a BUFx12f port buffer at the pin, which also
  drives the test-enable gate. The levels above the SE pins are kept from
  resizing, since area recovery had shrunk the untimed trunk to BUFx2 and
  BUFx3 in the second build. The flow reads the functional SDC with
  ``::scan_enables_free`` set, which swaps the case analysis for a false path
  from the two enables, with its reason in the SDC; sign-off, synthesis and
  the views still read the case analysis at 0.

The routed tree is all buffers, with at most 24 loads on a net. Below the
port's BUFx12f stand a BUFx4 that repair added on the 120 um wire to the
trunk, the trunk and its five BUFx12f, 59 BUFx6f, about 600 buffers at the
SE pins (BUFx3 to BUFx10, as repair sized them) and 93 that repair split off
them. The worst slew at an SE pin is 137 ps at SS on the extracted wires.
Sign-off's worst slew in the block is 0.21 ns, on a datapath buffer.

Port buffers
------------

``buffer_ports`` now buffers outputs as well as inputs. ``rst_n`` and
``presetn`` get their buffers by name (``insert_buffer`` with
``-buffer_name`` and ``-net_name``) and ``set_dont_touch``: their only
constraint is a ``set_max_delay`` bound, and setup repair takes their buffers
out to win it back (in the trial ``rst_n``, in the first build here
``presetn``, whose ``dont_touch`` had named no instance).

Outline
-------

The outline of ``signoff_second.rst``, W = 246.4 um, gave 53.9% routed but
52.7% placed in the first build, and CI checks the placed DEF within a point
of 54%. The width now sits between the two: W = 244.944 um (4,536 sites),
for 53.4% placed and 54.7% routed over the notched core of 64,860 um^2
(34,653 and 35,448 um^2 of cells, taps and SRAMs). Both checks pass:

::

  PASS  utilization  53.4% of the notched core of 64860 um2 (target 54 +/- 1)
  PASS  utilization  54.7% of the notched core of 64860 um2 (target 54 +/- 1)

The kept floorplan cases were written again from the settings, and
``make check-floorplan-cases`` passes. The layout picture shows the same
arrangement as before, 3 um wider.

ECO
---

``flow/eco.tcl`` runs between routing and fill on the routed database: it
extracts, counts pins over slew, load or fanout with the enables free and the
worst setup and hold of the four scenes, and where any fails repairs them,
re-routes the nets of new, resized or moved cells and saves
``eco.odb``, which fill reads. On this layout it found nothing:

::

  before: 0 pins over slew, load or fanout; setup WNS 51.2 ps, hold WNS 9.8 ps
  nothing to repair: the database goes on unchanged

Results
-------

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (``8083ba5``)
     - this run
   * - slew over 0.32 ns at SS (sign-off)
     - 12 pins, worst 0.3559 ns
     - 0 pins, worst 0.2126 ns
   * - ports meeting logic without a buffer (sign-off)
     - 14 outputs
     - 0
   * - setup slack at SS (sign-off)
     - +48.5 ps
     - +56.0 ps
   * - hold slack at FF (sign-off)
     - +9.2 ps
     - +9.7 ps
   * - setup / hold WNS, flow's extracted report
     - +39.0 / +9.6 ps
     - +51.1 / +9.8 ps
   * - router violations
     - 0
     - 0
   * - utilization, placed / routed
     - 54.8% / 56.0%
     - 53.4% / 54.7%
   * - cells, routed (SLVT)
     - 63,541 (1,239)
     - 64,115 (1,146)
   * - ``clk`` insertion / skew at SS
     - 310.1 / 32.4 ps
     - 325.1 / 44.9 ps
   * - SRAM clocks ahead of the register mean
     - 29 to 48 ps
     - 35 to 53 ps

The stages took 7 minutes from the floorplan to GDS (the ECO 20 seconds),
and the two sign-off groups 6.5 to 7 minutes. The clock tree grew with the
die (325.1 ps of insertion, 44.9 ps of skew), and two grid SRAM clocks now
lead the register mean by 53 ps, past the 48 ps that the tree script aims
at. The clock report passes, and the worst hold at FF, +9.7 ps, is on a path
into the coefficient SRAM, which leads by 43 ps. The second build, before the trunk
was kept, also passed both groups, with +33.4 ps of setup at SS. On the
routed netlist the scan shift check passes on all 16 chains, and the placed
netlist is equivalent to the synthesized one (``make equiv-placed``).

To try the ECO's repair branch, a copy of it ran on this routed database
with a hold margin of 15 ps forced: 6,717 hold buffers, 14,251 nets routed
again in one minute, hold at FF from +9.8 to +14.9 ps, setup unchanged, and
no router or antenna violation. That copy is not kept.

The ``sdc``, ``constrained`` and ``exceptions`` groups also pass on the
changed constraints (21, 19 and 3 items, 71,904 timed endpoints as before).

Not run: the whole sign-off, and with it the clocks, IR, DRC and LVS checks
on this layout. The signoff/pending rows of the three items are removed,
since nothing fails under them.
