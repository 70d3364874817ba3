#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/datapath/unit}
mkdir -p "$build"

# the kit's memory model ORs each write into the old word, so take a copy that overwrites
kit_model="${FLOW_HOME:?FLOW_HOME must name the installed flow}/platforms/asap7/verilog/fakeram_256x128.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_model" > "$build/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v"; then
  echo "BENCH FAIL: write of $kit_model not found"
  exit 1
fi

status=0
for lags in 6 8 12; do
  case $lags in
    8) long_run=300 ;;
    *) long_run=12 ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -GLAGS=$lags -y rtl \
    --top-module estimator_tb -Mdir "$build/lags$lags" -o estimator_tb \
    "$build/fakeram_256x128.v" tests/unit/estimator/icg_model.sv tests/unit/estimator/estimator_tb.sv > "$build/lags$lags.build.log" 2>&1 \
    || { echo "BENCH FAIL: LAGS = $lags does not build, see $build/lags$lags.build.log"; status=1; continue; }
  "$build/lags$lags/estimator_tb" +verilator+rand+reset+2 +verilator+seed+$lags \
    +vectors=tests/unit/estimator/vectors_lags$lags.hex +long_run=$long_run > "$build/lags$lags.log" 2>&1 || true
  if grep -q '^BENCH PASS$' "$build/lags$lags.log" && ! grep -q 'BENCH FAIL\|ERROR' "$build/lags$lags.log"; then
    echo "LAGS = $lags: pass ($(grep 'windows checked' "$build/lags$lags.log"))"
  else
    echo "LAGS = $lags: FAIL, see $build/lags$lags.log"
    status=1
  fi
done
exit $status
