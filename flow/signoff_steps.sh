#!/bin/bash
# Runs the steps of make signoff in lanes. The plan comes on standard input,
# one step a line, in the order of the verdict table:
#
#   LANE STEP [NEED...] [: AFTER...]
#
# Each lane runs its steps one after another, and the lanes run side by side.
# A step starts when every step that it needs or comes after has ended. A step
# whose need failed is not run and counts as failed, so that stale results are
# never judged; a step that only comes after another runs whatever that one
# gave. A step that make does not define counts as failed.
#
# Usage: signoff_steps.sh STEP_DIR "DEFINED TARGETS" DRY_RUN MAKE_ARGS...
# Each step's output goes to STEP_DIR/STEP.log, and its verdict, exit status
# and times to STEP_DIR/STEP.verdict. The table goes to STEP_DIR/summary.txt.
# The exit status is 0 only when every step passed.
set -u
dir=$1 defined=" $2 " dry=$3
shift 3
make_cmd=${MAKE:-make}

plan=$(cat)
mkdir -p "$dir"
rm -f "$dir"/*

# A need or an after must be an earlier step of the plan, or a lane could wait
# for ever.
seen=" "
while read -r lane step rest; do
  [ -n "$step" ] || { echo "signoff_steps: plan line without a step: $lane" >&2; exit 2; }
  for other in ${rest//:/}; do
    case "$seen" in *" $other "*) ;; *)
      echo "signoff_steps: $step waits for $other, which is not an earlier step" >&2; exit 2;;
    esac
  done
  seen="$seen$step "
done <<< "$plan"

verdict_of() { cut -f 2 "$dir/$1.verdict"; }
status_of() { cut -f 1 "$dir/$1.verdict"; }

run_step() {
  local step=$1 needs=$2 afters=$3 reason= other verdict status log start end
  shift 3
  for other in $needs $afters; do
    until [ -f "$dir/$other.verdict" ]; do sleep 10; done
  done
  for other in $needs; do
    [ "$(status_of "$other")" = 0 ] || reason="not run, $other failed"
  done
  case "$defined" in *" $step "*) ;; *) reason="no such target";; esac
  log=$dir/$step.log
  start=$(date +%H:%M:%S)
  if [ -n "$reason" ]; then
    echo "signoff: $step: $reason"
    verdict="FAIL ($reason)"; status=1
  else
    echo "signoff: $step (from $start)"
    { "$make_cmd" --no-print-directory "$@" "$step" < /dev/null 2>&1; echo $? > "$log.status"; } > "$log"
    status=$(cat "$log.status"); rm -f "$log.status"
    verdict=$(grep '^SIGNOFF [A-Z]' "$log" | tail -n 1 | cut -d ' ' -f 1-2)
    if [ -z "$verdict" ]; then verdict=$([ "$status" -eq 0 ] && echo pass || echo FAIL); fi
    [ -z "$dry" ] || verdict="dry run"
    [ "$status" -eq 0 ] || verdict="$verdict (exit $status)"
  fi
  end=$(date +%H:%M:%S)
  echo "signoff: $step: $verdict ($start to $end)"
  printf '%s\t%s\t%s\t%s\n' "$status" "$verdict" "$start" "$end" > "$dir/$step.verdict.new"
  mv "$dir/$step.verdict.new" "$dir/$step.verdict"
}

run_lane() {
  local lane=$1 l step rest needs afters
  shift
  while read -r l step rest; do
    [ "$l" = "$lane" ] || continue
    needs=${rest%%:*}
    case "$rest" in *:*) afters=${rest#*:};; *) afters=;; esac
    run_step "$step" "$needs" "$afters" "$@"
  done <<< "$plan"
}

pids=
for lane in $(awk '!seen[$1]++ { print $1 }' <<< "$plan"); do
  run_lane "$lane" "$@" &
  pids="$pids $!"
done
wait $pids

failed=0 steps=0
{
  printf '%-28s %-8s %-8s %s\n' step start end verdict
  while read -r lane step rest; do
    steps=$((steps + 1))
    if [ -f "$dir/$step.verdict" ]; then
      IFS=$'\t' read -r status verdict start end < "$dir/$step.verdict"
    else
      status=1 verdict="FAIL (no verdict)" start=- end=-
    fi
    [ "$status" = 0 ] || failed=$((failed + 1))
    printf '%-28s %-8s %-8s %s\n' "$step" "$start" "$end" "$verdict"
  done <<< "$plan"
  echo "$steps steps, $failed failed"
} > "$dir/summary.txt"
echo
cat "$dir/summary.txt"
[ "$failed" -eq 0 ]
