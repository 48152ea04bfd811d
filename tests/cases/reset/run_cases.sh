#!/bin/sh
# Each line of cases.txt: case, the expected result (FAIL for a patched RTL
# copy, UNREAD for one the check cannot read), the patch and the check's item.
# The patches act on a copy of rtl/ under the build folder.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/reset/cases"

while read -r name expected patch item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name"
  case "$expected" in
    FAIL|UNREAD) ;;
    *) miss "expected $expected: every case here is a patched copy that must fail"; continue ;;
  esac

  timeout "${CHECK_TIMEOUT:-300}" $python checks/reset_check.py --simulator "$SIM_RUN" --work "$out/work" \
    --patch "$cases_dir/$patch" $RESET_ARGS < /dev/null > "$out/check.log" 2>&1
  judge "$expected" "$item" "$out/check.log" $?
done < "$cases_dir/cases.txt"

cases_end
