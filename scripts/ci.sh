#!/bin/bash
# every landing: sign-off's function checks, the flow at full size, and the project's own checks
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
LOGS=$BUILD/ci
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

# a run that ends OPEN (every miss on the pending list) passes; FAIL and ERROR do not
signoff_step() {
    local level=$1
    local checks=$2
    shift 2
    signoff run "signoff/$level.toml" --only "$checks" --out "$BUILD/signoff/ci_${level}_function" -j "$THREADS" "$@"
}

step function-txs_port signoff_step txs_port lock,design,bench,coverage,mutants
step function-burnet_txs signoff_step burnet_txs lock,design,bench,coverage,mutants

# the testbench runs that sign-off's bench leaves out
step bench-runs env BENCH_RUNS_DIR="$BUILD/bench_runs" bash tools/bench_runs.sh

# the bridge mutants proved against the RTL
step formal make BUILD="$BUILD" formal

# the 1.25 GHz grade: the lock, design and bench checks of both levels'
# configurations, on their design descriptions at the grade's period; the
# grade's layouts run in make signoff-1g25, since CI would outgrow its time
GRADE_BUILD=$BUILD/1g25
step grade-designs make BUILD="$GRADE_BUILD" RELEASE_BUILD="$BUILD" GRADE=1g25 grade-designs
step function-txs_port_1g25 signoff_step txs_port_1g25 lock,design,bench
step function-burnet_txs_1g25 signoff_step burnet_txs_1g25 lock,design,bench

# the flow: both levels through routing to GDS
step flow-txs_port make BUILD="$BUILD" THREADS="$THREADS" partition "$BUILD/txs_port/final.v"
step equiv-txs_port make BUILD="$BUILD" THREADS="$THREADS" equiv-txs_port
step flow-burnet_txs make BUILD="$BUILD" THREADS="$THREADS" timing-burnet_txs gds-burnet_txs picture-burnet_txs "$BUILD/burnet_txs/final.v"
step equiv-burnet_txs make BUILD="$BUILD" THREADS="$THREADS" equiv-burnet_txs
step flow-results python3 scripts/flow_results.py --build "$BUILD" txs_port burnet_txs
step early-txs_port make BUILD="$BUILD" early-txs_port
step early-burnet_txs make BUILD="$BUILD" early-burnet_txs

# the project's own checks on the layouts
step floorplan python3 scripts/check_floorplan.py --build "$BUILD" txs_port burnet_txs
step slvt python3 scripts/slvt_share.py "$BUILD/txs_port/final.def" "$BUILD/burnet_txs/final.def"
step scan-sim-txs_port make BUILD="$BUILD" THREADS="$THREADS" scan-sim-txs_port
step scan-sim-burnet_txs make BUILD="$BUILD" THREADS="$THREADS" scan-sim-burnet_txs
step flat-timing make BUILD="$BUILD" THREADS="$THREADS" flat-timing
step reset-checks bash tools/reset_checks.sh
step reset-xcheck-gates make BUILD="$BUILD" THREADS="$THREADS" reset-xcheck-gates

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
