# Static IR estimate

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(TYPICAL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(IR_DB)
read_sdc $env(SDC)

# Set switching activity
# Registers and ports toggle at the activity given, clocks every edge.
set_power_activity -global -activity $env(IR_ACTIVITY)
set_power_activity -input -activity $env(IR_ACTIVITY)

# Give hardened blocks their measured power
set block [ord::get_db_block]
foreach entry $env(IR_BLOCK_POWER) {
    lassign [split $entry =] master watts
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts
            incr count
        }
    }
    puts "block power: $count instances of $master at $watts W"
}

# Set layer resistance
# The kit's script covers M1 to M7. M8 and M9 take the values of the
# extraction rules, without which the analysis stops.
source $env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Solve each rail with every top-layer shape as a source
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    puts "IR estimate of $net on $env(IR_DB)"
    analyze_power_grid -net $net -source_type FULL -voltage_file $env(IR_OUT)/$net.voltage.csv
}
