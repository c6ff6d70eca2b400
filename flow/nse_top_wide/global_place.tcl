# AFTER GLOBAL PLACEMENT
# The beamformer port's registers go beside their pins, then the main top's
# steps (SRAM registers, shared ties and spare clusters), and last the
# channels are opened for the detailed placement.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] .. nse_top global_place.tcl]
source [file join [file dirname [info script]] channel_middles.tcl]
