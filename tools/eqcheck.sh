#!/usr/bin/env bash
# Equivalence check of one level

set -euo pipefail

action=$1
level=$EQ_LEVEL

fail() {
    echo "eqcheck $level: FAIL: $*"
    exit 1
}

# Work in the real folder
# eqcheck refuses a path through a symbolic link, and build/ is one.
mkdir -p "$EQ_DIR/$level"
work=$(readlink -f "$EQ_DIR/$level")
inputs=$work/in

# Write the job file for one candidate
# Registers are matched by behaviour (mode replace), with the stages as
# hints. A paired job finds no partner for the registers of the reference,
# whose cells have generated names.
write_job() {
    local job=$1 candidate=$2 name=$3
    local libraries clocks constants
    libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$(readlink -f "$lib")"; done)
    clocks=$(printf "%s, " $EQ_CLOCKS)
    constants=$(printf "%s, " $EQ_CONSTANTS | sed 's/=/: /g')
    cat > "$work/$job" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$candidate', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
coarse_cells: true
mode: replace
golden_x: free
clock: [${clocks%, }]
control_rule: off
constants: {${constants%, }}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
budget_rss_gb: $EQ_RSS_GB
report_json: $name.json
log_file: $name.log
EOF
}

# Run one job and return the exit code of eqcheck
run_job() {
    local job=$1 name=$2 status=0
    echo "eqcheck $level: $job, budget $EQ_BUDGET_S s, $EQ_THREADS threads"
    (cd "$work" && /usr/bin/time -f "%e %M" -o "$name.time" $EQ_RUN "$job") > "$work/$name.out" 2>&1 || status=$?
    grep -h "Verdict:" "$work/$name.out" | sed "s/^.*Verdict:/eqcheck $level: verdict:/" || true
    if [ -s "$work/$name.time" ]; then
        read -r seconds kilobytes < <(tail -n 1 "$work/$name.time")
        echo "eqcheck $level: $seconds s wall, $((kilobytes / 1024)) MB peak, log $work/$name.log"
    fi
    return $status
}

case $action in
prepare)
    rm -rf "$inputs" "$work/synth" "$work/netlist"
    mkdir -p "$inputs" "$work/synth" "$work/netlist"

    # Check that the flow's results are there
    [ -f "$EQ_SYNTH_NETLIST" ] || fail "no synthesized netlist $EQ_SYNTH_NETLIST, run make synth-$level first"
    if [ "$EQ_STAGE" != 1_synth ] && [ ! -f "$EQ_DB" ]; then
        fail "no database $EQ_DB, run make $EQ_MAKE_TARGET first"
    fi

    # Write the candidate netlist
    netlist=$work/netlist/$EQ_STAGE.v
    if [ "$EQ_STAGE" = 1_synth ]; then
        echo "eqcheck $level: candidate is the synthesized netlist"
        cp "$EQ_SYNTH_NETLIST" "$netlist"
    else
        echo "eqcheck $level: writing the netlist of $EQ_DB"
        NETLIST_DB=$EQ_DB NETLIST_FILE=$netlist NETLIST_REMOVE_CELLS="$EQ_REMOVE_CELLS" \
            $PNR_RUN flow/common/write_netlist.tcl > "$work/netlist/write.log" 2>&1 ||
            { tail -n 20 "$work/netlist/write.log"; fail "the netlist could not be written"; }
    fi

    # Take the scan outputs off a copy
    python3 tests/drop_ports.py --top "$level" $(printf -- "--port %s " $EQ_DROP_PORTS) "$netlist" "$inputs/net.v" ||
        fail "the scan outputs could not be taken off the netlist"

    # Write the reference from the RTL
    echo "eqcheck $level: writing the reference"
    ref_options=(--top "$level" --threads "$EQ_THREADS" -o "$inputs/ref.v" --findings "$inputs/ref.findings")
    for lib in $EQ_LIBS; do ref_options+=(--lib "$lib"); done
    for box in $EQ_BLACKBOXES; do ref_options+=(--blackbox "$box"); done
    for port in $EQ_DROP_PORTS; do ref_options+=(--remove-port "$port"); done
    gatesyn ref "${ref_options[@]}" $EQ_RTL > "$inputs/ref.log" 2>&1 ||
        { tail -n 20 "$inputs/ref.log"; fail "the reference could not be written"; }
    [ -f "$inputs/ref.v.boxes" ] || fail "the reference has no boxes file"

    # Synthesize again for the stages
    echo "eqcheck $level: synthesizing again for the stages"
    SYNTH_NETLIST=$work/synth/1_synth.v EQ_STAGES=$inputs/stages \
        gatesyn tools/eqcheck_stages.tcl > "$work/synth/synth.log" 2>&1 ||
        { tail -n 20 "$work/synth/synth.log"; fail "synthesis with stages failed"; }
    cmp -s "$work/synth/1_synth.v" "$EQ_SYNTH_NETLIST" ||
        fail "synthesis now gives another netlist than $EQ_SYNTH_NETLIST, run make synth-$level and the flow after it"

    write_job job.yaml net.v eqcheck
    echo "eqcheck $level: inputs ready in $inputs"
    ;;

check)
    [ -f "$work/job.yaml" ] || fail "no job file, the inputs were not prepared"
    status=0
    run_job job.yaml eqcheck || status=$?
    case $status in
    0) echo "eqcheck $level: PASS, $EQ_STAGE is equivalent to the RTL" ;;
    1) fail "$EQ_STAGE is NOT equivalent to the RTL" ;;
    2) fail "no answer within the budget (exit 2)" ;;
    3) fail "the netlist was refused (exit 3)" ;;
    4) fail "the job, a library or the reference was refused (exit 4)" ;;
    *) fail "eqcheck could not run (exit $status)" ;;
    esac
    ;;

bad)
    # Flip the first two-input AND into an OR in a copy
    [ -f "$inputs/net.v" ] || fail "no candidate netlist, the inputs were not prepared"
    sed '0,/^\( *\)AND2x2_ASAP7_75t_L /s//\1OR2x2_ASAP7_75t_L /' "$inputs/net.v" > "$inputs/net_bad.v"
    flipped=$(diff "$inputs/net.v" "$inputs/net_bad.v" | sed -n 's/^> *OR2x2_ASAP7_75t_L \([^ ]*\).*/\1/p' || true)
    [ "$(echo "$flipped" | wc -w)" -eq 1 ] || fail "the bad copy does not flip exactly one gate"
    echo "eqcheck $level: the bad copy flips $flipped from AND2x2 to OR2x2"

    write_job job_bad.yaml net_bad.v eqcheck_bad
    status=0
    run_job job_bad.yaml eqcheck_bad || status=$?
    case $status in
    1) echo "eqcheck $level: PASS, the bad copy was found NOT equivalent" ;;
    0) fail "the bad copy passed as equivalent" ;;
    *) fail "the bad copy ended with exit $status, not 1 (not equivalent)" ;;
    esac
    ;;

*)
    echo "usage: eqcheck.sh prepare|check|bad"
    exit 2
    ;;
esac
