# FINAL LAYOUT
# Cells and signal wires of the routed tile, read from its DEF. The Metal5
# straps would cover the whole tile, so the supply nets are hidden, and so
# are the fill cells.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(RESULTS_DIR)/6_final.def

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
