#!/bin/sh
# Placed-slack check
# usage: check_slack.sh LEVEL STAGE REPORT PENDING
# Fails on a negative worst setup slack unless PENDING lists LEVEL_STAGE_slack.
level=$1
stage=$2
report=$3
pending=$4

# read the worst slack the stage wrote
if [ ! -f "$report" ]; then
  echo "check-slack: $level $stage: no report $report"
  exit 1
fi
slack=$(awk '/^worst slack max/ { print $4 }' "$report")
case "$slack" in
  ''|*[!0-9.-]*)
    echo "check-slack: $level $stage: no slack in $report"
    exit 1 ;;
esac

# judge it against the pending list
key="${level}_${stage}_slack"
if awk -v s="$slack" 'BEGIN { exit !(s >= 0) }'; then
  echo "check-slack: $level $stage: worst setup slack $slack ps, met"
  exit 0
fi
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
  echo "check-slack: $level $stage: worst setup slack $slack ps, listed as $key"
  exit 0
fi
echo "check-slack: $level $stage: worst setup slack $slack ps, not listed in $pending"
exit 1
