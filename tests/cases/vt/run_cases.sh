#!/bin/sh
# Each line of cases.txt: case, level, the expected result (FAIL for a damaged
# copy, UNREAD for one the check cannot read, PASS for the level's own DEF),
# the damage and the check's item.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/vt/cases
mkdir -p "$work"

total=0
misses=0
miss() {
  echo "MISS $name ($level): $1"
  misses=$((misses + 1))
}

while read -r name level expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  total=$((total + 1))
  out=$work/$name
  rm -rf "$out"
  mkdir -p "$out"
  source=$($python -c "import sys; sys.path.insert(0, 'checks'); import design_files; print(design_files.latest_def('$build/$level/pnr'))")
  if [ -z "$source" ]; then
    miss "no DEF of $level"
    continue
  fi

  # DAMAGE
  def=$out/damaged.def
  case "$damage" in
    none) cp "$source" "$def" ;;
    truncate) head -c $(($(wc -c < "$source") / 2)) "$source" > "$def" ;;
    *) sed -f "$cases_dir/$damage" "$source" > "$def" ;;
  esac
  if [ "$damage" != none ] && cmp -s "$source" "$def"; then
    miss "the damage changed nothing"
    continue
  fi

  # CHECK
  timeout "${CHECK_TIMEOUT:-300}" $python checks/vt_share.py --level "$level" --folder "$out" --def "$def" \
    $VT_ARGS < /dev/null > "$out/check.log" 2>&1
  status=$?
  result=$expected
  [ "$expected" = UNREAD ] && result=FAIL
  line=$(awk -v prefix="$result $item:" 'index($0, prefix) == 1' "$out/check.log" | head -n 1)
  if ! grep -qE '^(PASS|FAIL): ' "$out/check.log"; then
    miss "no summary line, see $out/check.log"
  elif [ -z "$line" ]; then
    miss "no '$result $item' line, see $out/check.log"
  elif [ "$result" = FAIL ] && [ "$status" -eq 0 ]; then
    miss "check exited 0: $line"
  elif [ "$expected" = FAIL ] && echo "$line" | grep -q 'cannot measure'; then
    miss "the damage was not measured: $line"
  elif [ "$expected" = UNREAD ] && ! echo "$line" | grep -q 'cannot measure'; then
    miss "read a file it should refuse: $line"
  else
    echo "ok   $name ($level): $line"
  fi
done < "$cases_dir/cases.txt"

echo "$((total - misses)) of $total cases as expected"
[ "$total" -gt 0 ] && [ "$misses" -eq 0 ]
