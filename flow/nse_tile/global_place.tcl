# AFTER GLOBAL PLACEMENT
# Shared tie cells and the spare cell clusters.
set hook_dir [file dirname [info script]]
source [file join $hook_dir .. common share_ties.tcl]
source [file join $hook_dir .. common spare_cells.tcl]
