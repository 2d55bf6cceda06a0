# The repair of the kit update's ECO keeps every frozen cell where it stands
# and its logic as it is: no cell moves, no new placement, no rebuilt cones.
export ECO_REPAIR_ARGS := -few_cells -skip_cell_moves -skip_placing_again -skip_remap

# The router cures the ECO's antenna violations with metal bridges, and what
# they leave with diodes alone, never with an open-output load gate.
export ECO_ROUTE_ARGS := -bridge_antennas
export ECO_ANTENNA_ARGS := -diode_only
