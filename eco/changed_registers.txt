# Registers of both releases whose next state the patch changes; the new ones need no line.
u_frequency_interpolator.u_window.cut_off$*      # flagged also when a value of the symbol was dropped
u_registers.u_clk_side.answer_word[5]$*          # STATUS bit 5 reads the overflow flag
u_registers.u_pclk_side.request_data[2]$*        # a STATUS write carries bit 5 to the clk side
