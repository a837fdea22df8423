First placement
===============

The flow ran from synthesis to detailed placement at commit ``b89430c``
(TAPS 9), with ``make placed``, and then the early sign-off on the placed
DEF with ``make early``. Timing below is the flow's own report at SS with
ideal clocks, estimated wires, scan flops and clock gates in, 5% derates
(10% on the SRAMs) and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 55,465 (122 SLVT, 0.2%)
   * - cell area
     - 10,648 um^2, taps 252 um^2, SRAMs 23,748 um^2
   * - utilization over the notched core
     - 54.8% of 63,226 um^2 (W = 241.9 um, H = 290.3 um)
   * - setup WNS / TNS at SS
     - +68.8 ps / 0
   * - port slack
     - carrier bus in +160 ps, out +97 ps, estimates +360 ps, APB +463 ps
   * - trial global route
     - no overflow; worst gcell at 100%
   * - scan
     - 16 chains (15 on clk of about 1,100 flops, one of 229 on pclk),
       ``scan_en`` tree of 643 buffers
   * - early sign-off
     - lock, placement, constrained, exceptions and sdc pass

The five worst paths all lie in the frequency interpolator's arithmetic:

::

  u_rotate_h2.s[1] -> u_rotate_h2.imag_sum[24]                     +68.8 ps
  coefficients[73] -> u_filter.g_lane[1].pair[3][23]               (filter pair sum)
  u_window.taps[7][41] -> u_filter.g_lane[0].pair[3][21]           (filter pair sum)
  u_time_interpolator.weight_6[1] -> slice_low_7[0][17]            (weight product)

The first is the inverse rotation's product sum: a registered sine word
through the partial-product selection and a carry-save chain of full adders
into the sum register, 878 ps of a 947 ps budget. The next are the filter's
coefficient-by-value products summed in pairs. Each is one pipeline stage as
written, so there is no long path to mend in the RTL now.

Two decisions came out of earlier placements of the same flow. At the planned
W = 230 um utilization came to 60.3%, because the RTL holds about 16,700
flip-flops (6,100 um^2 as scan flops) where the plan counted 0.12 um^2 a
cell. The width was raised to 241.9 um, height and notch following from it.
In an earlier functional SDC the scan and test enables were free with a
10-cycle multicycle path, which the early sign-off flagged as an exception
inside one clock without a proof. They are now held at 0 by case analysis in
functional mode and timed in shift mode, where they belong, and placement
timing moved from +81 ps to +68.8 ps with the ``scan_en`` tree at 643
buffers.

Not checked here: hold (one shift-mode scan input, at the reset
synchronizer, is 3 ps short with ideal clocks and is left to the hold repair
after the clock tree), routing, and everything after it.
