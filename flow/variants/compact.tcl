# Compact derivative (release 1.3): the same design in an outline of at most 1.9 mm2

# floorplan: outline
set outline_area 1900000.0
set die_size {}
# utilization that the outline gives, for the floorplan check
set core_utilization 0.68

# floorplan: macros
# The stack is flush with the east edge, which removes the neck beside pair 3. Slot 0 carries all of
# pair 0's routes and half of pair 1's, so it gets two thirds of the room for slots.
set coef_stack_place east
set neck_blockages 0
set outer_mouths 1
set stack_corner_blockage 40.0
set slot_weights {2 1}
set slot_max_density 30
# Below slot 0 the global route reached 136% and the router left signal via pads at single spacing
# beside the clock trunk to the north row; 20 um of the band below each slot stay free of logic.
set slot_mouth_depth 20.0
set macro_halo 5.0
# The router ran in the die margins beside the closed channel ends of pairs 0 and 3 and of the lane
# channel; alleys of 20 um give those ends a way out.
set west_alley 19.2
set east_alley 19.2

# placement
set place_density 0.88

# repair on the routed database
# Sign-off timed the read path of the configuration registers 0.60 ns worse than this flow's extraction (c11).
set route_repair_setup_margin 0.6
