# Haarlem-CE, functional mode for the block's timing views (ps, fF)
# The functional constraints without the port drivers: a timing model counts the clock
# port's driver into every arc, and the top brings its own drivers.

set ::without_port_drivers 1
source [file join [file dirname [info script]] haarlem_ce_func.sdc]
unset ::without_port_drivers
