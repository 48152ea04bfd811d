#!/bin/sh
# Each line of cases.txt: case, level, the expected result (FAIL for a damaged
# copy, UNREAD for one the check cannot read, PASS for the level's own DEF),
# the damage and the check's item.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/vt/cases"

while read -r name level expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name" "$level"
  source=$($python -c "import sys; sys.path.insert(0, 'checks'); import design_files; print(design_files.latest_def('$build/$level/pnr'))")
  if [ -z "$source" ]; then
    miss "no DEF of $level"
    continue
  fi

  # DAMAGE
  def=$out/damaged.def
  copy_damage "$source" "$def" "$damage" || continue

  # CHECK
  timeout "${CHECK_TIMEOUT:-300}" $python checks/vt_share.py --level "$level" --folder "$out" --def "$def" \
    $VT_ARGS < /dev/null > "$out/check.log" 2>&1
  judge "$expected" "$item" "$out/check.log" $?
done < "$cases_dir/cases.txt"

cases_end
