Trial: output buffers and a slew repair of the scan-enable tree
===============================================================

A trial layout in a separate build folder tried to clear the two open
``electrical`` items of the second sign-off (``signoff_second.rst``). Its
change to ``flow/place.tcl`` was not kept in the repository, because it did
not clear them. It did two things: ``buffer_ports`` on inputs and outputs,
and ``unset_case_analysis`` on ``scan_en`` and ``test_mode`` around
placement's ``repair_design``, set back to 0 after it.

The cause of the slew item had been found first. The twelve pins at 0.356 ns
hang on one net of the scan-enable tree (an INVx1 that placement's repair
inserted drives the SE pins of seven ``u_time_interpolator`` flops and four
further buffers). Both mode SDCs hold ``scan_en`` constant by case analysis,
so the flow's own slew report shows nothing and no repair ever sees the
tree, while sign-off measures its slew.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (``8083ba5``)
     - trial
   * - setup WNS at SS, flow's extracted report
     - +39.0 ps
     - +53.3 ps
   * - hold WNS at FF, flow's extracted report
     - +9.6 ps
     - +9.9 ps
   * - router violations
     - 0
     - 0
   * - slew over 0.32 ns at SS (sign-off)
     - 12 pins, worst 0.356 ns
     - 12 pins, worst 0.430 ns (SE pins of the same flops)
   * - ports meeting logic without a buffer (sign-off)
     - 14 outputs
     - 1 (``rst_n``)

Output buffers cure the port item except for ``rst_n``, which now meets
logic of its own. The slew item got worse: placement's repair saw the tree,
but the later repairs after the clock tree and on global routes again treat
it as constant, and the trunk that reaches those flops still ends too weak.
The next attempt should repair the scan-enable tree in every repair step (or
build it from strong buffers in the stitching script and keep it
``dont_touch``), and buffer ``rst_n`` and ``presetn`` by name. Only the
``electrical`` group was run on the trial layout.
