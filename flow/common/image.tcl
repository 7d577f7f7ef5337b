# Layout picture

# Read the layout as DEF
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# Draw the whole block
save_image -resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.1}] $env(IMAGE_PNG)
