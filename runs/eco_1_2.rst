Release 1.2 ECO runs
====================

These are the runs that brought the release 1.2 metal-only ECO to sign-off,
on the working build of this machine. The release run itself is in the run
record Release 1.2.

The change against the spare pool
---------------------------------

The plan placed the APB logic near the west edge, beside the APB pins, and
counted the change against the six clusters there (x 21 and 62 um). In the
routed 1.1 block the two halves of the register block sit elsewhere: the
registers of the ``clk`` side's state machine and answer at x 153 to 161 um,
y 99 to 104 um, and those of the ``pclk`` side's state machine at x 143 to
161 um, y 95 to 99 um (``answer_error`` at 188, 104 um). The west clusters are
80 to 140 um away from them. The clusters in reach are ``spare_2_3`` (142.6,
105.3 um, about 18 um from the ``clk`` side), ``spare_1_3`` (143.8, 63.7 um,
about 35 um from the ``pclk`` side), ``spare_2_2``, ``spare_1_4`` and
``spare_2_5`` (55 to 65 um).

The RTL patch was written against the routed 1.1 netlist before it was
final. Its first form needed a write decode (``command == COEF_WRITE``) that no
net of the block carries, which took a third cluster into a ``clk`` path; the
final form tells the two coefficient commands apart by command bit 0 in
``COEF_WAIT``, where only they occur, and uses net ``_021999_`` (bit 0, from
an inverter of 1.0). Each input of the change is a register output or a gate
whose function was read back to register outputs, with the polarity that the
routed netlist has (1.1's repair left inverting rebuffers on some nets, such
as ``net3279``, the active-high ``clk`` reset).

.. list-table::
   :header-rows: 1

   * - function
     - spare gate
     - inputs (1.1 nets)
     - drives
   * - request seen and not answered
     - ``spare_2_3`` NAND2, INV
     - ``_016577_`` (request seen), ``_016701_`` (acknowledge, inverted)
     - the pins of ``_061707_``, ``_092612_`` and ``_092614_`` that read the
       request (state machine and capture)
   * - next acknowledge
     - ``spare_2_3`` AO22
     - request seen, ``_058430_`` (acknowledge), ``_057904_`` (ANSWER or
       reset)
     - ``acknowledge`` D
   * - ``COEF_WAIT`` and (write or read done)
     - ``spare_2_3`` NOR2, NAND2
     - ``_016249_``, ``_021948_`` (state), ``_021999_`` (command bit 0),
       ``_016578_`` (``coef_done``, inverted)
     - the command-done gate
   * - command done
     - ``spare_2_3`` AOI22 and XNOR2 (the XNOR2's second input stays on the
       tie cell, so it inverts)
     - ``_021949_`` (EXECUTE), ``_057902_`` (not a coefficient command), the
       two above
     - next ``answer_error``
   * - next ``answer_error``
     - ``spare_2_3`` OAI21
     - ``_016569_`` (``answer_error``, inverted), command done, ``_022049_``
       (not IDLE with a new request)
     - ``answer_error`` D
   * - ``clk_running`` or owned
     - ``spare_1_3`` NAND2
     - ``_019242_``, ``_016581_``
     - the answer-arrives gate ``_060377_``
   * - in reset and not owned
     - ``spare_1_3`` NOR2
     - ``_016565_``, ``_058283_``
     - ``_092384_`` (abandon) and ``rebuffer5225`` (reset error)
   * - ``CTRL`` answer taken only if carried out
     - ``spare_1_3`` INV, NOR2
     - ``_015783_`` (``request_command[2]``, inverted), ``_058286_``
       (``answer_error``)
     - ``_061568_`` A3, the select of the 20 ``CTRL`` and ``SHIFT`` registers

Twelve gates in all: eight of ``spare_2_3`` (both NAND2, one NOR2, one INV,
the AOI22, AO22, OAI21 and XNOR2) and four of ``spare_1_3`` (one NAND2, both
NOR2, one INV). No spare flop is used. The old logic of ``acknowledge`` and
``answer_error`` (``_093208_``, ``_093010_``) stays in place and drives
nothing. Before the layout, the next-state functions of the 441 registers of
the register block and ``coef_done``, the APB outputs and the coefficient SRAM's inputs were
compared with the synthesis of the 1.2 copy by a scratch script that is not
kept in the project (exhaustively for supports of up to 22 registers, on
262,144 random patterns above); it found no difference with the change and
351 without it. Sign-off's ``equiv`` is the proof.

The route
---------

``make eco12-route`` released the twelve gates, moved 9 pins of 1.1 logic
and 26 spare inputs off the tie nets, and routed the 34 nets whose pins
changed with every other net (71,585) held as special wiring::

  nets with changed pins: 34
  other nets held: 71585
  detailed route: 4.7 s; router violations at its end: 0
  wiring faults (opens, dead ends, rings): 0
  def compare: PASS
  layers of the changed nets' wiring: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The route's own DEF equals the spliced one line for line, and the final DEF
equals both. Components, pins and special nets are those of 1.1. The masks
with shapes added or removed are M1 to M7 and V1 to V6; M8, M9, V7 and V8 are
untouched. Two nets (``_058283_`` and the new ``eco12_reset_unowned``) reach
M7. The router's check on the final DEF found 0 violations (``make
eco12-route-check``), and the ASAP7 LEFs hold no antenna rules, so the
antenna count of 0 tests nothing.

