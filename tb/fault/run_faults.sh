#!/bin/sh
# Runs the bench against the design with one output corrupted at a time; every run must fail
set -eu

cd "$(dirname "$0")/../.."
out=build/tb/fault
mkdir -p "$out"

# The real top is renamed so that the stand-in can take its place
sed '0,/^module rebab_foe\b/s//module rebab_foe_clean/' rtl/rebab_foe.sv > "$out/rebab_foe_clean.sv"
rtl="$(ls rtl/*.sv | grep -v '^rtl/rebab_foe.sv$') $out/rebab_foe_clean.sv tb/fault/rebab_foe.sv"

missed=0
while read -r fault simulator test expected; do
    OUT="$out/$simulator" RTL="$rtl" PLUSARGS="+fault=$fault" tb/run.sh "$simulator" "$test" \
        > "$out/fault$fault.txt" 2>&1 || true
    cp "$out/$simulator/$test.log" "$out/fault$fault.log"
    if grep "BENCH FAIL" "$out/fault$fault.log" | grep -q "$expected"; then
        echo "fault $fault ($test): caught, $(grep -m1 "$expected" "$out/fault$fault.log")"
    else
        echo "fault $fault ($test): NOT CAUGHT by '$expected'"
        missed=$((missed + 1))
    fi
done <<'LIST'
1 verilator workload mon_tready 1, expected 0
2 verilator workload mon_tready 0, expected 1
3 verilator workload NCO event 2: words
4 verilator workload nco_valid high for more than one cycle
5 verilator workload without nco_valid
6 verilator workload cycles after the last bin
7 verilator config reply 3: [0-9a-f]*, model
8 verilator config without ret_tlast
9 verilator backpressure ret_tvalid fell before reply
10 verilator workload laser request 2
11 verilator backpressure las_valid fell before word
12 verilator fab_reset las_valid high while the fabric side is in reset
13 verilator core_reset taken while the core is in reset
14 verilator core_reset in reset
15 verilator core_reset ret_tvalid high in reset
16 simulator workload unknown value on mon_tready, nco_valid or nco_word
17 verilator workload not expected
18 verilator config reply [0-9]*: [0-9a-f]*, model
19 verilator workload laser request
LIST
echo "$missed faults not caught"
test "$missed" -eq 0
