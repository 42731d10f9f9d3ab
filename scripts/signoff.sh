#!/bin/bash
# both levels from RTL to GDS, the sign-off command on each, partition first,
# and the project's own checks on the final layouts. With 1.1 (the default)
# the top is release 1.0's routed top with ECO 1 on it; with 1.0 it is
# release 1.0's top as released; with 1g25 both levels are the 1.25 GHz
# grade's, laid out in their own build folder.
set -u
cd "$(dirname "$0")/.."

RELEASE=${1:-1.1}
case $RELEASE in
    1.0|1.1|1g25) ;;
    *) echo "release 1.0 or 1.1, or the grade 1g25, not $RELEASE"; exit 2 ;;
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
    local tree=()
    if [ "$level" = burnet_txs_eco1 ]; then
        tree=(-D "tree=$BUILD/eco1/tree")
    fi
    signoff run "signoff/$level.toml" --out "$report" -j "$JOBS" "${tree[@]}" ${SIGNOFF_RECORD:+--record} | tee "$LOGS/$level.verdict"
    grep -q "^SIGNOFF PASS" "$LOGS/$level.verdict"
}

layout() {
    make BUILD="$BUILD" THREADS="$THREADS" "$@"
}

# the 1.25 GHz grade: both levels in the grade's build folder, the top from
# ECO 1's patched tree in the release build folder
if [ "$RELEASE" = 1g25 ]; then
    grade() {
        make BUILD="$BUILD/1g25" RELEASE_BUILD="$BUILD" GRADE=1g25 THREADS="$THREADS" "$@"
    }
    step eco-tree layout eco-tree
    # the [frozen] starts: release 1.0's routed partition and release 1.1's
    # top (E23), built as released
    step release-starts layout "$BUILD/txs_port/final.def" "$BUILD/eco1/final.def"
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
                     "scan-sim-burnet_txs grade scan-sim-eco" \
                     "equiv-txs_port grade equiv-txs_port" \
                     "equiv-burnet_txs grade equiv-burnet_txs" \
                     "reset-checks grade reset-checks-eco" \
                     "flat-timing grade flat-timing-eco" \
                     "gate-sim-burnet_txs grade gate-sim-eco" \
                     "ir grade ir-eco" \
                     "slvt grade slvt-stages" \
                     "floorplan grade floorplan-eco"; do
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
if [ "$RELEASE" = 1.1 ]; then
    step layout-burnet_txs_eco1 layout eco
    step frozen-burnet_txs_eco1 layout eco-frozen-check
fi
step signoff-txs_port signoff_level txs_port

results=$LOGS/results
rm -f "$results"
background() {
    local name=$1
    shift
    step "$name" "$@" >> "$results.$name"
}
if [ "$RELEASE" = 1.0 ]; then
    background signoff-burnet_txs signoff_level burnet_txs &
    {
        for check in "scan-sim-txs_port layout scan-sim-txs_port" \
                     "scan-sim-burnet_txs layout scan-sim-burnet_txs" \
                     "equiv-txs_port layout equiv-txs_port" \
                     "equiv-burnet_txs layout equiv-burnet_txs" \
                     "reset-checks bash tools/reset_checks.sh" \
                     "flat-timing layout flat-timing" \
                     "timing-reports layout timing-reports" \
                     "gate-sim-burnet_txs layout gate-sim-burnet_txs" \
                     "ir-burnet_txs layout ir-top IR_PARTITION_FIGURES=$BUILD/signoff/txs_port/report.json" \
                     "slvt python3 scripts/slvt_share.py $BUILD/txs_port/final.def $BUILD/burnet_txs/final.def" \
                     "floorplan python3 scripts/check_floorplan.py --build $BUILD txs_port burnet_txs"; do
            background $check
        done
    } &
else
    background signoff-burnet_txs_eco1 signoff_level burnet_txs_eco1 &
    {
        for check in "scan-sim-txs_port layout scan-sim-txs_port" \
                     "scan-sim-eco layout scan-sim-eco" \
                     "equiv-txs_port layout equiv-txs_port" \
                     "equiv-eco1 layout equiv-eco1" \
                     "reset-checks-eco layout reset-checks-eco" \
                     "flat-timing-eco layout flat-timing-eco" \
                     "gate-sim-eco layout gate-sim-eco" \
                     "ir-eco layout ir-eco IR_PARTITION_FIGURES=$BUILD/signoff/txs_port/report.json" \
                     "slvt-eco layout slvt-eco" \
                     "floorplan-eco layout floorplan-eco"; do
            background $check
        done
    } &
fi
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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
