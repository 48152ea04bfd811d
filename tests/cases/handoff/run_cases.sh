#!/bin/sh
# Each line of cases.txt: case, the mode that the check is told, the expected
# result (FAIL for a damaged copy, UNREAD for one the timer cannot read, PASS
# for the delivered file), the damage and the check's item. The delivered
# file, its mode and the check's other arguments come from the environment
# as check-handoff-cases sets it.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/handoff/cases
mkdir -p "$work"

total=0
misses=0
miss() {
  echo "MISS $name: $1"
  misses=$((misses + 1))
}

while read -r name mode expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  total=$((total + 1))
  out=$work/$name
  rm -rf "$out"
  mkdir -p "$out"
  case "$mode" in
    same) mode=$MODE ;;
    other) if [ "$MODE" = func ]; then mode=shift; else mode=func; fi ;;
  esac

  # DAMAGE
  sdc=$out/damaged.sdc
  case "$damage" in
    none) cp "$SDC" "$sdc" ;;
    truncate) head -c $(($(wc -c < "$SDC") / 2)) "$SDC" > "$sdc" ;;
    *) sed -f "$cases_dir/$damage" "$SDC" > "$sdc" ;;
  esac
  if [ "$damage" != none ] && cmp -s "$SDC" "$sdc"; then
    miss "the damage changed nothing"
    continue
  fi

  # CHECK
  eval timeout "${CHECK_TIMEOUT:-1200}" $python checks/handoff_sdc.py --sdc "$sdc" --mode "$mode" \
    --work "$out/work" $CHECK_ARGS < /dev/null > "$out/check.log" 2>&1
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
  elif [ "$result" = PASS ] && [ "$status" -ne 0 ]; then
    miss "check exited $status: $(grep -m 1 '^FAIL' "$out/check.log")"
  elif [ "$expected" = FAIL ] && echo "$line" | grep -q 'cannot measure'; then
    miss "the damage was not measured: $line"
  elif [ "$expected" = UNREAD ] && ! echo "$line" | grep -q 'cannot measure'; then
    miss "read a file it should refuse: $line"
  else
    echo "ok   $name: $line"
  fi
done < "$cases_dir/cases.txt"

echo "$((total - misses)) of $total cases as expected"
[ "$total" -gt 0 ] && [ "$misses" -eq 0 ]
