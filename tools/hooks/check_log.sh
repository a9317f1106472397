#!/bin/sh
# check_log.sh synthesis|layout LOG..
# Fails when a log shows a constraint that matched nothing or was dropped.
kind=$1
shift
case $kind in
  synthesis) pattern='\[SDC-[0-9]+\]' ;;
  layout) pattern='\[WARNING STA-0(3[0-9]{2}|47[0-9])\].*(not found|does nothing)' ;;
  *) echo "check_log.sh: unknown kind $kind" >&2; exit 2 ;;
esac
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_log.sh: $log is missing or empty" >&2
    status=1
    continue
  fi
  if grep -E "$pattern" "$log"; then
    echo "check_log.sh: $log names constraints that match nothing" >&2
    status=1
  fi
done
exit $status