Timing needed no repair. The flow's report on the extracted 1.2 block gives
the same worst slacks as 1.1 (setup +50.5 ps at SS, hold +9.9 ps at FF), and
the endpoints that the change reaches keep a wide margin (``make
eco12-changed-paths``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``acknowledge`` D
     - +487.1
     - +48.4
   * - ``answer_error`` D
     - +566.0
     - +50.2
   * - ``clk`` side ``state[1]`` D
     - +480.1
     - +42.8
   * - ``pclk`` side ``request`` D
     - +4,688.0
     - +29.4
   * - ``ctrl_enable`` D
     - +520.6
     - +36.4
   * - ``apb_pready``, ``apb_pslverr``
     - +480.8, +489.1
     - +59.9, +49.4

The new cases on the 1.1 RTL
----------------------------

``make eco12-bench-1-1-rtl`` runs the 1.2 model and bench on the 1.1 RTL:
``reset_clk`` and ``coef_apb`` fail and ``reset_apb`` passes. Offsets count
``clk`` cycles from the first ``clk`` edge after the setup edge; a "long"
reset holds ``rst_n`` low for 40 cycles, a pulse for one. The full lists come
from runs with ``+max_mismatches`` raised.

.. list-table::
   :header-rows: 1

   * - case
     - offsets (``reset_clk`` / ``coef_apb``)
     - read back on 1.1
   * - write, long
     - 12 to 20 / 12 to 19
     - ``apb_pslverr``, ``COEF_ADDR`` unchanged, word written
   * - write, pulse
     - 0, 20 / -1, 9, 19
     - ``apb_pslverr``, ``COEF_ADDR`` unchanged, word written
   * - write, pulse
     - 11 / 10, 11
     - ended normally and written where the rule refuses
   * - read, long
     - 13 to 20 / 13 to 19
     - ``apb_pslverr`` with ``COEF_DATA`` loaded
   * - read, long
     - 21 to 36 / 20 to 36
     - ended normally, ``COEF_ADDR`` advanced, ``COEF_DATA`` not loaded
   * - refused while RUNNING or BUSY, long
     - 21 to 37 / 20 to 37
     - ended normally, ``COEF_ADDR`` advanced, SRAM untouched
   * - refused while RUNNING or BUSY, pulse
     - 11 to 37 but 20 / 10 to 37 but 19
     - ended normally and the word written: the refused request was served
       again after the pulse

On the 1.2 RTL all twelve runs pass, in the simulator and in Verilator (at most
2.7 s a run), and so do the 63 model tests.

Sign-off of the ECO configuration
---------------------------------

The first whole run (``signoff run signoff/haarlem_ce_eco12.toml``, before
the new bench) passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the configuration::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       9 of 9 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34
  setup_slack_ns=0.057515 hold_slack_ns=0.009569 power_mw=92.583 ir_drop_pct=0.898

Its mutant draw left two survivors in the new code: ``!transfer_owned``
inverted in ``abandon``, and ``state == ANSWER`` inverted in the next
acknowledge. The sweeps kill the first. The second raises the acknowledge at
edge E instead of E + 2 or E + 4. Since E + 4 lies at most 7 ns after the
``pclk`` edge that raised the request, both acknowledges are sampled by the
same next ``pclk`` edge, so neither the outcome nor the edge at which the
transfer completes changes at the specified clocks. The bench now checks that
completion edge against the model for every swept ``COEF_CMD`` (1,026
transfers), which passes on 1.2, adds 128 and 124 mismatches on 1.1, and still
passes on a copy with the mutant. A scratch sweep with ``pclk`` at 6 ns killed
it (194 completion-edge mismatches) and passed the 1.2 RTL, but it is not kept,
since the interface gives ``pclk`` as 100 MHz and the model's APB bounds assume
10 ns. The survivor stays in the count (``signoff run
signoff/haarlem_ce_eco12.toml --only lock,design,bench,coverage,mutants``, on
``eco/release_1_2`` as committed with the completion check)::

  PASS  mutants      2 of 2 items passed, 302 s
    note: survivor 101 (control): ...apb_clk_side.sv:189: 'state == ANSWER' inverted,
          in the logic of u_registers.u_clk_side.acknowledge
    note: survivor 107 (control): ...grid_engine.sv:522 ...
    note: survivor 109 (control): ...grid_engine.sv:463 ...

Survivors 107 and 109 are the two grid engine survivors of 1.0 and 1.1.

The recorded run (``--record``, after the sweeps and before the completion
check) gave SIGNOFF PASS with 29 checks passed and wrote the configuration's
rows of ``runs/signoff.csv``.

What was not checked
--------------------

- No DRC or LVS beyond the sign-off command's (its DRC deck ran on 150 of 750
  windows, as for every run) and the router's own check.
- The held clock trunks are seen by the router as plain shapes, so their
  wider non-default spacing is not kept around new wires. The rule checks
  pass, but that spacing is not checked.
- BUSY is made only by an open symbol that is in error. A command refused
  while the pipeline drains after a normal symbol is not swept.
- The handshake model follows the rule as two state machines close to the
  RTL's, so a misreading shared by the rule and the RTL would not be caught.
- The ``presetn`` sweep passes on 1.1 as well, so it shows that the stated
  rule holds, not a difference between the releases.
