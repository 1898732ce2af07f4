# FLOW SETTINGS OF LFNST_X8
# The shared stage scripts read these from the environment. The stages from
# the floorplan on are keyed on this file.
export LFNST_TOP = lfnst_x8

# FLOORPLAN
# Fixed at RTL freeze: the 3:2 die of 206.172 x 137.430 um that the frozen
# netlist gives at 53.9% (cells after the scan swap, taps, spare cells and
# macros over the core). Until then the outline was sized from each
# synthesis by LFNST_OUTLINE = 0.54.
export LFNST_OUTLINE = 201.852 133.110

# SPARE CELLS
# One cluster on every point of a 20 um grid, added after global placement.
export LFNST_SPARE_PITCH = 20
