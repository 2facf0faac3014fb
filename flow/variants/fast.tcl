# Fast grade (release 1.4): release 1.2's function at 150 MHz on the outline and floorplan of release 1.1

# floorplan: outline
# The grade's cells would size a 0.9% larger outline at 52%, so the die is release 1.1's.
set die_size {1826.40 1220.94}

# clock tree
# A tile read takes 6.38 to 6.60 ns from the macro clock at the slow corner, so the SRAM clocks lead the
# registers by a nanosecond. The SRAM tree alone arrives 0.6 ns ahead, and the rest is delay ahead of the
# register tree, which the port budgets do not see, since they count from the registers' mean arrival.
set sram_clock_lead 1.0
set sram_lead_delay registers
