#!/bin/sh
# Runs the top-level testbench in poppy: tools/bench_sim.sh LOG FILE... +PLUSARG...
set -eu

log=$1
shift
poppy sim --top rebab_foe_tb --timescale 1ns/1ps --build-threads 2 "$@" > "$log" 2>&1 || true
