#!/usr/bin/env bash
# Clock insertion delay and skew
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
Usage: scripts/clock_report.sh [options]

Reports, for each clock of a level, the insertion delay from the clock port to the clock pins of its
registers (those behind clock gates included) and, apart, of its macros, with the skew, at SS and FF. Writes
build/flat/clock/LEVEL_CORNER.txt and LEVEL_CORNER_sinks.tsv, prints one line per clock, and exits non-zero
on a missing input or a clock without sinks.

  --level NAME           wau_partition or wau_top (repeatable; default both)
  --corner SS|FF         one corner only (repeatable)
  --db FILE              routed or clock-tree database (default build/signoff/LEVEL/layout/final.odb)
  --netlist FILE         final netlist in place of a database, read with the kit's LEF views
  --parasitics DIR       folder of CORNER.spef (default build/signoff/LEVEL/parasitics)
  --estimate             estimate wire parasitics from placement in place of a SPEF
  --no-parasitics        read no parasitics
  --sdc FILE             constraints (default constraints/LEVEL.func.sdc)
  --out DIR              output folder (build/flat/clock)
  --selftest             run the cases in tests/cases/clock_report, which must fail where they are built to
EOF
}

# Defaults
levels=()
corners=()
db=""
netlist=""
parasitics=""
mode=spef
sdc=""
out=build/flat/clock
selftest=0

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --db) db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --parasitics) parasitics=$2; shift 2 ;;
    --estimate) mode=estimate; shift ;;
    --no-parasitics) mode=none; shift ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "clock_report: unknown option $1"; usage; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(wau_partition wau_top)
[ ${#corners[@]} -gt 0 ] || corners=(SS FF)

# Run the constructed cases
# Each case runs this script again: a missing database and a clock that reaches no register must fail, and the
# gated case must pass with its registers behind the gate counted.
if [ $selftest -eq 1 ]; then
  cases=tests/cases/clock_report
  checks=(
    "missing_db|fail|missing input|--level clock_case --db $cases/absent.odb --sdc $cases/clock_case.sdc"
    "no_sinks|fail|failure clock orphan has no sinks|--level clock_case --netlist $cases/clock_case.v --no-parasitics --sdc $cases/no_sinks.sdc"
    "gated|pass|(4 gated)|--level clock_case --netlist $cases/clock_case.v --no-parasitics --sdc $cases/clock_case.sdc"
  )
  failed=0
  for check in "${checks[@]}"; do
    IFS='|' read -r name expected evidence options <<< "$check"
    log=$out/selftest/$name.log
    mkdir -p "$out/selftest"
    # shellcheck disable=SC2086
    "$0" --corner SS $options --out "$out/selftest/$name" > "$log" 2>&1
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

if [ -z "${FLOW_HOME:-}" ]; then
  echo "clock_report: FLOW_HOME is not set"
  exit 1
fi
if ! command -v openroad > /dev/null; then
  echo "clock_report: openroad is not installed"
  exit 1
fi
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
status=0
lines=()
for level in "${levels[@]}"; do
  level_db=$db
  level_netlist=$netlist
  [ -n "$level_db" ] || [ -n "$level_netlist" ] || level_db=build/signoff/$level/layout/final.odb
  level_parasitics=${parasitics:-build/signoff/$level/parasitics}
  level_sdc=${sdc:-constraints/$level.func.sdc}

  # The top sees each partition through its abstract
  lefs="$platform/lef/asap7_tech_1x_201209.lef"
  for vt in L R SL; do
    lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  done
  lefs+=" $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef"
  [ "$level" != wau_top ] || lefs+=" build/wau_partition/wau_partition.lef"

  for corner in "${corners[@]}"; do
    case "$corner" in
      SS) libraries=$(liberty_files WC); view=slow ;;
      FF) libraries=$(liberty_files BC); view=fast ;;
      *) echo "clock_report: unknown corner $corner"; exit 2 ;;
    esac
    [ "$level" != wau_top ] || libraries+=" build/wau_partition/wau_partition_$view.lib"
    case "$mode" in
      spef) corner_parasitics=$level_parasitics/$corner.spef ;;
      estimate) corner_parasitics=estimate ;;
      none) corner_parasitics="" ;;
    esac
    report=$out/${level}_$corner.txt
    log=$out/${level}_$corner.log
    rm -f "$report"
    echo "clock_report: $level at $corner, log in $log"
    start=$(date +%s)
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_LIBERTY="$libraries" CLOCK_SDC=$level_sdc \
      CLOCK_DB=$level_db CLOCK_NETLIST=$level_netlist CLOCK_LEF="$([ -z "$level_netlist" ] || echo "$lefs")" \
      CLOCK_PARASITICS=$corner_parasitics CLOCK_REPORT=$report CLOCK_SINKS=$out/${level}_${corner}_sinks.tsv \
      openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    grep '^clock_report ' "$log"

    # Judge from the report
    if [ ! -s "$report" ] || ! grep -q '^result ' "$report"; then
      error=$(grep -m1 -E '^Error|^\[ERROR' "$log")
      lines+=("clock $level $corner: FAIL, no report (openroad exit $code): ${error:-see $log}")
      status=1
      continue
    fi
    [ "$(sed -n 's/^result //p' "$report")" = PASS ] && [ $code -eq 0 ] || status=1
    unclocked=$(sed -n 's/^unclocked //p' "$report")
    while read -r clock kind count low mean high skew; do
      [ "$kind" = all ] || continue
      figure() { awk -v c="$clock" -v k="$1" '$1 == c && $2 == k { print $3 " " $4 "/" $5 "/" $6 " ps, skew " $7 }' "$report"; }
      gated=$(awk -v c="$clock" '$1 == c && $2 == "gated" { print $3 }' "$report")
      if grep -q '^tree none' "$report"; then
        lines+=("clock $level $corner $clock: no clock tree, clocks are ideal in this database; $count sinks ($gated registers behind gates), $unclocked clock pins without a clock, ${seconds} s")
      else
        lines+=("clock $level $corner $clock: registers $(figure register) ($gated gated), macros $(figure macro), all $(figure all), $unclocked clock pins without a clock, ${seconds} s")
      fi
    done < "$report"
    while read -r failure; do
      lines+=("clock $level $corner: FAIL, $failure")
    done < <(sed -n 's/^failure //p' "$report")
  done
done
printf '%s\n' "${lines[@]}"
exit $status
