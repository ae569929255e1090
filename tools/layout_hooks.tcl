# Layout tool hooks

# Repair setup on the cells of failing paths alone
# -few_cells keeps the repair on the paths under the margin. Without it the repair sizes every cell for slack and area
# before detailed routing, whichever ends fail.
proc repair_failing_paths {margin passes} {
    repair_timing -setup -setup_margin $margin -max_passes $passes -few_cells
}
