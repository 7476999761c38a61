#!/usr/bin/env bash
# Run one flow stage in OpenROAD, keeping its log and run time in build/flow/STAGE
set -o pipefail
threads=$1
stage=$2
script=$3
dir=build/flow/$stage
mkdir -p "$dir"
rm -f "$dir/metrics.txt"
start=$(date +%s)
FLOW_STAGE=$stage FLOW_THREADS=$threads \
  openroad -no_init -no_splash -threads "$threads" -exit "$script" 2>&1 | tee "$dir/${stage##*/}.log"
status=$?
echo $(( $(date +%s) - start )) > "$dir/seconds"
exit $status
