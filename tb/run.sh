#!/bin/sh
# Runs one testbench test: tb/run.sh verilator|simulator TEST [SEED]
set -eu

simulator=${1:?verilator or simulator}
test=${2:?test name}
seed=${3:-1}
period_ns=${PERIOD_NS:-0.941}
cases=${CASES:-tests/cases}

cd "$(dirname "$0")/.."
out=${OUT:-build/tb/$simulator}
mkdir -p "$out"
log=$out/$test.log
plusargs="+test=$test +seed=$seed +cases=$cases ${PLUSARGS:-} +period_ns=$period_ns"

sh scripts/icg_model.sh "$out/icg_lvt.v"
files="macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v
       macros/fakeregfile_64x64.v $out/icg_lvt.v ${RTL:-rtl/*.sv}
       tb/tb_laser_controller.sv tb/tb_return_sink.sv tb/rebab_foe_tb.sv"

start=$(date +%s.%N)
case $simulator in
verilator)
    binary=$out/obj/rebab_foe_tb
    # Rebuild when the file list changed or a source is newer than the binary
    if [ ! -x "$binary" ] || [ "$(cat "$out/files.txt" 2>/dev/null)" != "$(echo $files)" ] \
        || [ -n "$(find $files -newer "$binary" 2>/dev/null | head -1)" ]; then
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module rebab_foe_tb --build-jobs 2 --Mdir "$out/obj" -o rebab_foe_tb \
            $files > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
        echo $files > "$out/files.txt"
        start=$(date +%s.%N)
    fi
    "$binary" $plusargs > "$log" 2>&1 || true
    ;;
simulator)
    sh tools/bench_sim.sh "$log" $files $plusargs
    ;;
*)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E "BENCH|FIGURE|rebab_foe_tb:" "$log" | head -40
verdict=$(grep -vE '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -1)
printf '%s %s seed %s: %.1f s\n' "$simulator" "$test" "$seed" "$seconds"
if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    exit 0
fi
exit 1
