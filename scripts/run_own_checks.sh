#!/usr/bin/env bash
# The project's own timing and sign-off checks after a sign-off run: scripts/run_own_checks.sh lane|top|selftest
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
if [ ! -f build/tech/tech.mk ]; then
    echo "run_own_checks: build/tech/tech.mk is missing (run make_tech first)" >&2
    exit 2
fi
eval "$(sed -n 's/^\([A-Z_]*\) := \(.*\)$/export \1="\2"/p' build/tech/tech.mk)"
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
THREADS=${THREADS:-4}
FLAT_THREADS=${FLAT_THREADS:-2}
LANE_BUILD=${LANE_BUILD:-build/dmt_lane}
TOP_BUILD=${TOP_BUILD:-build/dmt_top}
SIGNOFF_BUILD=${SIGNOFF_BUILD:-build/signoff}
OUT=${OWN_CHECKS_OUT:-build/own_checks}/$level
mkdir -p "$OUT"

results=()
status=0

# run NAME EXPECTED COMMAND...: the check passes when COMMAND exits with EXPECTED
run() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$OUT/$name.log" 2>&1
    local code=$?
    if [ "$code" -eq "$expected" ]; then
        results+=("PASS $name")
    else
        results+=("FAIL $name (exit $code, see $OUT/$name.log)")
        status=1
    fi
    grep -E '^(PASS|FAIL|MISS)' "$OUT/$name.log" | head -20
}

# first file matching a pattern, or nothing
first() {
    compgen -G "$1" | head -1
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
            print(report["name"], mode, corner, check, 1000.0 * value)
            found += 1
    if not found:
        sys.exit(f"{path} has no slack figure by mode and corner")
EOF
}

lane_libs="$SLOW_LIB_FILES $MACRO_LIBS"
fast_libs="$FAST_LIB_FILES $MACRO_LIBS"

