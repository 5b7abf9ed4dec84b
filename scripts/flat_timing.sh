#!/usr/bin/env bash
# Flat timing of both levels
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
Usage: scripts/flat_timing.sh [options]

Times wau_top flat, with the wau_partition netlist linked into each of its four instances and the parasitics
of each level read, at SS and FF. Writes build/flat/summary_CORNER.txt and reports under build/flat/CORNER/,
prints one line per corner and exits non-zero on any failure.

  --corner SS|FF             time one corner only (repeatable)
  --top-run DIR              sign-off run of the top (build/signoff/wau_top)
  --partition-run DIR        sign-off run of the partition (build/signoff/wau_partition)
  --top-netlist FILE         top netlist (TOP_RUN/layout/final.v)
  --partition-netlist FILE   partition netlist (PARTITION_RUN/layout/final.v)
  --top-parasitics DIR       folder of the top's CORNER.spef (TOP_RUN/parasitics)
  --partition-parasitics DIR folder of the partition's CORNER.spef (PARTITION_RUN/parasitics)
  --sdc FILE                 top constraints (constraints/wau_top.func.sdc)
  --partition-sdc FILE       partition constraints, read for its memory derates (constraints/wau_partition.func.sdc)
  --top NAME, --partition NAME   module names (wau_top, wau_partition)
  --out DIR                  output folder (build/flat)
  --no-spef                  development only: read no parasitics
  --ideal-clocks             development only: keep clocks ideal, for netlists without a clock tree
  --synth                    development only: the synthesized netlists, with --no-spef --ideal-clocks
  --selftest                 run the cases in tests/cases/flat_timing, which must fail where they are built to
EOF
}

# Defaults
corners=()
top_run=build/signoff/wau_top
partition_run=build/signoff/wau_partition
top_netlist=""
partition_netlist=""
top_parasitics=""
partition_parasitics=""
sdc=constraints/wau_top.func.sdc
partition_sdc=constraints/wau_partition.func.sdc
top=wau_top
partition=wau_partition
out=build/flat
no_spef=0
ideal_clocks=0
selftest=0

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corners+=("$2"); shift 2 ;;
    --top-run) top_run=$2; shift 2 ;;
    --partition-run) partition_run=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --top-parasitics) top_parasitics=$2; shift 2 ;;
    --partition-parasitics) partition_parasitics=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --partition-sdc) partition_sdc=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    --synth)
      top_netlist=build/wau_top/1_synth.v
      partition_netlist=build/wau_partition/1_synth.v
      no_spef=1
      ideal_clocks=1
      shift ;;
    --selftest) selftest=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing: unknown option $1"; usage; exit 2 ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(SS FF)
[ -n "$top_netlist" ] || top_netlist=$top_run/layout/final.v
[ -n "$partition_netlist" ] || partition_netlist=$partition_run/layout/final.v
[ -n "$top_parasitics" ] || top_parasitics=$top_run/parasitics
[ -n "$partition_parasitics" ] || partition_parasitics=$partition_run/parasitics

# Run the constructed cases
# Each case runs this script again and must end as listed: a missing parasitics file, a path that misses the
# period, a hold margin that a path misses, and a partition net left out of the parasitics must each fail, and the complete case must pass.
if [ $selftest -eq 1 ]; then
  cases=tests/cases/flat_timing
  common=(--corner SS --top case_top --partition case_block --partition-sdc ""
    --top-netlist $cases/case_top.v --partition-netlist $cases/case_block.v --top-parasitics $cases/parasitics/top)
  checks=(
    "missing_spef|fail|missing input|--sdc $cases/case.sdc --partition-parasitics $cases/parasitics/absent"
    "negative_slack|fail|failure setup slack -|--sdc $cases/case_short.sdc --partition-parasitics $cases/parasitics/block"
    "negative_hold|fail|failure hold slack -|--sdc $cases/case_hold.sdc --partition-parasitics $cases/parasitics/block"
    "unannotated|fail|failure 2 unannotated|--sdc $cases/case.sdc --partition-parasitics $cases/parasitics/block_partial"
    "complete|pass|result PASS|--sdc $cases/case.sdc --partition-parasitics $cases/parasitics/block"
  )
  failed=0
  for check in "${checks[@]}"; do
    IFS='|' read -r name expected evidence options <<< "$check"
    log=$out/selftest/$name.log
    mkdir -p "$out/selftest"
    # shellcheck disable=SC2086
    "$0" "${common[@]}" $options --out "$out/selftest/$name" > "$log" 2>&1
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
liberty_files() {
  local list=$1_NLDM_LIB_FILES
  local platform=$FLOW_HOME/platforms/asap7
  printf 'include $(PLATFORM_DIR)/config.mk\nlist: ; @echo $(%s)\n' "$list" \
    | make -s -f - list PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT"
  echo "$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
}

