# Kit and macro views

# Read layout views
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the slow corner
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)
