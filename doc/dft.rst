Scan chains and their checks
============================

Every flop of Haarlem-CE is a scan flop. The layout flow swaps each plain
flop for its ASAP7 scan twin after the floorplan (``flow/scan_swap.tcl``), with
SE on ``scan_en``, and stitches the chains by location after the first global
placement (``flow/scan_stitch.tcl``). The SRAMs are not on any chain. The
scan-enable tree is then laid out by location (``flow/scan_tree.tcl``): at
most 24 SE pins under a BUFx4f, levels of BUFx6f and BUFx12f above them, and a
BUFx12f port buffer at the pin, which also drives the clock gates' test
enable. Later repairs see the tree with both enables free, because sign-off
measures its slew and load in both modes.

Chains
------

``flow/scan_stitch.tcl`` records every chain in
``build/haarlem_ce/scan_chains.tsv``: one line per flop, ``scan_in`` side
first, with its chain, clock, position, polarity and instance. That file is the
reference for the order; the lengths below are those of the current placed
layout and move by a flop or so whenever placement changes.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 1,117
     - inverted
   * - 4, 9, 14
     - ``clk``
     - 1,118
     - true
   * - 15
     - ``pclk``
     - 229
     - inverted

That is 16,987 flops in all, 16,758 on ``clk`` and 229 on ``pclk``. The
``clk`` flops are cut into 15 horizontal stripes of the die; each chain runs
east through the lower half of its stripe and back west through the upper
half, so both ends lie near the scan pins on the west edge. Every chain stays
in one clock domain. No chain ends on a flop that a path from the other clock
or from a reset input reaches, so no synchronizer's first stage drives a
``scan_out``.

ASAP7 scan flops have only an inverted output, and QN drives the next SI
with no gate between. A flop at position p therefore holds ``scan_in``
inverted p times, and ``scan_out`` is ``scan_in`` inverted once per flop of
the chain: true where the length is even, inverted where it is odd.

Release 1.1
-----------

The release 1.1 ECO adds 11 flops to the ``clk`` domain (the tag and valid
bit of the last value that the filter queue dropped, and ``STATUS.OVERFLOW``).
``eco/scan_insert.tcl`` puts each one into the chain of the nearest ``clk``
flop, right after it, with that flop's scan enable, and writes the chain file
of 1.1 (``build/haarlem_ce_eco/scan_chains.tsv``). No flop of 1.0 moves to
another chain.

.. list-table::
   :header-rows: 1

   * - chain
     - flops in 1.0
     - flops in 1.1
     - ``scan_out`` against ``scan_in`` in 1.1
   * - 4
     - 1,118
     - 1,119 (one tag flop)
     - inverted
   * - 5
     - 1,117
     - 1,125 (eight tag flops)
     - inverted
   * - 6
     - 1,117
     - 1,118 (valid bit)
     - true
   * - 7
     - 1,117
     - 1,118 (``STATUS.OVERFLOW``)
     - true

Every other chain is as in 1.0, so 1.1 has 16,998 flops on chains. The
chip's test program must use the chain file of the release that it tests,
since chains 4 to 7 change length, and 4, 6 and 7 also change polarity.

The spare flops of 1.1 (``SDFHx1`` in each spare cluster, see the
integration notes) are on no chain. Their D, SI, SE and CLK are tied low, so
they never toggle, and a later metal fix that uses one also has to stitch it
into a chain or leave it out of the test program.

Release 1.2
-----------

The metal-only fix of release 1.2 uses twelve spare gates and no spare flop,
so it adds no register and changes no chain. Its chain file
(``build/haarlem_ce_eco12/scan_chains.tsv``) is a copy of the 1.1 file, and
the scan shift check runs on the 1.2 netlist with it. Two flops of the APB
block, ``u_registers.u_clk_side.acknowledge`` and ``answer_error``, lose
their ``rst_n`` reset in 1.2. They still shift like every other flop, and
the four-state reset check still finds every control output known after
reset, because the acknowledge follows the synchronized request and
``answer_error`` is read only with an answer.

Shift mode
----------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. The clock gates' test enable is ``test_mode`` or ``scan_en``, so every
gated clock runs. The resets reach the registers synchronously through their
D logic, which SE bypasses, so a shift does not depend on them; the checks
hold both resets inactive.

Scan shift check
----------------

``make scan-shift`` runs ``scripts/scan_shift_check.py`` on the placed netlist
(``SCAN_NETLIST``, by default ``build/haarlem_ce/haarlem_ce_placed.v``) and its
chain file (``SCAN_CHAINS``). For the routed layout, name its netlist and chain
file in those two variables.

The script reads the chain file and writes the inputs of the harness
``tb/scan_shift_tb.sv`` into ``build/dft/scan_shift``: the number of shifts,
and for every shift the 16 ``scan_in`` bits. Each chain gets 24 zeros with a
single one at position 2 plus its chain number, so that two swapped chains
differ, and alternating bits after that. The run lasts twice the longest
chain plus 32 shifts (2,268). The harness drives ``scan_in`` on the falling
edge and records ``scan_out`` at each falling edge, that is after each shift.
For a chain of length L the script then expects, after k shifts, bit k - L of
its pattern, inverted where the chain inverts, for every k from L to the end:
at least L + 32 bits, of which the single one pins the length exactly.

A failing chain is reported with its first differing bit and, where one
exists, the length and polarity that would explain what came out. The last
line is ``scan shift: N chains passed, M failed``, and the script exits 1 on
any failure.

