# ARRANGEMENT
# The main top's arrangement with 16 SRAMs: tiles in one row on the south
# edge, flush with the east end of the core, and three stacks above the
# strip. The eigenvector stack keeps its two pairs, and both weight pairs
# of 512-word banks form the stack by the east port, one bank of each set
# in every pair. The stacks then stand 1,094, 537 and 1,045 um tall before
# the shorter ones spread their spare height over their channels.
set stacks {
    matrix      {{u_mb0 u_mb1} {u_mb2 u_mb3} {u_mb4 u_mb5} {u_mb6 u_mb7}}
    eigenvector {{u_eb0 u_eb1} {u_eb2 u_eb3}}
    weight      {{u_wb0 u_wb2} {u_wb1 u_wb3}}
}
set west_share 0.13
set corridor_share 0.50
set east_share 0.10

source [file join [file dirname [info script]] .. nse_top macros.tcl]
