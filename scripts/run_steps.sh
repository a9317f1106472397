#!/usr/bin/env bash
# Runs make targets in turn, keeps going after a failure, and ends with a
# count, so that one run shows every failing step. A lone '+' between
# targets starts a new group: groups run side by side, each in turn, with
# its output in build/steps/groupN.log, printed whole at the end. A word
# NAME=VALUE sets a make variable for the targets after it in its group
# (THREADS=4).
set -u
mkdir -p build/steps
rm -f build/steps/group*.log build/steps/group*.result

run_group() {
  local index=$1
  shift
  local passed=0 failed=0 failures=() settings=() target start
  for target in "$@"; do
    if [[ $target == *=* ]]; then
      settings+=("$target")
      continue
    fi
    echo "=== make ${settings[*]:+${settings[*]} }$target"
    start=$(date +%s)
    if make --no-print-directory "${settings[@]}" "$target"; then
      passed=$((passed + 1))
      echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      failures+=("$target")
      echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
  done
  echo "$passed $failed ${failures[*]:-}" > "build/steps/group$index.result"
}

groups=0
current=()
pids=()
start_group() {
  [ ${#current[@]} -gt 0 ] || return 0
  run_group "$groups" "${current[@]}" > "build/steps/group$groups.log" 2>&1 &
  pids+=($!)
  echo "group $groups: ${current[*]}"
  groups=$((groups + 1))
  current=()
}
for word in "$@"; do
  if [ "$word" = "+" ]; then start_group; else current+=("$word"); fi
done
start_group
wait "${pids[@]}"

passed=0
failed=0
failures=()
for ((index = 0; index < groups; index++)); do
  cat "build/steps/group$index.log"
  if [ ! -f "build/steps/group$index.result" ]; then
    echo "group $index left no result"
    failed=$((failed + 1))
    continue
  fi
  read -r group_passed group_failed group_failures < "build/steps/group$index.result"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  [ -z "${group_failures:-}" ] || failures+=($group_failures)
done
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
