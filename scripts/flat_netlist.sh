#!/usr/bin/env bash
# Flat netlist of both levels
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
Usage: scripts/flat_netlist.sh [options]

Joins the top and partition netlists into one Verilog file, checks its modules, writes the flat constraints of
each mode beside it with both levels' parasitics, then reads the folder back with OpenSTA and times it. Prints
one line per mode and corner and exits non-zero on any failure.

  --top-run DIR              sign-off run of the top (build/signoff/wau_top)
  --partition-run DIR        sign-off run of the partition (build/signoff/wau_partition)
  --top-netlist FILE         top netlist (TOP_RUN/layout/final.v)
  --partition-netlist FILE   partition netlist (PARTITION_RUN/layout/final.v)
  --top-spef FILE            top parasitics (TOP_RUN/parasitics/SS.spef)
  --partition-spef FILE      partition parasitics (PARTITION_RUN/parasitics/SS.spef)
  --constraints DIR          folder of TOP.MODE.sdc and PARTITION.MODE.sdc (constraints)
  --mode func|shift          mode to write and time (repeatable; both by default)
  --corner SS|FF             corner to time (repeatable; both by default)
  --top NAME, --partition NAME   module names (wau_top, wau_partition)
  --instances N              partition instances in the top (4)
  --out DIR                  output folder (build/handoff/flat; build/flat/netlist_selftest with --selftest)
  --selftest                 run the cases in tests/cases/flat_netlist, which must end as listed
EOF
}

# Defaults
top_run=build/signoff/wau_top
partition_run=build/signoff/wau_partition
top_netlist=""
partition_netlist=""
top_spef=""
partition_spef=""
constraints=constraints
modes=()
corners=()
top=wau_top
partition=wau_partition
instances=4
out=""
selftest=0

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --top-run) top_run=$2; shift 2 ;;
    --partition-run) partition_run=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --partition-spef) partition_spef=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --instances) instances=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_netlist: unknown option $1"; usage; exit 2 ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(SS FF)
[ -n "$top_netlist" ] || top_netlist=$top_run/layout/final.v
[ -n "$partition_netlist" ] || partition_netlist=$partition_run/layout/final.v
[ -n "$top_spef" ] || top_spef=$top_run/parasitics/SS.spef
[ -n "$partition_spef" ] || partition_spef=$partition_run/parasitics/SS.spef
[ -n "$out" ] || out=$([ $selftest -eq 1 ] && echo build/flat/netlist_selftest || echo build/handoff/flat)

# Run the constructed cases
# Each case runs this script again on a small netlist of kit cells and must end as listed, with the line that
# shows why in its log. A case times functional mode unless it names a mode.
if [ $selftest -eq 1 ]; then
  cases=tests/cases/flat_netlist
  common=(--top case_top --partition case_block --instances 2 --corner SS --constraints $cases
    --top-netlist $cases/case_top.v --top-spef $cases/case_top.spef)
  checks=(
    "missing_partition|fail|case_block is instantiated by case_top and defined nowhere|--partition-netlist $cases/block_missing.v --partition-spef $cases/case_block.spef"
    "duplicate_module|fail|case_block is defined 2 times|--partition-netlist $cases/block_duplicate.v --partition-spef $cases/case_block.spef"
    "unknown_cell|fail|BUFx2_ASAP7_75t_Q is instantiated by case_block and defined nowhere|--partition-netlist $cases/block_unknown_cell.v --partition-spef $cases/case_block.spef"
    "instance_count|fail|case_top holds 1 instances of case_block, 2 expected|--top-netlist $cases/top_one_instance.v --partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef"
    "missing_spef|fail|missing input $cases/absent.spef|--partition-netlist $cases/case_block.v --partition-spef $cases/absent.spef"
    "unannotated|fail|failure 2 unannotated|--partition-netlist $cases/case_block.v --partition-spef $cases/block_partial.spef"
    "spef_by_corner|fail|parasitics differ by corner|--partition-netlist $cases/case_block.v --partition-spef $cases/corners/SS.spef"
    "no_derates|fail|no partition derates in func mode|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef --constraints $cases/no_derates"
    "setup_miss|fail|failure setup slack -|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef --constraints $cases/setup_miss"
    "hold_miss|fail|failure hold slack -|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef --constraints $cases/hold_miss"
    "unconstrained|fail|failure 1 unconstrained endpoints|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef --constraints $cases/unconstrained"
    "shift_unconstrained|pass|1 unconstrained endpoints (reported only)|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef --constraints $cases/shift --mode shift"
    "complete|pass|flat netlist func SS: PASS|--partition-netlist $cases/case_block.v --partition-spef $cases/case_block.spef"
  )
  failed=0
  rm -rf "$out/selftest"
  mkdir -p "$out/selftest"
  for check in "${checks[@]}"; do
    IFS='|' read -r name expected evidence options <<< "$check"
    log=$out/selftest/$name.log
    case "$options" in
      *--mode*) ;;
      *) options="$options --mode func" ;;
    esac
    # shellcheck disable=SC2086
    bash "$0" "${common[@]}" $options --out "$out/selftest/$name" > "$log" 2>&1
    status=$?
    outcome=$([ $status -eq 0 ] && echo pass || echo fail)
    if [ "$outcome" = "$expected" ] && grep -rqF -- "$evidence" "$log" "$out/selftest/$name" 2>/dev/null; then
      echo "selftest $name: $outcome as expected ($evidence)"
    else
      echo "selftest $name: $outcome (exit $status), expected $expected with '$evidence', see $log"
      failed=$((failed + 1))
    fi
  done
  echo "selftest: $((${#checks[@]} - failed)) of ${#checks[@]} cases as expected"
  [ $failed -eq 0 ]
  exit
