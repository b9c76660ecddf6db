# Floorplan figures shared by both levels and the floorplan check (um)
# ORFS sources its hooks inside a procedure, so the figures live in a global array.
global plan

set plan(port_utilization) 0.58
set plan(port_utilization_tolerance) 0.02

# The specification's ceiling on the partition's die area (um2)
set plan(port_die_area_max) 4780.0

# Placed standard-cell area over the scan netlist's area (taps, port buffers, repair)
set plan(place_growth) 1.01

# Routed standard-cell area over the placed area: the clock trees and hold repair, most of it
# the hold delay of the scan hops at FF
set plan(route_growth) 1.175

# Partition core inset inside its outline, for pin access from the top
set plan(port_core_inset) 0.54

# Top: a 2:1 die, partitions in a north and a south row, the macro band between them
set plan(die_aspect) 2.0
set plan(channel) 12.0
set plan(edge_x) 12.0
set plan(edge_y) 4.32
set plan(band_gap) 2.7
set plan(fifo_height) 33.6
set plan(spine) 6.48

# Keep-out around every macro, clear of cells
set plan(macro_halo) 1.08

# The band's two FIFO rows are the tallest macros, so they set the band
set plan(band_height) [expr {2 * $plan(band_gap) + 2 * $plan(fifo_height) + $plan(spine)}]

# With four partitions plus channels across and two plus the band up, a 2:1 die fixes the
# partition's width minus its height
set plan(port_width_excess) [expr {$plan(edge_y) + $plan(band_height) / 2.0 - $plan(edge_x) / 2.0 \
  - 3.0 * $plan(channel) / 4.0}]

# Routing layers
set plan(port_top_layer) M6
set plan(top_top_layer) M7

# Site grid that every outline snaps to
set plan(grid_x) 0.432
set plan(grid_y) 0.54
