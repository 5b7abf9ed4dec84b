#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/scan_shift.sh [--selftest] LEVEL [NETLIST [PARTITION_NETLIST]]" >&2
  exit 2
fi
level=$1
case $level in
  wau_partition | wau_top) ;;
  *)
    echo "scan: unknown level $level" >&2
    exit 2
    ;;
esac
started=$SECONDS
build=build/scan/$level
mkdir -p "$build"

# Stop with a failure
fail() {
  echo "scan: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Name the final netlist of a level, which is the default
# A netlist given on the command line may also be a placed database (.odb).
final_netlist() {
  if [ -f "build/signoff/$1/layout/final.v" ]; then
    echo "build/signoff/$1/layout/final.v"
  else
    echo "build/$1/final.v"
  fi
}

# Give a Verilog netlist for a netlist or a placed database
# $1 input, $2 Verilog written when the input is a database
verilog_of() {
  case $1 in
    *.odb)
      echo "scan: writing the netlist of $1 to $2" >&2
      if ! SCAN_DATABASE=$1 SCAN_NETLIST=$2 openroad -no_init -no_splash -threads 2 -exit scripts/scan_netlist.tcl \
          > "$2.log" 2>&1 || [ ! -s "$2" ]; then
        tail -n 5 "$2.log" >&2
        return 1
      fi
      echo "$2"
      ;;
    *)
      echo "$1"
      ;;
  esac
}

# Find the netlists and chain descriptions
command -v verilator > /dev/null || fail "verilator not found"
command -v yosys > /dev/null || fail "yosys not found"
command -v python3 > /dev/null || fail "python3 not found"
source=${2:-$(final_netlist "$level")}
[ -f "$source" ] || fail "netlist $source not found"
netlist=$(verilog_of "$source" "$build/$level.v") || fail "cannot write the netlist of $source"
chains_json=build/$level/scan_chains.json
[ -f "$chains_json" ] || fail "chain description $chains_json not found"
partition_netlist=""
partition_json=""
if [ "$level" = wau_top ]; then
  partition_source=${3:-$(final_netlist wau_partition)}
  [ -f "$partition_source" ] || fail "partition netlist $partition_source not found"
  partition_netlist=$(verilog_of "$partition_source" "$build/wau_partition.v") \
    || fail "cannot write the netlist of $partition_source"
  partition_json=build/wau_partition/scan_chains.json
  [ -f "$partition_json" ] || fail "chain description $partition_json not found"
fi
echo "scan: $level netlist $netlist, chains from $chains_json"
[ -n "$partition_netlist" ] && echo "scan: partition netlist $partition_netlist, chains from $partition_json"

# List each chain's ports, length and inversions
# A top chain passes through a partition chain, whose own length and inversions are added.
if ! python3 - "$chains_json" $partition_json > "$build/chains.txt" <<'EOF'
import json
import re
import sys

def port_index(name):
    return int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name).group(1))

chains = json.load(open(sys.argv[1]))["chains"]
inner = {}
if len(sys.argv) > 2:
    for chain in json.load(open(sys.argv[2]))["chains"]:
        inner[chain["scan_in"]] = chain
for chain in chains:
    length = chain["flops"]
    inversions = chain["inversions"]
    label = "-"
    if "partition" in chain:
        part = inner[chain["partition_scan_in"]]
        if part["scan_out"] != chain["partition_scan_out"]:
            sys.exit(f"{chain['partition_scan_in']} of the partition leads to {part['scan_out']}, "
                     f"not {chain['partition_scan_out']}")
        length += part["flops"]
        inversions += part["inversions"]
        label = chain["partition"] + "/" + chain["partition_scan_in"]
    print(port_index(chain["scan_in"]), port_index(chain["scan_out"]), length, inversions, label)
EOF
then
  fail "cannot read the chain descriptions"
fi

# Check that the chains hold every scan flip-flop of the netlists
scan_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist")
listed=$(awk '{ total += $3 } END { print total + 0 }' "$build/chains.txt")
if [ "$level" = wau_top ]; then
  partition_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$partition_netlist")
  partitions=$(grep -cE '^ *wau_partition ' "$netlist")
  echo "scan: $scan_flops spine scan flip-flops, $partitions partitions of $partition_flops each"
  scan_flops=$((scan_flops + partitions * partition_flops))
fi
echo "scan: $scan_flops scan flip-flops in the netlist, $listed in the chains"
count_ok=1
if [ "$scan_flops" -ne "$listed" ] || [ "$scan_flops" -eq 0 ]; then
  count_ok=0
  echo "scan: the chains do not hold every scan flip-flop"
fi

# Generate the standard-cell models from the kit's Liberty
# The clock gates have a state table that read_liberty skips, so their models are written by hand.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
models=build/scan/cells.v
read_commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    liberty=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$liberty" ] || fail "no $group $flavour Liberty in $liberty_dir"
    read_commands+="read_liberty -ignore_miss_func $liberty; "
  done
done
echo "scan: generating cell models into $models"
yosys -q -l build/scan/cells.log -p "$read_commands proc; write_verilog -noattr $models" > /dev/null \
  || fail "yosys could not read the Liberty, see build/scan/cells.log"
cell_models=("$models" tb/models/ICGx2_ASAP7_75t_R.sv tb/scan/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv
  rtl/models/fakeregfile_64x64.sv)

# Give the other flavours and sizes of clock gate the same model under their own names
gate_models=build/scan/clock_gates.v
: > "$gate_models"
for cell in $(grep -hoE '^ *ICGx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" $partition_netlist | sort -u); do
  case $cell in
    ICGx1_ASAP7_75t_R | ICGx2_ASAP7_75t_R) ;;
    *) sed "s/ICGx1_ASAP7_75t_R/$cell/" tb/scan/ICGx1_ASAP7_75t_R.sv >> "$gate_models" ;;
  esac
