#!/bin/sh
# Runs one of the check benches in poppy: tools/check_sim.sh LOG TOP rtl|netlist FILE... +PLUSARG...
set -eu

log=$1
top=$2
kind=$3
shift 3

# The cell models' specify blocks are left out, so a netlist runs with zero delays
case $kind in
rtl) options="" ;;
netlist) options="-nospecify" ;;
*) echo "check_sim: unknown kind $kind" >&2; exit 2 ;;
esac

status=0
poppy sim --top "$top" --timescale 1ns/1ps --build-threads 2 --threads 2 $options "$@" > "$log" 2>&1 || status=$?
exit $status
