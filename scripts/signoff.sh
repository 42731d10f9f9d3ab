#!/bin/bash
# both levels from RTL to GDS, the sign-off command on each, partition first,
# and the project's own checks on the final layouts: at 1.15 GHz (the
# default), or with 1g25 at the 1.25 GHz grade in its own build folder, after
# the 1.15 GHz layouts whose outline and pins the grade keeps
set -u
cd "$(dirname "$0")/.."

RELEASE=${1:-1.15}
case $RELEASE in
    1.15|1g25) ;;
    *) echo "1.15, or the grade 1g25, not $RELEASE"; exit 2 ;;
esac

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
JOBS=${SIGNOFF_JOBS:-4}
LOGS=$BUILD/signoff_logs_$RELEASE
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), log $LOGS/$name.log"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# SIGNOFF OPEN (every miss on the pending list) exits 0 but is no sign-off,
# so only the verdict line SIGNOFF PASS counts
signoff_level() {
    local level=$1
    local report=$BUILD/signoff/$level
    signoff run "signoff/$level.toml" --out "$report" -j "$JOBS" ${SIGNOFF_RECORD:+--record} | tee "$LOGS/$level.verdict"
    grep -q "^SIGNOFF PASS" "$LOGS/$level.verdict"
}

layout() {
    make BUILD="$BUILD" THREADS="$THREADS" "$@"
}

# the 1.25 GHz grade: both levels in the grade's build folder
if [ "$RELEASE" = 1g25 ]; then
    grade() {
        make BUILD="$BUILD/1g25" RELEASE_BUILD="$BUILD" GRADE=1g25 THREADS="$THREADS" "$@"
    }
    # the [frozen] starts: the 1.15 GHz layouts of both levels
    step frozen-starts layout "$BUILD/txs_port/final.def" "$BUILD/burnet_txs/final.def"
    step layout-txs_port_1g25 grade partition "$BUILD/1g25/txs_port/final.v"
    step layout-burnet_txs_1g25 grade gds-burnet_txs picture-burnet_txs "$BUILD/1g25/burnet_txs/final.v"
    step grade-designs grade grade-designs
    step signoff-txs_port_1g25 signoff_level txs_port_1g25
    results=$LOGS/results
    rm -f "$results".*
    background() {
        local name=$1
        shift
        step "$name" "$@" >> "$results.$name"
    }
    background signoff-burnet_txs_1g25 signoff_level burnet_txs_1g25 &
    {
        for check in "scan-sim-txs_port grade scan-sim-txs_port" \
                     "scan-sim-burnet_txs grade scan-sim-grade" \
                     "equiv-txs_port grade equiv-txs_port" \
                     "equiv-burnet_txs grade equiv-burnet_txs" \
                     "reset-checks grade reset-checks-grade" \
                     "reset-xcheck-gates grade reset-xcheck-gates" \
                     "bench-runs env BENCH_RUNS_DIR=$BUILD/1g25/checks/bench_runs BENCH_RUNS_DESIGN=$BUILD/1g25/designs/burnet_txs.json bash tools/bench_runs.sh" \
                     "flat-timing grade flat-timing-grade" \
                     "gate-sim-burnet_txs grade gate-sim-grade" \
                     "ir grade ir-grade" \
                     "slvt grade slvt-stages" \
                     "floorplan grade floorplan-grade"; do
            background $check
        done
    } &
    wait
    for file in "$results".*; do
        cat "$file"
        if grep -q "^PASS" "$file"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $(basename "$file" | sed 's/^results\.//')"
        fi
    done
    echo "failed steps:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# both layouts first, the top on the partition's views, and the partition's
# sign-off, whose power the top's power and IR drop take for each copy; then
# the top's sign-off and the project's own checks side by side
step layout-txs_port layout partition "$BUILD/txs_port/final.v"
step layout-burnet_txs layout gds-burnet_txs picture-burnet_txs "$BUILD/burnet_txs/final.v"
step signoff-txs_port signoff_level txs_port

results=$LOGS/results
rm -f "$results".*
background() {
    local name=$1
    shift
    step "$name" "$@" >> "$results.$name"
}
background signoff-burnet_txs signoff_level burnet_txs &
{
    for check in "scan-sim-txs_port layout scan-sim-txs_port" \
                 "scan-sim-burnet_txs layout scan-sim-burnet_txs" \
                 "equiv-txs_port layout equiv-txs_port" \
                 "equiv-burnet_txs layout equiv-burnet_txs" \
                 "reset-checks bash tools/reset_checks.sh" \
                 "reset-xcheck-gates layout reset-xcheck-gates" \
                 "bench-runs env BENCH_RUNS_DIR=$BUILD/bench_runs bash tools/bench_runs.sh" \
                 "formal layout formal" \
                 "flat-timing layout flat-timing" \
                 "timing-reports layout timing-reports" \
                 "gate-sim-burnet_txs layout gate-sim-burnet_txs" \
                 "ir-burnet_txs layout ir-top IR_PARTITION_FIGURES=$BUILD/signoff/txs_port/report.json" \
                 "slvt python3 scripts/slvt_share.py $BUILD/txs_port/final.def $BUILD/burnet_txs/final.def" \
                 "floorplan python3 scripts/check_floorplan.py --build $BUILD txs_port burnet_txs"; do
        background $check
    done
} &
wait

# tally what the background steps printed
for file in "$results".*; do
    cat "$file"
    if grep -q "^PASS" "$file"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $(basename "$file" | sed 's/^results\.//')"
    fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $((failed)) failed"
[ "$failed" -eq 0 ]
