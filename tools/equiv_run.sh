#!/bin/bash
# proof of a routed netlist against its RTL, in two jobs: the RTL against the
# synthesized netlist with the synthesis stages as hints, then the synthesized
# netlist against the routed one, register by register, with scan held off
set -u -o pipefail

for name in EQUIV_TOP EQUIV_NETLIST EQUIV_SYNTH EQUIV_STAGES EQUIV_FILES EQUIV_CLOCKS EQUIV_WORK EQUIV_LIBS \
            EQUIV_REF_RUN EQUIV_RUN; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: $name is not set"
        exit 1
    fi
done
for input in "$EQUIV_NETLIST" "$EQUIV_SYNTH" "$EQUIV_STAGES/ladder.txt" $EQUIV_FILES; do
    if [ ! -e "$input" ]; then
        echo "equiv: missing input $input"
        exit 1
    fi
done

top=$EQUIV_TOP
threads=${THREADS:-8}
wall=${EQUIV_WALL:-600}
point=${EQUIV_EXPECT_POINT:-}
jobs=$(dirname "$0")/equiv_job.py

# the checker refuses a path through a symbolic link and inputs beside its job
mkdir -p "$EQUIV_WORK"
work=$(readlink -f "$EQUIV_WORK")
rm -rf "$work/in" "$work"/rtl.* "$work"/layout.* "$work/ref.log"
mkdir -p "$work/in"

# reference from the RTL, black boxes and macros compared at their pins
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for module in ${EQUIV_BLACKBOXES:-}; do
    boxes+=(--blackbox "$module")
done
if ! $EQUIV_REF_RUN --top "$top" "${libs[@]}" "${boxes[@]}" --threads "$threads" \
        -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_FILES > "$work/ref.log" 2>&1 \
        || [ ! -s "$work/in/ref.v" ]; then
    echo "equiv: no reference written, see $work/ref.log"
    exit 1
fi
cp -rL "$EQUIV_STAGES" "$work/in/stages"
cp -L "$EQUIV_SYNTH" "$work/in/synth.v"

# scan off: the scan outputs leave both netlists, the chains' entries into
# black boxes are left open, since the RTL wires them otherwise, and the
# lockup latches go, with their outputs tied low, because a pin that rests on
# a register without partner is not compared in full; with scan_en at 0 no
# flip-flop reads its scan input
cuts=()
for port in ${EQUIV_SCAN_OUTPUTS:-}; do
    cuts+=(--remove-port "$port")
done
for module in ${EQUIV_BLACKBOXES:-}; do
    for pin in ${EQUIV_SCAN_BOX_INPUTS:-}; do
        cuts+=(--unhook "$module.$pin")
    done
done
read -r -a lockups <<< "${EQUIV_SCAN_LOCKUPS:-}"
for lockup in "${lockups[@]}"; do
    cuts+=(--tie-low "$lockup")
done
python3 "$jobs" netlist "$EQUIV_SYNTH" "$work/in/synth_func.v" --top "$top" "${cuts[@]}" || exit 1
python3 "$jobs" netlist "$EQUIV_NETLIST" "$work/in/final_func.v" --top "$top" "${cuts[@]}" || exit 1

# job files
common=(--top "$top" --boxes in/ref.v.boxes --threads "$threads" --wall "$wall")
for lib in $EQUIV_LIBS; do
    common+=(--lib "$lib")
done
for clock in $EQUIV_CLOCKS; do
    common+=(--clock "$clock")
done
for name in ${EQUIV_CONSTANTS:-}; do
    common+=(--constant "$name")
done
python3 "$jobs" job rtl "$work/rtl.yaml" "${common[@]}" --golden in/ref.v --candidate in/synth.v \
    --hints in/stages --findings "$work/in/ref.findings" || exit 1
python3 "$jobs" job layout "$work/layout.yaml" "${common[@]}" --golden in/synth_func.v --candidate in/final_func.v || exit 1

# both proofs, each bounded by its budget and a hard time-out above it
prove() {
    local step=$1
    local start=$SECONDS
    (cd "$work" && timeout $((wall + 300)) $EQUIV_RUN "$step.yaml" > "$step.out" 2>&1)
    local status=$?
    python3 "$jobs" summary "$work/$step.json" --label "$top $step"
    echo "    exit $status after $((SECONDS - start)) s, log $work/$step.out"
    return $status
}

start=$SECONDS
prove rtl
rtl=$?
prove layout
layout=$?
echo "$top: rtl exit $rtl, layout exit $layout, $((SECONDS - start)) s in all"

# only exit 0 is a proof; a changed netlist has to fail in the second job
# with a difference (1) or no answer (2) at the register behind the change
if [ -n "$point" ]; then
    if [ "$rtl" -eq 0 ] && { [ "$layout" -eq 1 ] || [ "$layout" -eq 2 ]; } \
            && python3 "$jobs" differs "$work/layout.json" "$point"; then
        echo "$top: the changed netlist fails with exit $layout at $point"
        exit 0
    fi
    echo "$top: the changed netlist was not told apart at $point"
    exit 1
fi
[ "$rtl" -eq 0 ] && [ "$layout" -eq 0 ]
