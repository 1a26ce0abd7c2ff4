#!/usr/bin/env bash
# The project's own checks on a routed pass: scripts/run_own_checks.sh lane|top|selftest
set -u

level=${1:-}
case $level in
    lane) design=dmt_lane ;;
    top) design=dmt_top ;;
    selftest) design="" ;;
    *) echo "usage: $0 lane|top|selftest" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
TECH_MK=${TECH_MK:-build/tech/tech.mk}
if [ ! -f "$TECH_MK" ]; then
    echo "run_own_checks: $TECH_MK is missing (run make_tech first)" >&2
    exit 2
fi
eval "$(sed -n 's/^\([A-Z_]*\) := \(.*\)$/export \1="\2"/p' "$TECH_MK")"
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
THREADS=${THREADS:-4}
FLAT_THREADS=${FLAT_THREADS:-2}
LANE_BUILD=${LANE_BUILD:-build/dmt_lane}
TOP_BUILD=${TOP_BUILD:-build/dmt_top}
FLAT_MODES=${FLAT_MODES:-func}
FLAT_CORNERS=${FLAT_CORNERS:-slow fast}
# A flat session of both levels takes about 12 GB, and the machine keeps 20 GB for other work.
FLAT_MEMORY_GB=${FLAT_MEMORY_GB:-32}
FLAT_WAIT_MINUTES=${FLAT_WAIT_MINUTES:-30}
# RUN_LABEL names the data in the generated tables' first lines, for example "pass d, lane-route-d".
OUT=${OWN_CHECKS_OUT:-build/own_checks}/$level
mkdir -p "$OUT"

results=()
status=0

# run NAME EXPECTED COMMAND...: the check passes when COMMAND exits with EXPECTED
run() {
    local name=$1 expected=$2
    shift 2
    local started=$SECONDS
    /usr/bin/time -f "resources %e s %M kB" -o "$OUT/$name.time" "$@" > "$OUT/$name.log" 2>&1
    local code=$?
    local used
    used=$(awk '/^resources/ { printf "%.0f s, %.1f GB", $2, $4 / 1048576 }' "$OUT/$name.time" 2>/dev/null)
    [ -n "$used" ] || used="$((SECONDS - started)) s"
    if [ "$code" -eq "$expected" ]; then
        results+=("PASS $name ($used)")
    else
        results+=("FAIL $name (exit $code, expected $expected, $used, see $OUT/$name.log)")
        status=1
    fi
    grep -E '^(PASS|FAIL|MISS)' "$OUT/$name.log" | head -20
}

# a check that cannot start fails
cannot() {
    results+=("FAIL $1 ($2)")
    status=1
}

finish() {
    printf '%s\n' "${results[@]}" | tee "$OUT/summary.txt"
    exit $status
}

readable() {
    local path
    for path in "$@"; do
        if [ ! -r "$path" ]; then
            echo "missing $path"
            return 1
        fi
    done
}

