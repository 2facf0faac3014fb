# Low-power version (release 1.5): release 1.2's function at 120 MHz on the outline and floorplan of release 1.1

# floorplan: outline
# The version keeps release 1.1's die exactly, whatever its cell area.
set die_size {1826.40 1220.94}