if [ "$level" = selftest ]; then
    # Every check must fail on its bad input. The databases come from the placed lane and the routed
    # lane, and flat timing takes the levels' sign-off netlists and SPEF unless others are named.
    lane_place=${LANE_PLACE_DB:-$LANE_BUILD/3_place.odb}
    CASE_SOURCE=$lane_place CASE_OUTPUT=$OUT/slvt_case.odb \
        $OPENROAD -no_init -exit tests/cases/cell_mix_slvt/make_case.tcl > "$OUT/slvt_case.log" 2>&1 \
        || { echo "run_own_checks: cannot write the SLVT case" >&2; exit 2; }
    run cell_mix_fails_on_slvt_case 1 env LANE_DB="$OUT/slvt_case.odb" SLVT_MAX_PCT="$SLVT_MAX_PCT" \
        CELL_MIX_OUT="$OUT/cell_mix" $OPENROAD -no_init -exit scripts/cell_mix.tcl

    run check_margins_fails_on_case 1 python3 scripts/check_margins.py --margins tests/cases/margin_misses/margins.txt \
        --stage tests/cases/margin_misses/cts.txt --stage tests/cases/margin_misses/grt.txt \
        --signoff tests/cases/margin_misses/signoff.txt
    run check_margins_fails_on_truncated_dump 2 python3 scripts/check_margins.py \
        --margins tests/cases/margin_misses/margins.txt --stage tests/cases/margin_misses/cts.txt \
        --stage tests/cases/margin_misses/truncated.txt --signoff tests/cases/margin_misses/signoff.txt

    tests/cases/rc_table_off/make_case.sh "$SET_RC_TCL" "$OUT/rc_table_off.tcl" \
        || { echo "run_own_checks: cannot write the RC case" >&2; exit 2; }
    run rc_fit_fails_on_table_off 1 env RC_DB="${RC_CASE_DB:-$LANE_BUILD/6_final.odb}" \
        RC_SDC=constraints/dmt_lane.func.sdc RC_LIBS="$lane_libs" RC_PRIOR="$SET_RC_TCL" \
        RC_TABLE_OUT="$OUT/rc/rc_fitted.tcl" RC_FIT_OUT="$OUT/rc" RC_MEASURE_TABLE="$OUT/rc_table_off.tcl" \
        GRT_SETUP="${RC_CASE_GRT_SETUP:-flow/lane/grt_layers.tcl}" \
        SIGNOFF_SPEF="${RC_CASE_SPEF:-}" $OPENROAD -no_init -exit -threads "$THREADS" scripts/rc_fit.tcl

    run flat_timing_fails_on_tight_case 1 env FLAT_CORNER=slow FLAT_MODE=func \
        FLAT_SDC=tests/cases/flat_timing_tight/tight.sdc FLAT_OUT="$OUT/flat" FLAT_CLOCKS="${FLAT_CLOCKS:-propagated}" \
        FLAT_LIBS="$lane_libs" LANE_NETLIST="${FLAT_LANE_NETLIST:-$SIGNOFF_BUILD/dmt_lane/layout/final.v}" \
        TOP_NETLIST="${FLAT_TOP_NETLIST:-$SIGNOFF_BUILD/dmt_top/layout/final.v}" \
        LANE_SPEF="${FLAT_LANE_SPEF:-$(first "$SIGNOFF_BUILD/dmt_lane/parasitics/*[Ss][Ss]*.spef")}" \
        TOP_SPEF="${FLAT_TOP_SPEF:-$(first "$SIGNOFF_BUILD/dmt_top/parasitics/*[Ss][Ss]*.spef")}" \
        $STA -threads "$FLAT_THREADS" -no_init -exit scripts/flat_timing.tcl
    printf '%s\n' "${results[@]}"
    exit $status
fi

# inputs of this level
build_dir=$LANE_BUILD
[ "$level" = top ] && build_dir=$TOP_BUILD
final_db=$build_dir/6_final.odb
sdc=constraints/$design.func.sdc
slow_spef=$(first "$SIGNOFF_BUILD/$design/parasitics/*[Ss][Ss]*.spef")
fast_spef=$(first "$SIGNOFF_BUILD/$design/parasitics/*[Ff][Ff]*.spef")
libs_slow=$lane_libs
libs_fast=$fast_libs
if [ "$level" = top ]; then
    libs_slow="$lane_libs $LANE_BUILD/dmt_lane_slow.lib"
    libs_fast="$fast_libs $LANE_BUILD/dmt_lane_fast.lib"
fi
for path in "$final_db" "$slow_spef" "$fast_spef" "$SIGNOFF_BUILD/$design/report.json"; do
    if [ -z "$path" ] || [ ! -r "$path" ]; then
        echo "run_own_checks: missing sign-off input ${path:-(parasitics of $design)}" >&2
        exit 2
    fi
done

# threshold-voltage mix and utilization
top_db=""
[ "$level" = top ] && top_db=$final_db
run cell_mix 0 env LANE_DB="$LANE_BUILD/6_final.odb" TOP_DB="$top_db" SLVT_MAX_PCT="$SLVT_MAX_PCT" \
    CELL_MIX_OUT="$OUT/cell_mix" $OPENROAD -no_init -exit scripts/cell_mix.tcl

# requirement 7, measured with the table that the flow used
# The global route takes the flow's own layer settings where the flow keeps them in a file of their own.
grt_setup=flow/$level/grt_layers.tcl
[ -f "$grt_setup" ] || { echo "missing $grt_setup"; exit 2; }
run rc_fit 0 env RC_DB="$final_db" RC_SDC="$sdc" RC_LIBS="$libs_slow" RC_PRIOR="$SET_RC_TCL" GRT_SETUP="$grt_setup" \
    RC_MEASURE_TABLE="$SET_RC_TCL" SIGNOFF_SPEF="$slow_spef" RC_TABLE_OUT="$OUT/rc/rc_fitted.tcl" \
    RC_FIT_OUT="$OUT/rc" $OPENROAD -no_init -exit -threads "$THREADS" scripts/rc_fit.tcl

# requirement 8, from the stage dumps that the flow wrote and the sign-off corners
run endpoints_slow 0 env ENDPOINTS_STAGE=signoff ENDPOINTS_DB="$final_db" ENDPOINTS_SDC="$sdc" \
    ENDPOINTS_SPEF="$slow_spef" ENDPOINTS_LIBS="$libs_slow" ENDPOINTS_OUT="$OUT/endpoints_signoff_slow.txt" \
    $OPENROAD -no_init -exit -threads "$THREADS" scripts/stage_endpoints.tcl
run endpoints_fast 0 env ENDPOINTS_STAGE=signoff ENDPOINTS_DB="$final_db" ENDPOINTS_SDC="$sdc" \
    ENDPOINTS_SPEF="$fast_spef" ENDPOINTS_LIBS="$libs_fast" ENDPOINTS_OUT="$OUT/endpoints_signoff_fast.txt" \
    $OPENROAD -no_init -exit -threads "$THREADS" scripts/stage_endpoints.tcl
run margins 0 python3 scripts/check_margins.py --margins scripts/stage_margins.txt \
    --stage "$build_dir/reports/endpoints_cts.txt" --stage "$build_dir/reports/endpoints_grt.txt" \
    --signoff "$OUT/endpoints_signoff_slow.txt" --signoff "$OUT/endpoints_signoff_fast.txt"

# flat timing across the levels, one session per mode and corner
if [ "$level" = top ]; then
    lane_netlist=$SIGNOFF_BUILD/dmt_lane/layout/final.v
    top_netlist=$SIGNOFF_BUILD/dmt_top/layout/final.v
    lane_slow_spef=$(first "$SIGNOFF_BUILD/dmt_lane/parasitics/*[Ss][Ss]*.spef")
    lane_fast_spef=$(first "$SIGNOFF_BUILD/dmt_lane/parasitics/*[Ff][Ff]*.spef")
    if ! level_figures "$SIGNOFF_BUILD/dmt_lane/report.json" "$SIGNOFF_BUILD/dmt_top/report.json" \
        > "$OUT/level_figures.txt"; then
        echo "run_own_checks: cannot read the levels' own figures" >&2
        exit 2
    fi
    for mode in func shift; do
        run flat_${mode}_slow 0 env FLAT_CORNER=slow FLAT_MODE=$mode FLAT_SDC=constraints/dmt_top.$mode.sdc \
            FLAT_OUT="$OUT/flat" FLAT_LIBS="$lane_libs" LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" \
            LANE_SPEF="$lane_slow_spef" TOP_SPEF="$slow_spef" LEVEL_FIGURES="$OUT/level_figures.txt" \
            $STA -threads "$FLAT_THREADS" -no_init -exit scripts/flat_timing.tcl
        run flat_${mode}_fast 0 env FLAT_CORNER=fast FLAT_MODE=$mode FLAT_SDC=constraints/dmt_top.$mode.sdc \
            FLAT_OUT="$OUT/flat" FLAT_LIBS="$fast_libs" LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" \
            LANE_SPEF="$lane_fast_spef" TOP_SPEF="$fast_spef" LEVEL_FIGURES="$OUT/level_figures.txt" \
            $STA -threads "$FLAT_THREADS" -no_init -exit scripts/flat_timing.tcl
    done
fi

printf '%s\n' "${results[@]}"
exit $status