The run is four-state, with every register starting at X, and without
timing. The kit's simulation models cover the regular threshold flavour only,
so the script simulates a copy of the netlist in which each low and super-low
threshold cell is named as its regular twin; the three flavours have the same
functions. The clock gate and the SRAMs use our models in ``tb/models``.
Zero-delay races on the clock tree did not show: a copy of the placed netlist
with eight buffers added to one flop's clock, and four, two and one to three
others, still passed.

Reset check
-----------

``make x-check`` runs ``scripts/x_check`` with the bench ``tb/x_check_tb.sv``,
first on the RTL (``tb/rtl.f``) and then on the synthesized netlist
(``X_CHECK_NETLIST``, by default ``build/haarlem_ce/synth/haarlem_ce.v``), in
four states with every register starting at X.

The bench runs ``clk`` at 1.0 ns and ``pclk`` at 10 ns, holds every input at
0, ``scan_en`` and ``test_mode`` included, and holds both resets low for 20
``pclk`` cycles (200 ``clk`` cycles). It then releases them and runs 20
``pclk`` cycles more. From the edge at which the resets take effect (the third
edge of each domain, as the interface gives it) to the end, it samples these
outputs 0.1 ns after every edge of their clock and notes any X or Z bit:

- ``est_valid``, ``est_sos``, ``est_eos`` and ``est_error``, on ``clk``
- ``apb_pready`` and ``apb_pslverr``, on ``pclk``
- every ``cbus_out_*`` bit, on ``clk`` from the first edge, since the register
  has no reset and its input is known from the start
- ``scan_out``, on ``clk`` from the first edge

Each output is reported known, or unknown with the first and last edge and
the value last seen. The script also requires ``cbus_out_valid`` to be X before
the first edge, as a sign that the run did start from X. The last line is
``x check: N outputs passed, M failed`` over the 15 outputs, and the script
exits 1 on any failure.

Fault cases
-----------

Each check must fail on kept faults, which generators in ``tests/cases/dft``
write from the current design:

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - result
   * - ``make scan-shift-cases``
     - chain 3 skips its flop at position 500 (``make_bad_scan.py --fault bypass``)
     - chain 3 fails and behaves as 1,116 flops with ``scan_out`` true; 15
       chains pass
   * - ``make scan-shift-cases``
     - ``scan_in[4]`` and ``scan_in[5]`` trade chains (``--fault swap``)
     - chains 4 and 5 fail; 14 pass
   * - ``make x-check-cases``
     - ``est_error`` keeps its value through reset (``make_bad_reset.py``)
     - ``est_error`` is X from edge 3 to the end; 14 outputs pass

Each target passes only when every check in it fails.

Results
-------

On the placed layout of 16,987 scan flops and about 52,000 cells:

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
     - simulation time
   * - scan shift
     - placed netlist
     - 16 chains passed, 0 failed
     - 2 to 3 s
   * - reset check
     - RTL
     - 15 outputs passed, 0 failed
     - under 1 s
   * - reset check
     - synthesized netlist
     - 15 outputs passed, 0 failed
     - under 1 s
   * - reset check
     - placed netlist
     - 14 outputs passed, 1 failed: 14 of the 16 ``scan_out`` bits stay X
     - under 1 s

Once the chains are stitched, each ``scan_out`` is the output of the last
flop of its chain. In functional mode that is an ordinary register, and 14 of
the 16 chain ends are registers without reset (address and carrier lines of
the frequency interpolator, store registers of the grid engine and others)
that an idle block does not load with known values, so four-state runs see X
there until traffic does. The reset check is therefore run on the RTL
and the synthesized netlist. A chain end on a flop with reset, or a
``scan_out`` gated by ``test_mode``, would make the stitched netlist pass as
well.

``scan_out`` in functional use
------------------------------

With ``scan_en`` and ``test_mode`` at 0, each ``scan_out`` bit shows the
value of the last flop of its chain. A ``scan_out`` port drives nothing inside
the block, so no other output depends on it, and the reset check shows the
control outputs of the other interfaces known from the reset on (section Reset
check). The ``scan_out`` bits themselves may be X in a four-state simulation
and hold arbitrary values in silicon after power-up, and they toggle with the
datapath during traffic.

The chip should therefore treat ``scan_out`` as a test-only output. It may
connect the 16 bits only to its scan path or test controller, and it must not
use them as data in functional mode. Gate-level X checks at the chip should
mask them outside test mode, or take them behind a gate on the chip's own
test-mode signal.

What they do not cover
----------------------

The scan shift check:

- shows that each chain shifts, with the length and polarity of the chain
  file, and that each ``scan_in`` reaches its own ``scan_out``; it does not
  check the order inside a chain, so two flops swapped within a chain pass
- does not capture: no cycle with ``scan_en`` at 0, so the D paths, the
  functional clock gate enables and the SE timing of the switch are untested
- has no timing; hold on the chains and the ``scan_en`` tree are for static
  timing with the layout's parasitics
- does not test the SRAMs, which have no bypass, wrapper or self-test, and
  gives no fault coverage; pattern generation is outside this flow
- runs both clocks in phase; it says nothing about clocking the two domains'
  chains apart

The reset check:

- looks only at the 15 outputs above; ``est_index``, ``est_h1_*``,
  ``est_h2_*``, ``apb_prdata`` and internal registers are not examined (the
  bench checks the data outputs against the reference model)
- drives every input at 0 and makes no APB transfer and no carrier
- on the RTL, an ``if`` or ``case`` whose condition is X takes one branch
  instead of giving X, so the RTL run can miss what the netlist run shows;
  the synthesized netlist's cell models propagate X
- applies both resets together; a reset of one domain alone is left to the
  bench runs ``reset_clk`` and ``reset_apb``
