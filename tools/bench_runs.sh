#!/bin/bash
# the testbench runs of tb/runs.lst that sign-off's bench does not take, in
# the simulator at the design's core period; run from the project root
set -u

out=${BENCH_RUNS_DIR:-build/bench_runs}
design=${BENCH_RUNS_DESIGN:-design.json}
jobs=${BENCH_RUNS_JOBS:-4}
mkdir -p "$out" || exit 1

# file lists, the period and the runs
python3 - "$out" "$design" tb/runs.lst <<'PYEOF' || exit 1
import json, sys
out, design_file, runs_file = sys.argv[1:]
design = json.load(open(design_file))
taken = {" ".join(run.split()) for run in design["bench"]["plusargs"]}
with open(out + "/design.f", "w") as design_list:
    design_list.write("\n".join(design["files"]) + "\n")
with open(out + "/bench.f", "w") as bench_list:
    bench_list.write("\n".join(design["bench"]["files"]) + "\n")
period = design["clocks"][0]["period_ns"]
runs = [" ".join(line.split()) for line in open(runs_file) if line.strip()]
with open(out + "/runs.txt", "w") as listed:
    for run in runs:
        if run in taken:
            continue
        name = "_".join(word.lstrip("+").replace("=", "-") for word in run.split())
        listed.write(f"{name} {run} +period_ns={period}\n")
PYEOF
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls sim/macros/*.v > "$out/macros.f" || exit 1
ls "$cells"/*.v | sed 's/^/-v /' > "$out/cells.f" || exit 1
if [ ! -s "$out/runs.txt" ]; then
  echo "no run of tb/runs.lst is left to this script"
  exit 1
fi

# the bench prints its verdict, and the simulator's exit status alone does not carry it
run_one() {
  name=$1
  shift
  timeout 600 poppy sim --threads 1 --timescale 1ns/1ps -nospecify --seed 1 --top burnet_txs_tb \
    -f "$out/design.f" -f "$out/macros.f" -f "$out/cells.f" -f "$out/bench.f" "$@" > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, ${last:-no verdict}), see $out/$name.log"
  fi
}

export out
export -f run_one
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run < "$out/runs.txt" | sort > "$out/runs_result.txt"

# a run listed in signoff/pending as bench_NAME is a known miss: its failure
# reads OPEN, and a listed run that passes fails, so that the list stays true
pending=${BENCH_RUNS_PENDING:-signoff/pending}
if [ ! -f "$pending" ]; then
  echo "no pending list at $pending"
  exit 1
fi
while read -r verdict name rest; do
  if grep -q "^bench_$name " "$pending"; then
    if [ "$verdict" = PASS ]; then
      echo "FAIL $name passes but is listed in $pending as bench_$name"
    else
      echo "OPEN $name $rest (listed in $pending)"
    fi
  else
    echo "$verdict $name $rest"
  fi
done < "$out/runs_result.txt" > "$out/summary.txt"
cat "$out/summary.txt"

total=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^PASS' "$out/summary.txt")
open=$(grep -c '^OPEN' "$out/summary.txt")
echo "$passed passed, $open open, $((total - passed - open)) failed"
[ $((passed + open)) -eq "$total" ]
