# PICTURE
# Reads the LEFs named in PICTURE_LEFS and the DEF in PICTURE_DEF, and writes
# PICTURE_PNG, at PICTURE_RESOLUTION um a pixel (2 by default). Runs in
# OpenROAD under QT_QPA_PLATFORM=offscreen.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires, pins and the routing grid are hidden, so that the cells and
# macros stay visible.
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Misc/Instances/Pins" false
    "Misc/Instances/names" true
    "Tracks/Pref" false
    "Tracks/Non Pref" false
} {
    lappend options -display_option [list $control $value]
}
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