fi

# List the kit's Liberty files of a corner
# The platform's own lists are read from its config.mk, for the threshold voltages that the flow uses. The
# memories have a typical view only, which serves both corners.
platform=${FLOW_HOME:-}/platforms/asap7
liberty_files() {
  local list=$1_NLDM_LIB_FILES
  printf 'include $(PLATFORM_DIR)/config.mk\nlist: ; @echo $(%s)\n' "$list" \
    | make -s -f - list PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT"
  echo "$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
}

# Check the inputs
if [ -z "${FLOW_HOME:-}" ]; then
  echo "flat_netlist: FLOW_HOME is not set"
  exit 1
fi
if ! command -v sta > /dev/null; then
  echo "flat_netlist: sta is not installed"
  exit 1
fi
missing=()
inputs=("$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef")
for mode in "${modes[@]}"; do
  case "$mode" in
    func|shift) inputs+=("$constraints/$top.$mode.sdc" "$constraints/$partition.$mode.sdc") ;;
    *) echo "flat_netlist: unknown mode $mode"; exit 2 ;;
  esac
done
for corner in "${corners[@]}"; do
  case "$corner" in
    SS|FF) ;;
    *) echo "flat_netlist: unknown corner $corner"; exit 2 ;;
  esac
done
for input in "${inputs[@]}"; do
  [ -r "$input" ] || missing+=("$input")