# Waits until the machine has memory for a flat session. Never starts one without it.
memory_for_flat() {
    local waited=0 available
    while :; do
        available=$(awk '/^MemAvailable/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
        [ "$available" -ge "$FLAT_MEMORY_GB" ] && return 0
        if [ "$waited" -ge "$FLAT_WAIT_MINUTES" ]; then
            echo "only $available GB available after $waited minutes, $FLAT_MEMORY_GB GB needed"
            return 1
        fi
        sleep 60
        waited=$((waited + 1))
    done
}

# Netlist of a level without the cells that have no pins (fill, taps), which only cost memory in a timer
strip_netlist() {
    grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$1" > "$2"
}

# Netlist and SPEF of a level: the run's own where it wrote them, or written here from its routed database.
# Sets views_netlist and views_spef_CORNER.
level_views() {
    local build=$1 name=$2 corner missing=0
    for corner in slow fast; do
        [ -r "$build/6_final_$corner.spef" ] || missing=1
    done
    [ -r "$build/6_final.v" ] || missing=1
    mkdir -p "$OUT/views"
    if [ "$missing" -eq 0 ]; then
        strip_netlist "$build/6_final.v" "$OUT/views/$name.v" || return 1
        views_spef_slow=$build/6_final_slow.spef
        views_spef_fast=$build/6_final_fast.spef
    else
        echo "run_own_checks: $build keeps no netlist or SPEF of $name, so they are written from its 6_final.odb"
        readable "$build/6_final.odb" || return 1
        VIEWS_DB=$build/6_final.odb VIEWS_OUT=$OUT/views $OPENROAD -no_init -exit -threads "$THREADS" \
            scripts/write_views.tcl > "$OUT/views/$name.log" 2>&1 || { echo "see $OUT/views/$name.log"; return 1; }
        views_spef_slow=$OUT/views/$name.spef
        views_spef_fast=$OUT/views/$name.spef
    fi
    views_netlist=$OUT/views/$name.v
}

# each level's own slack figures from its sign-off report, one "level mode corner check slack_ps" a line
level_figures() {
    python3 - "$@" <<'EOF'
import json, re, sys
for path in sys.argv[1:]:
    report = json.load(open(path))
    found = 0
    for key, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(\w+)_ns", key)
        if match and isinstance(value, (int, float)):
            check, mode, corner = match.groups()
            corner = {"SS": "slow", "FF": "fast", "TT": "typical"}.get(corner, corner)
            print(report["top"], mode, corner, check, 1000.0 * value)
            found += 1
    if not found:
        sys.exit(f"{path} has no slack figure by mode and corner")
EOF
}

slow_libs="$SLOW_LIB_FILES $MACRO_LIBS"
fast_libs="$FAST_LIB_FILES $MACRO_LIBS"
export SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs"

# flat_session NAME EXPECTED MODE CORNER SDC: flat timing of the top with its lanes, one mode and corner a session
flat_session() {
    local name=$1 expected=$2 mode=$3 corner=$4 sdc=$5 libs spef_lane spef_top
    libs=$slow_libs
    [ "$corner" = fast ] && libs=$fast_libs
    eval "spef_lane=\$lane_spef_$corner"
    eval "spef_top=\$top_spef_$corner"
    # One flat session at a time on the machine, also across runs of this script
    exec 9> "${FLAT_LOCK:-/tmp/own_checks_flat.lock}"
    flock 9
    if ! why=$(memory_for_flat); then
        flock -u 9
        cannot "$name" "$why"
        return
    fi
    run "$name" "$expected" env FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_SDC="$sdc" FLAT_OUT="$OUT/flat" \
        FLAT_LIBS="$libs" LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" LANE_SPEF="$spef_lane" \
        TOP_SPEF="$spef_top" LEVEL_FIGURES="${level_figures_file:-}" FLAT_WRITTEN_SDC="${FLAT_WRITTEN_SDC:-0}" \
        $STA -threads "$FLAT_THREADS" -no_init -exit scripts/flat_timing.tcl
    flock -u 9
}

# views of both levels for flat timing
flat_views() {
    level_views "$LANE_BUILD" dmt_lane || return 1
    lane_netlist=$views_netlist
    lane_spef_slow=$views_spef_slow
    lane_spef_fast=$views_spef_fast
    level_views "$TOP_BUILD" dmt_top || return 1
    top_netlist=$views_netlist
    top_spef_slow=$views_spef_slow
    top_spef_fast=$views_spef_fast
}

if [ "$level" = selftest ]; then
    # Every check must fail on its bad input. The cases are built from the lane's placed and routed
    # databases, and the flat case from the routed views of both levels.
    lane_place=${LANE_PLACE_DB:-$LANE_BUILD/3_place.odb}
    if why=$(readable "$lane_place"); then
        CASE_SOURCE=$lane_place CASE_OUTPUT=$OUT/slvt_case.odb \
            $OPENROAD -no_init -exit tests/cases/cell_mix_slvt/make_case.tcl > "$OUT/slvt_case.log" 2>&1
        run cell_mix_fails_on_slvt_case 1 env LANE_DB="$OUT/slvt_case.odb" SLVT_MAX_PCT="$SLVT_MAX_PCT" \
            CELL_MIX_OUT="$OUT/cell_mix" $OPENROAD -no_init -exit scripts/cell_mix.tcl
    else
        cannot cell_mix_fails_on_slvt_case "$why"
    fi

    run check_margins_fails_on_case 1 python3 scripts/check_margins.py --margins tests/cases/margin_misses/margins.tcl \
        --level dmt_lane --stage tests/cases/margin_misses/cts.txt --stage tests/cases/margin_misses/grt.txt \
        --signoff tests/cases/margin_misses/signoff.txt
    run check_margins_fails_on_truncated_dump 2 python3 scripts/check_margins.py \
        --margins tests/cases/margin_misses/margins.tcl --level dmt_lane --stage tests/cases/margin_misses/cts.txt \
        --stage tests/cases/margin_misses/truncated.txt --signoff tests/cases/margin_misses/signoff.txt
    run check_margins_fails_on_table_without_level 2 python3 scripts/check_margins.py \
        --margins tests/cases/margin_misses/margins.tcl --level dmt_top --stage tests/cases/margin_misses/cts.txt \
        --stage tests/cases/margin_misses/grt.txt --signoff tests/cases/margin_misses/signoff.txt
    run margin_table_fails_on_case 1 python3 scripts/derive_margins.py \
        --margins tests/cases/margin_misses/margins.tcl --dumps dmt_lane=tests/cases/margin_misses/lane \
        --output "$OUT/margin_table"
    run margin_table_fails_without_dumps 2 python3 scripts/derive_margins.py \
        --margins tests/cases/margin_misses/margins.tcl --dumps dmt_lane=tests/cases/margin_misses \
        --output "$OUT/margin_table_without_dumps"
    run equivalent_mutants_fails_on_bit_16 1 tests/equivalent_mutants/run.sh --bit 16

    # The table under test is 30% off in capacitance, and the check must find it out on the routed lane.
    rc_db=${RC_CASE_DB:-$LANE_BUILD/6_final.odb}
    rc_spef=${RC_CASE_SPEF:-$LANE_BUILD/6_final_slow.spef}
    if why=$(readable "$rc_db" "$rc_spef") && tests/cases/rc_table_off/make_case.sh "$SET_RC_TCL" "$OUT/rc_table_off.tcl"; then
        run rc_fit_fails_on_table_off 1 env RC_DB="$rc_db" RC_SPEF="$rc_spef" RC_SDC=constraints/dmt_lane.func.sdc \
            RC_LIBS="$slow_libs" RC_TABLE="$OUT/rc_table_off.tcl" RC_TABLE_OUT="$OUT/rc/rc_fitted.tcl" \
            RC_FIT_OUT="$OUT/rc" GRT_SETUP=flow/lane/grt_layers.tcl \
            $OPENROAD -no_init -exit -threads "$THREADS" scripts/rc_fit.tcl
    else
        cannot rc_fit_fails_on_table_off "${why:-cannot write the RC case}"
    fi

    if flat_views > "$OUT/views.log" 2>&1; then
        flat_session flat_timing_fails_on_tight_case 1 func slow tests/cases/flat_timing_tight/tight.sdc
        if why=$(readable "$TOP_BUILD/6_final.sdc"); then
            FLAT_CASE_WRITTEN_SDC=$TOP_BUILD/6_final.sdc FLAT_WRITTEN_SDC=1 flat_session \
                flat_timing_fails_on_tight_written_case 1 func slow tests/cases/flat_timing_tight/tight_written.sdc
        else
            cannot flat_timing_fails_on_tight_written_case "$why"
        fi
    else
        cannot flat_timing_fails_on_tight_case "$(tail -1 "$OUT/views.log")"
    fi
    finish
fi

# inputs of this level
build_dir=$LANE_BUILD
grt_setup=flow/lane/grt_layers.tcl
if [ "$level" = top ]; then
    build_dir=$TOP_BUILD
    grt_setup=flow/top/grt_layers.tcl
fi
final_db=$build_dir/6_final.odb
sdc=constraints/$design.func.sdc
libs_slow=$slow_libs
libs_fast=$fast_libs
if [ "$level" = top ]; then
    libs_slow="$slow_libs $LANE_BUILD/dmt_lane_slow.lib"
    libs_fast="$fast_libs $LANE_BUILD/dmt_lane_fast.lib"
fi

# threshold-voltage mix and utilization
top_db=""
[ "$level" = top ] && top_db=$final_db
run cell_mix 0 env LANE_DB="$LANE_BUILD/6_final.odb" TOP_DB="$top_db" SLVT_MAX_PCT="$SLVT_MAX_PCT" \
    CELL_MIX_OUT="$OUT/cell_mix" $OPENROAD -no_init -exit scripts/cell_mix.tcl

# extracted views of this level
if level_views "$build_dir" "$design" > "$OUT/views.log" 2>&1; then
    slow_spef=$views_spef_slow
    fast_spef=$views_spef_fast
else
    cannot views "$(tail -1 "$OUT/views.log")"
    finish
fi

# requirement 7, judged on the table that the flow used before extraction, with the fit of this run beside it
run rc_fit 0 env RC_DB="$final_db" RC_SPEF="$slow_spef" RC_SDC="$sdc" RC_LIBS="$libs_slow" RC_TABLE="$SET_RC_TCL" \
    GRT_SETUP="$grt_setup" RC_TABLE_OUT="$OUT/rc/rc_fitted.tcl" RC_FIT_OUT="$OUT/rc" RC_SOURCE="${RUN_LABEL:-$build_dir}" \
    $OPENROAD -no_init -exit -threads "$THREADS" scripts/rc_fit.tcl

# requirement 8
# Stage slack comes from each stage's own database with the flow's estimates, and sign-off slack from
# the routed database with its SPEF, one corner a session.
route_db=5_2_route
[ "$level" = top ] && route_db=5_route
dumps=()
for stage_db in place:3_place cts:4_cts grt:5_1_grt route:$route_db; do
    stage=${stage_db%%:*}
    db=$build_dir/${stage_db#*:}.odb
    if why=$(readable "$db"); then
        run endpoints_$stage 0 env ENDPOINTS_STAGE=$stage ENDPOINTS_DB="$db" ENDPOINTS_SDC="$sdc" \
            SLOW_LIB_FILES="$libs_slow" FAST_LIB_FILES="$libs_fast" ENDPOINTS_OUT="$OUT/endpoints_$stage.txt" $OPENROAD -no_init -exit -threads "$THREADS" scripts/stage_endpoints.tcl
        dumps+=(--stage "$OUT/endpoints_$stage.txt")
    else
        cannot endpoints_$stage "$why"
    fi
done
for corner in slow fast; do
    eval "spef=\$${corner}_spef"
    eval "libs=\$libs_$corner"
    run endpoints_signoff_$corner 0 env ENDPOINTS_STAGE=signoff ENDPOINTS_DB="$final_db" ENDPOINTS_SDC="$sdc" \
        ENDPOINTS_SPEF="$spef" ENDPOINTS_LIBS="$libs" ENDPOINTS_OUT="$OUT/endpoints_signoff_$corner.txt" \
        $OPENROAD -no_init -exit -threads "$THREADS" scripts/stage_endpoints.tcl
done
signoff_dumps=(--signoff "$OUT/endpoints_signoff_slow.txt" --signoff "$OUT/endpoints_signoff_fast.txt")
run margins 0 python3 scripts/check_margins.py --margins "${STAGE_MARGINS:-flow/margins.tcl}" \
    --level "$design" "${dumps[@]}" "${signoff_dumps[@]}"
# margins derived from this build's losses against the table that its stages repaired to
run margin_table 0 python3 scripts/derive_margins.py --margins "${STAGE_MARGINS:-flow/margins.tcl}" \
    --dumps "$design=$OUT" --run "${RUN_LABEL:-$build_dir}" --output "$OUT"

# flat timing across the levels, one session a mode and corner
if [ "$level" = top ]; then
    level_figures_file=""
    reports=()
    for folder in ${LANE_SIGNOFF:-} ${TOP_SIGNOFF:-}; do
        reports+=("$folder/report.json")
    done
    if [ "${#reports[@]}" -gt 0 ]; then
        level_figures_file=$OUT/level_figures.txt
        if ! level_figures "${reports[@]}" > "$level_figures_file"; then
            cannot level_figures "cannot read the levels' own figures from ${reports[*]}"
            level_figures_file=""
        fi
    fi
    # Functional flat timing reads the SDC that the top's views session wrote (the one handed off),
    # whose port budgets name the reference register chosen among the top's own registers. The
    # project's SDC read in the flat session would choose it among every register, the lanes'
    # included, whose mean arrival lies some 65 ps before the top's (run top-route-s), and 60 top
    # endpoints then missed hold by up to 20.7 ps against budgets that the top was never built to.
    if flat_views > "$OUT/views.log" 2>&1; then
        for mode in $FLAT_MODES; do
            flat_sdc=constraints/dmt_top.$mode.sdc
            [ "$mode" = func ] && flat_sdc=$TOP_BUILD/6_final.sdc
            if [ ! -r "$flat_sdc" ]; then
                cannot "flat_$mode" "cannot read $flat_sdc"
                continue
            fi
            for corner in $FLAT_CORNERS; do
                FLAT_WRITTEN_SDC=$([ "$mode" = func ] && echo 1 || echo 0) \
                    flat_session flat_${mode}_$corner 0 "$mode" "$corner" "$flat_sdc"
            done
        done
    else
        cannot flat "$(tail -1 "$OUT/views.log")"
    fi
fi

finish
