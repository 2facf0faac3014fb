# Compact derivative (release 1.3): the same design in an outline of at most 1.9 mm2

# floorplan: outline
set outline_area 1900000.0
# utilization that the outline gives, for the floorplan check
set core_utilization 0.68

# floorplan: macros
# The stack is flush with the east edge, which removes the neck beside pair 3. The slots are 86.4 um
# wide, against 147.36 um in 1.1.
set coef_stack_place east
set neck_blockages 0
set slot_max_density 30

# placement
set place_density 0.80
