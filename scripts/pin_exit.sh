#!/bin/sh
# pin_exit.sh MASTER ORIENT YMOD JOBS
# Runs scripts/pin_exit.tcl for one master and orientation at x positions
# 0.00 to 0.90 um in 20 nm steps, JOBS at a time with one thread each, and
# writes build/pin_exit/MASTER_ORIENT_YMOD.txt sorted by position. Needs
# the SRAM views of the flow (make synth or flow/sram_views.sh).
set -eu
master=$1 orient=$2 ymod=$3 jobs=$4
out=build/pin_exit
mkdir -p "$out"
[ -f "build/flow/sram/$master.lef" ] || { echo "pin_exit: no build/flow/sram/$master.lef" >&2; exit 1; }
result="$out/${master}_${orient}_${ymod}.txt"
seq 0 0.02 0.90 | xargs -P "$jobs" -I{} sh -c \
    "XMOD={} YMOD=$ymod MASTER=$master ORIENT=$orient TAG=${master}_${orient}_${ymod}_{} OUT=$out \
     openroad -no_splash -exit -threads 1 scripts/pin_exit.tcl > $out/log_${master}_${orient}_${ymod}_{}.txt 2>&1"
grep -h RESULT "$out"/log_"${master}"_"${orient}"_"${ymod}"_*.txt | sort -k5 -n > "$result"
lines=$(wc -l < "$result")
[ "$lines" -eq 46 ] || { echo "pin_exit: $lines of 46 positions gave a result" >&2; exit 1; }
cat "$result"
