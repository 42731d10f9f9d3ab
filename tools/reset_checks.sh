#!/bin/bash
# run from the project root
set -u

out=${RESET_CHECKS_DIR:-build/reset_checks}
seeds=${RESET_CHECKS_SEEDS:-"1 2 3"}
jobs=${RESET_CHECKS_JOBS:-4}
design=${RESET_CHECKS_DESIGN:-design.json}
xcheck=${RESET_CHECKS_XCHECK:-tb/reset_xcheck_tb.sv}
mkdir -p "$out" || exit 1

# file lists
python3 - "$out" "$design" <<'EOF' || exit 1
import json, sys
design = json.load(open(sys.argv[2]))
with open(sys.argv[1] + "/design.f", "w") as design_list:
    design_list.write("\n".join(design["files"]) + "\n")
with open(sys.argv[1] + "/bench.f", "w") as bench_list:
    bench_list.write("\n".join(design["bench"]["files"]) + "\n")
with open(sys.argv[1] + "/period", "w") as period:
    period.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
period=$(cat "$out/period")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls sim/macros/*.v > "$out/macros.f" || exit 1
ls "$cells"/*.v | sed 's/^/-v /' > "$out/cells.f" || exit 1

# runs: name, seed, start state, top, then files and plusargs
# The X-check bench runs in four states, so that an output behind a register
# that no reset reaches reads X. The other runs start from random values.
: > "$out/runs.txt"
for seed in $seeds; do
  for test in resets sweep_core sweep_fabric sweep_both; do
    echo "$test.$seed $seed random burnet_txs_tb -f $out/bench.f +test=$test +period_ns=$period" >> "$out/runs.txt"
  done
  echo "xcheck.$seed $seed unknown reset_xcheck_tb $xcheck +seed=$seed +period_ns=$period" >> "$out/runs.txt"
done

run_one() {
  name=$1 seed=$2 start=$3 top=$4
  shift 4
  states=()
  if [ "$start" = random ]; then
    states=(--two-state=random:"$seed" --two-state-module burnet_txs)
  fi
  timeout 100 poppy sim --threads 1 --timescale 1ns/1ps -nospecify --seed "$seed" \
    "${states[@]}" --top "$top" \
    -f "$out/design.f" -f "$out/macros.f" -f "$out/cells.f" "$@" > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  # An older copy of the X-check bench ignores +period_ns and runs at its own
  # period, so its runs must show the period that they were given.
  if [ "$start" = unknown ] && ! grep -qx "core_clk period $(printf '%.4f' "$period") ns" "$out/$name.log"; then
    echo "FAIL $name (core_clk not at $period ns), see $out/$name.log"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, ${last:-no verdict}), see $out/$name.log"
  fi
}

# runs side by side, one thread each
export out period
export -f run_one
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run < "$out/runs.txt" | sort > "$out/summary.txt"
cat "$out/summary.txt"

total=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^PASS' "$out/summary.txt")
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
