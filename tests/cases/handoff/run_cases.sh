#!/bin/sh
# Each line of cases.txt: case, the mode that the check is told, the expected
# result (FAIL for a damaged copy, UNREAD for one the timer cannot read, PASS
# for the delivered file), the damage and the check's item. The delivered
# file, its mode and the check's other arguments come from the environment
# as check-handoff-cases sets it. A delivered file must also pass as a whole.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/handoff/cases"
PASS_EXIT=1

while read -r name mode expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name"
  case "$mode" in
    same) mode=$MODE ;;
    other) if [ "$MODE" = func ]; then mode=shift; else mode=func; fi ;;
  esac

  # DAMAGE
  sdc=$out/damaged.sdc
  copy_damage "$SDC" "$sdc" "$damage" || continue

  # CHECK
  eval timeout "${CHECK_TIMEOUT:-1200}" $python checks/handoff_sdc.py --sdc "$sdc" --mode "$mode" \
    --work "$out/work" $CHECK_ARGS < /dev/null > "$out/check.log" 2>&1
  judge "$expected" "$item" "$out/check.log" $?
done < "$cases_dir/cases.txt"

cases_end
