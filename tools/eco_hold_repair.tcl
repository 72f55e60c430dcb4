# HOLD REPAIR OF THE ECO
# Sourced by eco/eco1_layout.tcl with hold_margin set. Only the ends under
# the margin are padded, 20 ps past it, with no released cell moved or made
# smaller to make room.
repair_timing -hold -hold_margin $hold_margin -hold_beyond 0.02 -hold_missed_only \
  -skip_size_down -skip_cell_moves
