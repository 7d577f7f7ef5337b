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
# Sheet resistance in ohm a square and cut resistance in ohm, as the
# sign-off's IR run states them for this kit. With the kit's wire script
# and the extraction rules' M8 and M9 values instead, the top's estimate
# of run top-f9 read 1.32% on VDD at the slices where sign-off read 2.32%.
set tech [ord::get_db_tech]
dict for {layer ohms} {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}

# Solve each rail with every top-layer shape as a source
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    puts "IR estimate of $net on $env(IR_DB)"
    analyze_power_grid -net $net -source_type FULL -voltage_file $env(IR_OUT)/$net.voltage.csv
}
