# FLOW SETTINGS OF LFNST_X8
# The shared stage scripts read these from the environment. The stages from
# the floorplan on are keyed on this file.
export LFNST_TOP = lfnst_x8

# FLOORPLAN
# Until RTL freeze the outline is sized from each synthesis: a 3:2 die
# whose core the cells after the scan swap, taps, spare cells and macros
# fill to 54%.
export LFNST_OUTLINE = 0.54

# SPARE CELLS
# One cluster on every point of a 20 um grid, added after global placement.
export LFNST_SPARE_PITCH = 20
