#!/usr/bin/env bash
# Clock fanout sections of the layout check on planted faults
#
# scripts/fanout_probe.tcl writes three copies of a finished database, and
# scripts/check_layout.tcl judges each. Only the two fanout results are
# asserted here: the other sections see a moved clock pin, or no parasitics,
# and their results are printed but not judged.
#   diodes  a leaf with up to eight real sinks and enough antenna diodes for
#           more than eight input pins: the clock fanout result passes
#   over    a leaf with nine real sinks: the clock fanout result fails and
#           names the leaf
#   unit    a u_config or u_fetch_ctrl leaf with seven real sinks: the config
#           and fetch leaves result fails and names the leaf

set -u
cd "$(dirname "$0")/.."
db="${1:?usage: scripts/check_layout_test.sh finished.odb}"
[ -s "$db" ] || { echo "check_layout_test: no database at $db"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Plant each fault, then judge the three copies side by side
for probe in diodes over unit; do
  if ! CHECK_ODB="$db" PROBE="$probe" PROBE_OUT="$work/$probe.odb" \
       openroad -no_init -no_splash -exit scripts/fanout_probe.tcl > "$work/$probe.probe.log" 2>&1 ||
     [ ! -s "$work/$probe.odb.net" ]; then
    echo "check_layout_test: planting $probe failed, log:"
    cat "$work/$probe.probe.log"
    exit 1
  fi
  grep '^fanout_probe:' "$work/$probe.probe.log" | tail -n 2 | sed 's/^/    /'
done
for probe in diodes over unit; do
  ( status=0
    CHECK_ODB="$work/$probe.odb" CHECK_SPARES=0 openroad -no_init -no_splash -exit scripts/check_layout.tcl \
      > "$work/$probe.log" 2>&1 || status=$?
    echo "$status" > "$work/$probe.status" ) &
done
wait

passed=0
failed=0
judge() {
  local probe="$1" want="$2" line="$3" named="$4"
  local status
  status=$(cat "$work/$probe.status")
  if grep -qF -- "$line" "$work/$probe.log" &&
     { [ -z "$named" ] || grep -qF -- "$named" "$work/$probe.log"; } &&
     { [ "$want" = pass ] || [ "$status" -ne 0 ]; }; then
    passed=$((passed + 1))
    echo "check_layout_test: $probe ${want}ed as expected (check status $status)"
  else
    failed=$((failed + 1))
    echo "check_layout_test: $probe FAILED (check status $status, wanted '$line' ${named:+and '$named'}), log:"
    cat "$work/$probe.log"
  fi
  grep -F -e "clock fanout:" -e "config and fetch leaves:" "$work/$probe.log" | sed 's/^/    /'
  [ -z "$named" ] || grep -F -- "$named" "$work/$probe.log" | head -n 2 | sed 's/^/    /'
}

read -r net sinks diodes < "$work/diodes.odb.net"
if [ "$sinks" -gt 8 ] || [ "$diodes" -lt 2 ] || [ $((sinks + diodes)) -le 8 ]; then
  echo "check_layout_test: diodes probe left $net with $sinks real sinks and $diodes diodes"
  exit 1
fi
judge diodes pass "PASS  clock fanout:" ""
read -r net sinks diodes < "$work/over.odb.net"
judge over fail "FAIL  clock fanout:" "  $net has $sinks sinks"
read -r net sinks diodes < "$work/unit.odb.net"
judge unit fail "FAIL  config and fetch leaves:" "  $net has $sinks sinks"

echo "check_layout_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
