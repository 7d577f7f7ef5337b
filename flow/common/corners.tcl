# Kit and macro views at both corners

define_corners slow fast

# Read layout views
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the slow and fast corners
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
}
set_dont_use $env(DONT_USE)
