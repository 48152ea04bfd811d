#!/bin/sh
# Each line of cases.txt: case, the expected result (FAIL for a patched RTL
# copy, UNREAD for one the check cannot read), the patch and the check's item.
# The patches act on a copy of rtl/ under the build folder.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/reset/cases
mkdir -p "$work"

total=0
misses=0
miss() {
  echo "MISS $name: $1"
  misses=$((misses + 1))
}

while read -r name expected patch item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  total=$((total + 1))
  out=$work/$name
  rm -rf "$out"
  mkdir -p "$out"

  timeout "${CHECK_TIMEOUT:-300}" $python checks/reset_check.py --simulator "$SIM_RUN" --work "$out/work" \
    --patch "$cases_dir/$patch" $RESET_ARGS < /dev/null > "$out/check.log" 2>&1
  status=$?
  result=$expected
  [ "$expected" = UNREAD ] && result=FAIL
  line=$(awk -v prefix="$result $item:" 'index($0, prefix) == 1' "$out/check.log" | head -n 1)
  if ! grep -qE '^(PASS|FAIL): ' "$out/check.log"; then
    miss "no summary line, see $out/check.log"
  elif [ -z "$line" ]; then
    miss "no '$result $item' line, see $out/check.log"
  elif [ "$status" -eq 0 ]; then
    miss "check exited 0: $line"
  elif [ "$expected" = FAIL ] && echo "$line" | grep -q 'cannot measure'; then
    miss "the damage was not measured: $line"
  elif [ "$expected" = UNREAD ] && ! echo "$line" | grep -q 'cannot measure'; then
    miss "read sources it should refuse: $line"
  else
    echo "ok   $name: $line"
  fi
done < "$cases_dir/cases.txt"

echo "$((total - misses)) of $total cases as expected"
[ "$total" -gt 0 ] && [ "$misses" -eq 0 ]