done
if [ ${#missing[@]} -gt 0 ]; then
  for input in "${missing[@]}"; do
    echo "flat_netlist: missing input $input"
  done
  echo "flat netlist: FAIL, ${#missing[@]} inputs missing"
  exit 1
fi

# Check that each level has one set of parasitics
# Extraction uses one set of rules for every corner, so the hand-off carries one SPEF a level. A sign-off run
# writes one file per corner, which must then be the same file.
for spef in "$top_spef" "$partition_spef"; do
  folder=$(dirname "$spef")
  for other in "$folder"/FF.spef "$folder"/TT.spef; do
    if [ "$(basename "$spef")" = SS.spef ] && [ -r "$other" ] && ! cmp -s <(tail -n +4 "$spef") <(tail -n +4 "$other"); then
      echo "flat_netlist: $other differs from $spef beyond its header, and the hand-off carries one SPEF a level"
      echo "flat netlist: FAIL, parasitics differ by corner"
      exit 1
    fi
  done
done
echo "flat_netlist: top $top_netlist, $top_spef"
echo "flat_netlist: partition $partition_netlist, $partition_spef"

# Clear the earlier outputs
flat_netlist=$out/${top}_flat.v
mkdir -p "$out"
rm -rf "$out/reports" "$out/SHA256SUMS" "$flat_netlist" "$out/$top.spef" "$out/$partition.spef" \
  "$out/${top}_flat.func.sdc" "$out/${top}_flat.shift.sdc"
mkdir -p "$out/reports"

# Join the netlists
# The partition goes first, so that every module is defined ahead of its use.
{
  echo "// $top with $partition, one file"
  echo "// $partition from $partition_netlist (sha256 $(sha256sum < "$partition_netlist" | cut -c1-64))"
  echo "// $top from $top_netlist (sha256 $(sha256sum < "$top_netlist" | cut -c1-64))"
  cat "$partition_netlist"
  echo
  cat "$top_netlist"
} > "$flat_netlist"
echo "flat_netlist: wrote $flat_netlist"

# List the kit's cells
# Physical cells such as taps have a LEF view only, so the LEF macros count as cells too.
kit_cells=$out/reports/kit_cells.txt
{
  for library in $(liberty_files WC) $(liberty_files BC); do
    zcat -f "$library" | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([^")[:space:]]*\)"\{0,1\}[[:space:]]*).*/\1/p'
  done
  cat "$platform"/lef/*.lef | sed -n 's/^MACRO[[:space:]]\{1,\}\([^[:space:]]*\).*/\1/p'
} | sort -u > "$kit_cells"
if [ ! -s "$kit_cells" ]; then
  echo "flat_netlist: no cells found in the kit's Liberty and LEF files under $platform"
  echo "flat netlist: FAIL, no kit cells"
  exit 1
fi

# Check the modules
# Every module must be defined once, every name that an instance refers to must be a module of the file or a
# cell of the kit, and the top must hold the expected partition instances.
awk -v top="$top" -v partition="$partition" -v expected="$instances" '
  FNR == NR { kit[$1] = 1; next }
  /^[[:space:]]*`/ { next }
  {
    line = $0
    sub(/\/\/.*/, "", line)
    gsub(/\(\*[^*]*\*\)/, " ", line)
    gsub(/\\[^ \t]*/, " escaped ", line)
    gsub(/;/, " ; ", line)
    gsub(/\(/, " ( ", line)
    count = split(line, tokens, /[ \t]+/)
    for (i = 1; i <= count; i++) {
      token = tokens[i]
      if (token == "") continue
      if (token == ";") { state = "head"; continue }
      if (state == "name") {
        defined[token]++
        if (!(token in order)) { order[token] = ++modules; names[modules] = token }
        module = token
        state = "body"
        continue
      }
      if (state == "body") continue
      if (token == "endmodule") { module = ""; continue }
      if (token == "module") { state = "name"; continue }
      state = "body"
      if (token ~ /^(input|output|inout|wire|reg|tri|supply0|supply1|wand|wor|assign|parameter|localparam|defparam)$/) continue
      if (module == "") { printf "flat_netlist: %s:%d: %s outside a module\n", FILENAME, FNR, token; errors++; continue }
      used[module, token]++
      users[token] = (token in users) ? users[token] : module
      cells[module]++
    }
  }
  END {
    for (name in defined) {
      if (defined[name] > 1) { printf "flat_netlist: %s is defined %d times\n", name, defined[name]; errors++ }
      if (name in kit) { printf "flat_netlist: %s is defined in the netlist and is also a cell of the kit\n", name; errors++ }
    }
    for (key in used) {
      split(key, pair, SUBSEP)
      if (!(pair[2] in defined) && !(pair[2] in kit)) {
        printf "flat_netlist: %s is instantiated by %s and defined nowhere\n", pair[2], pair[1]; errors++
      }
      if (pair[2] in defined) parents[pair[2]] = parents[pair[2]] " " pair[1]
    }
    if (!(top in defined)) { printf "flat_netlist: the top %s is defined nowhere\n", top; errors++ }
    if (top in parents) { printf "flat_netlist: the top %s is instantiated by%s\n", top, parents[top]; errors++ }
    for (i = 1; i <= modules; i++) {
      if (names[i] != top && !(names[i] in parents)) { printf "flat_netlist: %s is defined and never instantiated\n", names[i]; errors++ }
    }
    held = (top SUBSEP partition) in used ? used[top, partition] : 0
    if (held != expected) { printf "flat_netlist: %s holds %d instances of %s, %d expected\n", top, held, partition, expected; errors++ }
    for (i = 1; i <= modules; i++) {
      printf "flat_netlist: module %s, %d instances\n", names[i], cells[names[i]]
    }
    if (errors) { printf "flat_netlist: %d problems in the joined netlist\n", errors; exit 1 }
    leaves = cells[top] - held + held * cells[partition]
    printf "flat_netlist: %d modules, each defined once; %s holds %d instances of %s; %d leaf cells in all\n", modules, top, held, partition, leaves
  }
' "$kit_cells" "$flat_netlist"
if [ $? -ne 0 ]; then
  echo "flat netlist: FAIL, the joined netlist $flat_netlist is not whole"
  exit 1
fi

# Copy the parasitics
cp "$top_spef" "$out/$top.spef"
cp "$partition_spef" "$out/$partition.spef"

# Write the flat constraints of each mode
# The top's constraints derate only its own memory, so the partition's memory derates are added from the
# partition's constraints of the same mode. The clocks are marked as built before the port budgets are placed,
# because those are referenced to the registers' mean propagated clock arrival.
for mode in "${modes[@]}"; do
  sdc=$out/${top}_flat.$mode.sdc
  derates=$(grep -E '^[[:space:]]*set_timing_derate[[:space:]].*get_lib_cells' "$constraints/$partition.$mode.sdc")
  if [ -z "$derates" ]; then
    echo "flat_netlist: $constraints/$partition.$mode.sdc has no memory derates"
    echo "flat netlist: FAIL, no partition derates in $mode mode"
    exit 1
  fi
  {
    echo "# Flat constraints of $top with $partition, $mode mode"
    echo "# From $constraints/$top.$mode.sdc and the memory derates of $constraints/$partition.$mode.sdc"
    echo
    echo "# Built clock trees"
    echo "set ::clock_tree_built 1"
    echo
    cat "$constraints/$top.$mode.sdc"
    echo
    echo "# Partition memory derates"
    echo "$derates"
    echo
    echo "# Propagated clocks"
    echo "set_propagated_clock [all_clocks]"
  } > "$sdc"
  echo "flat_netlist: wrote $sdc with $(echo "$derates" | wc -l) partition derates"
done

# Read back and time each mode and corner
# Only the files of the output folder are read, as an integrator would read them.
status=0
lines=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    case "$corner" in
      SS) libraries=$(liberty_files WC) ;;
      FF) libraries=$(liberty_files BC) ;;
    esac
    name=${mode}_$corner
    summary=$out/reports/summary_$name.txt
    log=$out/reports/$name.log
    mkdir -p "$out/reports/$name"
    echo "flat_netlist: timing $mode mode at $corner, log in $log"
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBERTY="$libraries" FLAT_TOP=$top FLAT_PARTITION=$partition \
      FLAT_INSTANCES=$instances FLAT_NETLIST=$flat_netlist FLAT_TOP_SPEF=$out/$top.spef \
      FLAT_PARTITION_SPEF=$out/$partition.spef FLAT_SDC=$out/${top}_flat.$mode.sdc \
      FLAT_REPORTS=$out/reports/$name FLAT_SUMMARY=$summary \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_netlist.tcl > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    grep '^flat_netlist ' "$log"

    # Judge the session from its summary
    field() { sed -n "s/^$1 //p" "$summary" | head -1; }
    if [ ! -s "$summary" ]; then
      error=$(grep -m1 -E '^Error' "$log")
      lines+=("flat netlist $mode $corner: FAIL, no summary (sta exit $code): ${error:-see $log}")
      status=1
      continue
    fi
    result=$(field result)
    setup=$(field setup_slack_ps)
    hold=$(field hold_slack_ps)
    if [ -z "$result" ] || [ -z "$setup" ] || [ -z "$hold" ]; then
      lines+=("flat netlist $mode $corner: FAIL, unparsed summary $summary")
      status=1
      continue
    fi
    if [ "$result" != PASS ] || [ $code -ne 0 ]; then
      status=1
    fi
    reasons=$(sed -n 's/^failure //p' "$summary" | paste -sd ';' -)
    lines+=("flat netlist $mode $corner: $result, setup WNS $setup ps (TNS $(field setup_tns_ps)), hold WNS $hold ps (TNS $(field hold_tns_ps)), parasitics $(field annotation), $(field unconstrained_endpoints) unconstrained endpoints$([ "$mode" = shift ] && echo " (reported only)"), ${seconds} s${reasons:+: $reasons}")
  done
done

# Write the checksums
(cd "$out" && find . -type f ! -name SHA256SUMS ! -path './selftest/*' | sed 's|^\./||' | sort | xargs sha256sum > SHA256SUMS)
echo "flat_netlist: checksums of $(wc -l < "$out/SHA256SUMS") files in $out/SHA256SUMS"

printf '%s\n' "${lines[@]}"
exit $status
