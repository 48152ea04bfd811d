#!/bin/sh
# Each line of cases.txt: case, level, the expected result (FAIL for a damaged
# copy, UNREAD for one the check cannot read), the damage and the check's item.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/spares/cases"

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
  case "$damage" in
    truncate) head -c $(($(wc -c < "$source") / 2)) "$source" > "$def" ;;
    *)
      if ! $python "$cases_dir/damage.py" --def "$source" --out "$def" "$damage" > "$out/damage.log" 2>&1; then
        miss "damage failed, see $out/damage.log"
        continue
      fi
      ;;
  esac
  if cmp -s "$source" "$def"; then
    miss "the damage changed nothing"
    continue
  fi

  # CHECK
  eval "extra=\${SPARE_EXTRA_$level:-}"
  timeout "${CHECK_TIMEOUT:-300}" $python checks/spares.py --level "$level" --folder "$out" --def "$def" \
    $SPARE_ARGS $extra < /dev/null > "$out/check.log" 2>&1
  judge "$expected" "$item" "$out/check.log" $?
done < "$cases_dir/cases.txt"

cases_end
