#!/bin/bash
# the X-check bench on the top's and the partition's netlists with the kit's
# cell models, in four states from power-up; run from the project root
set -u

out=${XCHECK_GATES_DIR:-build/reset_xcheck_gates}
build=${XCHECK_GATES_BUILD:-build}
netlist=${XCHECK_GATES_NETLIST:-synth}
seeds=${XCHECK_GATES_SEEDS:-"1 2 3"}
jobs=${XCHECK_GATES_JOBS:-3}
design=${XCHECK_GATES_DESIGN:-design.json}
xcheck=${XCHECK_GATES_BENCH:-tb/reset_xcheck_tb.sv}
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$out" || exit 1

# the period, the models of the other threshold flavours, and the file list
python3 - "$out" "$design" "$build" "$netlist" "$cells" <<'EOF' || exit 1
import json, os, sys
sys.path.insert(0, "scripts")
import scan_shift
out, design_file, build, netlist, cells = sys.argv[1:]
design = json.load(open(design_file))
netlists = [os.path.join(build, level, netlist + ".v") for level in ("txs_port", "burnet_txs")]
try:
    texts = [open(scan_shift.need_file(path)).read() for path in netlists]
    scan_shift.other_vt_models(texts, cells, out + "/other_vt.v")
except (OSError, scan_shift.SetupError) as error:
    print(f"error: {error}")
    sys.exit(1)
with open(out + "/gates.f", "w") as listed:
    for name in scan_shift.KIT_CELL_FILES:
        listed.write(f"-v {os.path.join(cells, name)}\n")
    listed.write(f"-v {out}/other_vt.v\n")
    for model in sorted(os.listdir("sim/macros")):
        listed.write(os.path.join("sim/macros", model) + "\n")
    listed.write("\n".join(netlists) + "\n")
with open(out + "/period", "w") as period:
    period.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
period=$(cat "$out/period")

# Nothing starts from random values here: every cell and SRAM model powers up
# at X, so a register that no reset reaches keeps its unknown through the gates.
run_one() {
  seed=$1
  name=xcheck_gates.$seed
  start=$SECONDS
  timeout 1200 poppy sim --threads 1 --timescale 1ns/1ps -nospecify --seed "$seed" --top reset_xcheck_tb \
    -f "$out/gates.f" "$xcheck" +seed="$seed" +period_ns="$period" > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  {
    if ! grep -qx "core_clk period $(printf '%.4f' "$period") ns" "$out/$name.log"; then
      echo "FAIL $name (core_clk not at $period ns), see $out/$name.log"
    elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      echo "PASS $name ($((SECONDS - start)) s)"
    else
      echo "FAIL $name (exit $status, ${last:-no verdict}, $((SECONDS - start)) s), see $out/$name.log"
      grep -m 3 '^ERROR' "$out/$name.log" | sed 's/^/    /'
    fi
  } > "$out/$name.result"
}

# runs side by side, one thread each
export out period xcheck
export -f run_one
rm -f "$out"/*.result
printf '%s\n' $seeds | xargs -P "$jobs" -I {} bash -c 'run_one {}'
for seed in $seeds; do
  cat "$out/xcheck_gates.$seed.result" 2>/dev/null || echo "FAIL xcheck_gates.$seed (no result)"
done > "$out/summary.txt"
cat "$out/summary.txt"

total=$(printf '%s\n' $seeds | wc -l)
passed=$(grep -c '^PASS' "$out/summary.txt")
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
