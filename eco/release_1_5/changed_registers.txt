# Registers of 1.2 whose next state the 1.5 patch changes; the new ones need no line.
u_locator.prbs[*]$*                    # normal carrier mode starts the reference sequence K_ext on
u_locator.open$*                       # a start of the current channel is taken while another channel's symbol is open
u_locator.open_errored$*
u_locator.open_channel[*]$*
u_locator.event_pending$*
u_locator.s3_valid$*
u_locator.s3_sos$*
u_locator.s3_error$*
u_locator.s3_reject$*
u_locator.loc_open$*                   # an open symbol with its error no longer holds BUSY
u_time_interpolator.grid_fresh$*       # the channel taken at the start joins the compared configuration
u_time_interpolator.stale$*            # a change of the clk copy of CHANNEL sets INV
u_time_interpolator.symbol_fresh$*     # the same fresh decision, which random values of INV nearly always make
u_time_interpolator.fresh_1$*
