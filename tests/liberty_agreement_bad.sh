#!/usr/bin/env bash
# The agreement check on the first release's Liberty models (commit b87af36), which carry no
# variation, scalar checks and no pin limits: each mode and corner must fail. The control runs the
# functional slow-corner comparison on the current models, which must pass.
# Arguments: a work folder, the hand-off folder, then one check command per mode and corner, with
# @LATE@ and @EARLY@ in place of the models.
set -uo pipefail

here=$(cd "$(dirname "$0")/.." && pwd)
release=b87af36
work=$1
handoff=$2
shift 2
if [[ $# -eq 0 ]]; then
  echo "liberty_agreement_bad: no check commands"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/release"
for corner in slow typ fast; do
  if ! git -C "$here" show "$release:views/swd_top_$corner.lib" > "$work/release/swd_top_$corner.lib" 2> "$work/release/git.log"; then
    echo "liberty_agreement_bad: cannot read the first release's $corner model from commit $release"
    cat "$work/release/git.log"
    exit 1
  fi
done

failed=0
control=0
for command in "$@"; do
  corner=$(sed -n 's/.*--corner \([a-z]*\).*/\1/p' <<< "$command")
  mode=$(sed -n 's/.*--mode \([a-z]*\).*/\1/p' <<< "$command")
  if [[ -z $corner || -z $mode ]]; then
    echo "liberty_agreement_bad: no mode or corner in '$command'"
    exit 1
  fi
  # The first release had one functional model per corner; the shift mode is judged with it too.
  model=$work/release/swd_top_$corner.lib
  bad=${command//@LATE@/$model}
  bad=${bad//@EARLY@/$model}
  output=$(cd "$here" && eval "$bad" 2>&1)
  status=$?
  echo "$output" > "$work/${mode}_${corner}.log"
  echo "liberty_agreement_bad: $mode $corner, first release's model:"
  sed -n '2,40p' <<< "$output" | grep -v '^  miss:' | sed 's/^/    /'
  grep -m 3 '^  miss:' <<< "$output" | sed 's/^/    /'
  tail -n 1 <<< "$output" | sed 's/^/    /'
  if [[ $status -ne 1 ]] || ! grep -q '^liberty_agreement: FAIL' <<< "$output"; then
    echo "liberty_agreement_bad: $mode $corner: exit $status, expected a failure"
    failed=1
  fi
  if [[ $mode == func && $corner == slow ]]; then
    good=${command//@LATE@/$handoff/swd_top_slow.lib}
    good=${good//@EARLY@/$handoff/swd_top_slow_early.lib}
    good=$(sed "s|--work [^ ]*|--work $work/control|" <<< "$good")
    output=$(cd "$here" && eval "$good" 2>&1)
    status=$?
    echo "$output" > "$work/control.log"
    tail -n 1 <<< "$output" | sed 's/^/    control: /'
    if [[ $status -ne 0 ]]; then
      echo "liberty_agreement_bad: control: exit $status, expected a pass"
      failed=1
    fi
    control=1
  fi
done
if [[ $control -ne 1 ]]; then
  echo "liberty_agreement_bad: no functional slow-corner command for the control"
  failed=1
fi
if [[ $failed -ne 0 ]]; then
  echo "liberty_agreement_bad: the check passed a bad model or failed the control"
  exit 1
fi
echo "liberty_agreement_bad: every first-release model fails and the control passes"
