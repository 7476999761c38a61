#!/usr/bin/env bash
# Core-reset register access bench on the RTL, or with --fault on a bridge without its reg_ack term
set -euo pipefail
cd "$(dirname "$0")/.."

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
fi
build=build/tb/reset_access/$([ "$fault" = 1 ] && echo fault || echo rtl)
mkdir -p "$build"

# sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ "$fault" = 1 ]; then
  sed 's/ & !reg_ack & !reset;/ \& !reset;/' rtl/reg_bridge.sv > "$build/reg_bridge.sv"
  if cmp -s rtl/reg_bridge.sv "$build/reg_bridge.sv"; then
    echo "FAIL: the take term of rtl/reg_bridge.sv was not found"
    exit 1
  fi
  files=${files/rtl\/reg_bridge.sv/$build/reg_bridge.sv}
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --x-assign unique --x-initial unique --top-module tb_core_reset_access -Mdir "$build/obj" -o bench \
  tests/unit/icg_model.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x128.sv $files \
  tb/tb_core_reset_access.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# both hosts
failed=0
doubled=0
for host in hold next; do
  "$build/obj/bench" +host=$host +period_ns=1.176 > "$build/$host.log" 2>&1 || true
  grep -E '^summary|^trials with' "$build/$host.log" || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$|%Error' "$build/$host.log" | tail -1)
  echo "host=$host: ${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$build/$host.log"; then
    failed=$((failed + 1))
  fi
  if grep -qE '^trials with more acknowledges than accesses [1-9]' "$build/$host.log"; then
    doubled=$((doubled + 1))
  fi
done

# The fault must fail both hosts by acknowledging an access twice.
if [ "$fault" = 1 ]; then
  if [ "$failed" = 2 ] && [ "$doubled" = 2 ]; then
    echo "PASS: the bench fails on the bridge without its reg_ack term"
  else
    echo "FAIL: a host run on the bridge without its reg_ack term passed or saw no double acknowledge"
    exit 1
  fi
elif [ "$failed" != 0 ]; then
  echo "FAIL: $failed host runs failed"
  exit 1
fi