done
cell_models+=("$gate_models")

# Check that every cell of the netlists has a model
grep -hoE '^module +[A-Za-z0-9_]+' "${cell_models[@]}" $partition_netlist | awk '{ print $2 }' | sort -u \
  > "$build/models.txt"
grep -hoE '^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(' "$netlist" $partition_netlist | awk '$1 != "module" { print $1 }' \
  | sort -u > "$build/masters.txt"
missing=$(comm -23 "$build/masters.txt" "$build/models.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

defines=()
[ "$level" = wau_top ] && defines+=(+define+SCAN_TOP)

# Build the simulation of one netlist and run it
# $1 netlist, $2 build directory with the log scan_shift.log
simulate() {
  local design=$1
  local directory=$2
  mkdir -p "$directory"
  echo "scan: building the shift simulation in $directory"
  local begun=$SECONDS
  # Compile the model without optimization, which takes a fraction of the time, while the few thousand shift
  # cycles still run in under a second.
  if ! verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module wau_scan_tb "${defines[@]}" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Mdir "$directory/obj" -o wau_scan_tb \
      "${cell_models[@]}" $partition_netlist "$design" tb/scan/wau_scan_tb.sv > "$directory/build.log" 2>&1; then
    tail -n 20 "$directory/build.log"
    echo "scan: build failed, see $directory/build.log"
    return 1
  fi
  echo "scan: built in $((SECONDS - begun)) s, shifting"
  begun=$SECONDS
  "$directory/obj/wau_scan_tb" +chains="$build/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$directory/scan_shift.log" 2>&1
  grep -e '^scan' -e '^SCAN' -e '%Error' "$directory/scan_shift.log"
  echo "scan: simulated in $((SECONDS - begun)) s"
}

# Count the chains that a log reports as failing, or -1 without a verdict
failing_chains() {
  if grep -q '^SCAN SHIFT \(PASS\|FAIL\)$' "$1"; then
    grep -c '^scan: chain .*: FAIL$' "$1"
  else
    echo -1
  fi
}

if [ $selftest = 0 ]; then
  simulate "$netlist" "$build"
  if [ $count_ok = 1 ] && grep -q '^SCAN SHIFT PASS$' "$build/scan_shift.log"; then
    echo "scan: $level passed in $((SECONDS - started)) s"
    echo "SCAN SHIFT PASS"
    exit 0
  fi
  echo "scan: $level failed in $((SECONDS - started)) s"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Break copies of the netlist in a scratch directory
# Every broken copy must fail. The first copy swaps the inputs of chains 0 and 1, so both chains keep their
# lengths and only the chain number in the pattern shows the swap. The second ties the scan input of the middle
# scan flip-flop in the file to 0, which must fail exactly one chain.
scratch=$(mktemp -d /tmp/scan_selftest.XXXXXX)
echo "scan: self-test in $scratch"
selftest_ok=1

perl -pe 's/\(scan_in\[([01])\]\)/"(scan_in[" . (1 - $1) . "])"/ge' "$netlist" > "$scratch/swapped.v"
first=$(grep -c '(scan_in\[0\])' "$netlist")
second=$(grep -c '(scan_in\[1\])' "$netlist")
echo "scan: swapped scan_in[0] and scan_in[1] on $first and $second connections"
if [ "$first" = 0 ] || [ "$second" = 0 ]; then
  echo "scan: self-test could not swap the chain inputs"
  selftest_ok=0
else
  simulate "$scratch/swapped.v" "$scratch/swapped"
  failed=$(failing_chains "$scratch/swapped/scan_shift.log")
  swapped_failed=$(grep -cE '^scan: chain scan_in\[[01]\] .*: FAIL$' "$scratch/swapped/scan_shift.log")
  if [ "$failed" = 2 ] && [ "$swapped_failed" = 2 ]; then
    echo "scan: self-test swap: chains 0 and 1 failed and no other, as required"
  else
    echo "scan: self-test swap: $failed chains failed, $swapped_failed of them chains 0 and 1, expected those two"
    selftest_ok=0
  fi
fi

perl -0777 -pe '
  my @flops;
  push @flops, [pos(), $1] while /^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ +(\S+) *\(/mg;
  if (@flops) {
    my ($at, $name) = @{$flops[int(@flops / 2)]};
    substr($_, $at) =~ s/\.SI\(([^()]*)\)/.SI(1\x27b0)/;
    print STDERR "scan: tied the scan input of $name to 0 in place of $1\n";
  }
' "$netlist" > "$scratch/broken.v" 2> "$scratch/broken.txt"
cat "$scratch/broken.txt"
if cmp -s "$netlist" "$scratch/broken.v"; then
  echo "scan: self-test could not break a chain"
  selftest_ok=0
else
  simulate "$scratch/broken.v" "$scratch/broken"
  failed=$(failing_chains "$scratch/broken/scan_shift.log")
  if [ "$failed" = 1 ]; then
    echo "scan: self-test break: exactly one chain failed, as required"
  else
    echo "scan: self-test break: $failed chains failed; expected exactly one"
    selftest_ok=0
  fi
fi

cp "$scratch"/swapped/scan_shift.log "$build/selftest_swapped.log" 2> /dev/null
cp "$scratch"/broken/scan_shift.log "$build/selftest_broken.log" 2> /dev/null
if [ $selftest_ok = 1 ]; then
  rm -rf "$scratch"
  echo "scan: self-test took $((SECONDS - started)) s"
  echo "SCAN SHIFT SELFTEST PASS"
  exit 0
fi
echo "scan: self-test took $((SECONDS - started)) s, files left in $scratch"
echo "SCAN SHIFT SELFTEST FAIL"
exit 1
