#!/usr/bin/env bash
# Floorplan targets of the final databases
#
# Usage: scripts/measure_floorplan.sh [LEVEL [DATABASE]]
#        scripts/measure_floorplan.sh --selftest
# The database defaults to build/LEVEL/final.odb, of both levels when no level is given.
set -u
cd "$(dirname "$0")/.."

build=build/measure/floorplan
mkdir -p "$build"

# Run the floorplan check on one database
# The placed database is named old, so make never rebuilds the flow on the way.
check() {
  local level="$1" database="$2" log="$3"
  echo "floorplan: checking $database as $level"
  if [ ! -f "$database" ]; then
    echo "FAIL  $database is missing" | tee "$log"
    return 1
  fi
  CHECK_DB="$(realpath "$database")" make -s NUM_CORES=2 -o "build/$level/3_2_detail_place.odb" \
    "check-floorplan-$level" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO|check_floorplan:|Error|\[ERROR)|^      ' "$log"
  if [ $status != 0 ] || ! grep -q '^check_floorplan: all checks passed' "$log"; then
    echo "floorplan: $level failed (exit status $status), see $log"
    return 1
  fi
}

# Run every bad input and expect each to fail
selftest() {
  local accepted=0 total=0 expected
  mkdir -p "$build/selftest"

  # Apply each case's edit to a copy of the level's placed database
  # An edit named LEVEL.NAME_floorplan.tcl applies to the floorplan database instead.
  for edit in tests/cases/floorplan/*.tcl; do
    local name level source
    name=$(basename "$edit" .tcl)
    level=${name%%.*}
    source=build/$level/3_2_detail_place.odb
    case "$name" in
      *floorplan*) source=build/$level/2_1_floorplan.odb ;;
    esac
    echo "floorplan: bad input $name, from $source"
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$source" "$edit" "$build/selftest/$name.odb" \
      > "$build/selftest/$name.edit.tcl"
    if ! openroad -no_splash -exit -threads 2 "$build/selftest/$name.edit.tcl" > "$build/selftest/$name.edit.log" 2>&1
    then
      echo "floorplan: could not apply $edit, see $build/selftest/$name.edit.log"
      return 1
    fi
    total=$((total + 1))
    if [[ "$name" == *floorplan* ]]; then
      CHECK_FLOORPLAN_DB="$(realpath "$build/selftest/$name.odb")" \
        check "$level" "build/$level/3_2_detail_place.odb" "$build/selftest/$name.log"
    else
      check "$level" "$build/selftest/$name.odb" "$build/selftest/$name.log"
    fi
    expected=$(sed -n 's/^# Fails: //p' "$edit")
    if [ -n "$expected" ] && grep -q "^FAIL  $expected" "$build/selftest/$name.log"; then
      echo "REJECTED  $name"
    else
      accepted=$((accepted + 1))
      echo "ACCEPTED  $name: no failure of '$expected'"
    fi
  done

  # Read a file that is not a database
  total=$((total + 1))
  if check wau_top tests/cases/floorplan/unreadable.odb "$build/selftest/unreadable.log"; then
    accepted=$((accepted + 1))
    echo "ACCEPTED  unreadable database"
  else
    echo "REJECTED  unreadable database"
  fi

  # Read a database that does not exist
  total=$((total + 1))
  check wau_top "$build/selftest/missing.odb" "$build/selftest/missing.log"
  if grep -q '^FAIL  .* is missing' "$build/selftest/missing.log"; then
    echo "REJECTED  missing database"
  else
    accepted=$((accepted + 1))
    echo "ACCEPTED  missing database"
  fi

  if [ $accepted != 0 ] || [ $total -lt 3 ]; then
    echo "FLOORPLAN SELFTEST FAIL: $accepted of $total bad inputs accepted"
    return 1
  fi
  echo "FLOORPLAN SELFTEST PASS: $total bad inputs rejected"
}

if [ "${1:-}" = "--selftest" ]; then
  selftest
  exit $?
fi

levels=("${1:-wau_partition}")
[ $# = 0 ] && levels=(wau_partition wau_top)
failed=0
for level in "${levels[@]}"; do
  check "$level" "${2:-build/$level/final.odb}" "$build/$level.log" || failed=$((failed + 1))
done
if [ $failed != 0 ]; then
  echo "FLOORPLAN FAIL: $failed of ${#levels[@]} levels"
  exit 1
fi
echo "FLOORPLAN PASS: ${levels[*]}"
