#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$here/tests/cases/liberty_budgets
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# $1 label, $2 expected exit status, $3 text that the output must hold; the check's arguments follow
expect() {
  local label=$1 status=$2 text=$3
  shift 3
  local output
  output=$("$here/scripts/check_liberty_budgets.py" "$here/signoff/swd.limits.toml" "$@" 2>&1)
  local actual=$?
  grep -E "FAIL|PASS" <<< "$output" | sed 's/^/    /'
  if [[ $actual -ne $status ]] || ! grep -qF -- "$text" <<< "$output"; then
    echo "liberty_budgets_bad: $label: exit $actual, expected $status with '$text'"
    failed=1
  else
    echo "liberty_budgets_bad: $label: as expected"
  fi
}

# VARIANTS
# The case's fill_valid setup arc was raised from 8.3 to 80 ps, past its budget. The control puts it
# back, so that the failure below is that arc's.
mkdir -p "$work/control" "$work/no_setup" "$work/cut" "$work/no_arrival"
sed 's/values("80.00000")/values("8.26752")/' "$case_dir/swd_top_slow.lib" > "$work/control/swd_top_slow.lib"
sed 's/timing_type : setup_rising/timing_type : hold_rising/' "$case_dir/swd_top_slow.lib" > "$work/no_setup/swd_top_slow.lib"
head -n 300 "$case_dir/swd_top_slow.lib" > "$work/cut/swd_top_slow.lib"
cp "$case_dir/swd_top_slow.lib" "$work/no_arrival/swd_top_slow.lib"
for variant in control no_setup cut; do
  cp "$case_dir/swd_top_slow_arrival.txt" "$work/$variant/"
done
sdc=$case_dir/swd_top_func.sdc

expect "restored arc" 0 "PASS, 1 of 1 views" "$sdc" "$work/control/swd_top_slow.lib"
expect "raised fill_valid setup" 1 \
  "FAIL fill_valid group: fill_valid setup   80.0 + budget  510.0 + arrival 335.3 = 925.3 ps exceeds 915.4 ps by 9.9 ps" \
  "$sdc" "$case_dir/swd_top_slow.lib"
expect "no setup arc" 1 "FAIL act_valid group: no input arc on its clock in the Liberty" "$sdc" "$work/no_setup/swd_top_slow.lib"
expect "cut file" 1 "FAIL, cannot judge" "$sdc" "$work/cut/swd_top_slow.lib"
expect "no mean arrival" 1 "FAIL, cannot judge: cannot read" "$sdc" "$work/no_arrival/swd_top_slow.lib"

if [[ $failed -ne 0 ]]; then
  echo "liberty_budgets_bad: the check passed a bad view or failed the control"
  exit 1
fi
echo "liberty_budgets_bad: every bad view fails and the control passes"
