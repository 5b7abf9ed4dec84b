#!/usr/bin/env bash
# Top-level testbench runs
#
# Usage: [LANES=8] scripts/bench.sh [RUN ...]
# Builds the testbench with Verilator, with the RTL's assertions on, into build/bench/ and runs every configuration
# below, or only those whose name contains one of the given words. Each run's log is build/bench/NAME.log. With
# LANES set, the package is copied with that lane count and the bench goes to build/bench_lanesN/.
set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=0.943
lanes=${LANES:-}
runs=(
  "+test=workload"
  "+test=edges"
  "+test=empty"
  "+test=tiles"
  "+test=backpressure +seed=1"
  "+test=reset +verilator+rand+reset+2 +verilator+seed+11"
  "+test=idle +verilator+rand+reset+2 +verilator+seed+5"
  "+test=normalizer"
  "+test=scale"
  "+test=registers"
  "+test=queue"
  "+test=gate_rates"
)

# Collect the sources
rtl_files=(rtl/wau_pkg.sv)
if [ -n "$lanes" ]; then
  build=build/bench_lanes$lanes
  mkdir -p "$build"
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" rtl/wau_pkg.sv > "$build/wau_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$build/wau_pkg.sv"; then
    echo "bench: could not set LANES to $lanes in a copy of rtl/wau_pkg.sv"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "bench: LANES = $lanes, from a copy of the package in $build"
  rtl_files=("$build/wau_pkg.sv")
fi
for file in rtl/*.sv; do
  [ "$file" = rtl/wau_pkg.sv ] || rtl_files+=("$file")
done
rtl_files+=(rtl/models/*.sv tb/models/*.sv)
bench_files=(tb/wau_tb_pkg.sv tb/wau_tb.sv)

# Build
mkdir -p "$build"
echo "bench: building with Verilator into $build"
start=$(date +%s)
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module wau_tb -Mdir "$build/obj" -o wau_tb \
    "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$name" in *"$word"*) wanted=1 ;; esac
    done
    [ $wanted = 1 ] || continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/wau_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-60s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-60s %6.2f s\n' "$name" "$seconds"
    first=$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")
    echo "      ${first:-exit status $status, last line: $last}"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