# Check the inputs
if [ -z "${FLOW_HOME:-}" ]; then
  echo "flat_timing: FLOW_HOME is not set"
  exit 1
fi
if ! command -v sta > /dev/null; then
  echo "flat_timing: sta is not installed"
  exit 1
fi
missing=()
inputs=("$top_netlist" "$partition_netlist" "$sdc")
[ -z "$partition_sdc" ] || inputs+=("$partition_sdc")
if [ $no_spef -eq 0 ]; then
  for corner in "${corners[@]}"; do
    inputs+=("$top_parasitics/$corner.spef" "$partition_parasitics/$corner.spef")
  done
fi
for input in "${inputs[@]}"; do
  [ -r "$input" ] || missing+=("$input")
done
if [ ${#missing[@]} -gt 0 ]; then
  for input in "${missing[@]}"; do
    echo "flat_timing: missing input $input"
  done
  for corner in "${corners[@]}"; do
    echo "flat timing $corner: FAIL, ${#missing[@]} inputs missing"
  done
  exit 1
fi
if [ $no_spef -eq 1 ] || [ $ideal_clocks -eq 1 ]; then
  echo "flat_timing: development mode ($([ $no_spef -eq 1 ] && echo "no parasitics")$([ $no_spef -eq 1 ] && [ $ideal_clocks -eq 1 ] && echo ", ")$([ $ideal_clocks -eq 1 ] && echo "ideal clocks")), not a sign-off result"
fi

# Time each corner
mkdir -p "$out"
status=0
lines=()
for corner in "${corners[@]}"; do
  case "$corner" in
    SS) libraries=$(liberty_files WC) ;;
    FF) libraries=$(liberty_files BC) ;;
    *) echo "flat_timing: unknown corner $corner"; exit 2 ;;
  esac
  summary=$out/summary_$corner.txt
  log=$out/$corner.log
  rm -f "$summary"
  mkdir -p "$out/$corner"
  echo "flat_timing: timing $corner, log in $log"
  start=$(date +%s)
  FLAT_CORNER=$corner FLAT_LIBERTY="$libraries" FLAT_TOP=$top FLAT_BLOCK=$partition \
    FLAT_TOP_NETLIST=$top_netlist FLAT_BLOCK_NETLIST=$partition_netlist \
    FLAT_TOP_SPEF=$([ $no_spef -eq 1 ] || echo "$top_parasitics/$corner.spef") \
    FLAT_BLOCK_SPEF=$([ $no_spef -eq 1 ] || echo "$partition_parasitics/$corner.spef") \
    FLAT_SDC=$sdc FLAT_BLOCK_SDC=$partition_sdc FLAT_IDEAL_CLOCKS=$ideal_clocks \
    FLAT_REPORTS=$out/$corner FLAT_SUMMARY=$summary \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep '^flat_timing ' "$log"

  # Judge the corner from its summary
  field() { sed -n "s/^$1 //p" "$summary" | head -1; }
  if [ ! -s "$summary" ]; then
    error=$(grep -m1 -E '^Error' "$log")
    lines+=("flat timing $corner: FAIL, no summary (sta exit $code): ${error:-see $log}")
    status=1
    continue
  fi
  result=$(field result)
  setup=$(field setup_slack_ps)
  hold=$(field hold_slack_ps)
  if [ -z "$result" ] || [ -z "$setup" ] || [ -z "$hold" ]; then
    lines+=("flat timing $corner: FAIL, unparsed summary $summary")
    status=1
    continue
  fi
  if [ "$result" != PASS ] || [ $code -ne 0 ]; then
    status=1
  fi
  mode=$(field mode)
  reasons=$(sed -n 's/^failure //p' "$summary" | paste -sd ';' -)
  lines+=("flat timing $corner: $result$([ "$mode" != "sign-off inputs" ] && echo " ${mode#development }"), setup $setup ps (TNS $(field setup_tns_ps)), hold $hold ps (TNS $(field hold_tns_ps)), boundary setup $(field boundary_setup_slack_ps) hold $(field boundary_hold_slack_ps) ps, parasitics $(field annotation), $(field unconstrained_endpoints) unconstrained endpoints, ${seconds} s${reasons:+: $reasons}")
done
printf '%s\n' "${lines[@]}"
exit $status
