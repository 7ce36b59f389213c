#!/usr/bin/env bash
# Pin check test

set -u
cd "$(dirname "$0")/.."
db="${1:?usage: scripts/check_pins_test.sh routed-or-floorplan.odb}"
table=flow/pins.txt
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run the check on one table and compare its status and output
run() {
  local name="$1" want="$2" text="$3" file="$4"
  local status=0
  CHECK_ODB="$db" CHECK_PINS="$file" openroad -no_init -no_splash -exit scripts/check_pins.tcl \
    > "$work/$name.log" 2>&1 || status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$text" "$work/$name.log"; }; then
    passed=$((passed + 1))
    echo "check_pins_test: $name ${want}ed as expected"
  else
    failed=$((failed + 1))
    echo "check_pins_test: $name FAILED (status $status, wanted $want with '$text'), log:"
    cat "$work/$name.log"
  fi
  grep -E 'FAIL|Error|check_pins: [0-9]' "$work/$name.log" | head -n 4 | sed 's/^/    /'
}

# Write a copy of the table with one pin edited
edit() {
  local name="$1" script="$2"
  awk "$script" "$table" > "$work/$name.txt"
  echo "$work/$name.txt"
}

run table pass "" "$table"
run moved fail "pass_out[72]: position 82.320 in the database, 81.480 in the table" \
  "$(edit moved '$1 == "pass_out[72]" { $4 = "81.48" } { print }')"
run off_grid fail "vec_valid: 1058.98 um is off the Metal2 track grid" \
  "$(edit off_grid '$1 == "vec_valid" { $4 = "1058.98" } { print }')"
run off_die fail "vec_ready: 2085.12 um lies off the north edge" \
  "$(edit off_die '$1 == "vec_ready" { $4 = "2085.12" } { print }')"
run overlap fail "res_data[5] and res_data[6] overlap on Metal3" \
  "$(edit overlap '$1 == "res_data[6]" { $4 = "428.40" } { print }')"
run duplicate fail "scan_en: listed twice" \
  "$(edit duplicate '{ print } $1 == "scan_en" { print }')"
run missing fail "test_mode: port missing from the pin table" \
  "$(edit missing '$1 != "test_mode" { print }')"
run not_port fail "scan_clk: line" \
  "$(edit not_port '{ print } $1 == "scan_en" { $1 = "scan_clk"; $4 = "1500.00"; print }')"
run unparsed fail "expected 6 fields, found 5" \
  "$(edit unparsed '$1 == "core_clk" { $6 = "" ; NF = 5 } { print }')"
run no_table fail "cannot read" "$work/absent.txt"

echo "check_pins_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
