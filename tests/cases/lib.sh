# Shared by the case runners: each sources this file, starts with
# cases_start, opens each case with new_case, damages a copy, runs its check
# and judges its log with judge (or its own rules), and ends with cases_end.
# A case that cannot be set up or judged is a miss, never a pass.

# cases_start FOLDER: the work folder of this runner's cases
cases_start() {
  work=$1
  mkdir -p "$work"
  total=0
  misses=0
}

miss() {
  echo "MISS $label: $1"
  misses=$((misses + 1))
}

# new_case NAME [LEVEL]: an empty folder for the case, in out
new_case() {
  label=$1
  [ -n "${2:-}" ] && label="$1 ($2)"
  total=$((total + 1))
  out=$work/$1
  rm -rf "$out"
  mkdir -p "$out"
}

# copy_damage SOURCE DAMAGED DAMAGE: none copies, truncate keeps the first
# half, anything else is a sed script in the runner's folder. Fails, as a
# miss, where a damage leaves the copy as it was.
copy_damage() {
  case "$3" in
    none) cp "$1" "$2" ;;
    truncate) head -c $(($(wc -c < "$1") / 2)) "$1" > "$2" ;;
    *) sed -f "$cases_dir/$3" "$1" > "$2" ;;
  esac
  if [ "$3" != none ] && cmp -s "$1" "$2"; then
    miss "the damage changed nothing"
    return 1
  fi
}

# judge EXPECTED ITEM LOG STATUS [TEXT]: the check's log must end in a
# summary and hold the item's line with the expected result (FAIL for
# UNREAD), a failure must exit non-zero, a damaged copy must be measured and
# an unreadable one refused. TEXT, where given, must stand in the item's line.
# With PASS_EXIT=1 a passing control must also exit 0.
judge() {
  expected=$1
  item=$2
  log=$3
  status=$4
  text=${5:-}
  result=$expected
  [ "$expected" = UNREAD ] && result=FAIL
  line=$(awk -v prefix="$result $item:" 'index($0, prefix) == 1' "$log" | head -n 1)
  if ! grep -qE '^(PASS|FAIL): ' "$log"; then
    miss "no summary line, see $log"
  elif [ -z "$line" ]; then
    miss "no '$result $item' line, see $log"
  elif [ -n "$text" ] && ! echo "$line" | grep -qF -- "$text"; then
    miss "no '$text' in: $line"
  elif [ "$result" = FAIL ] && [ "$status" -eq 0 ]; then
    miss "check exited 0: $line"
  elif [ "$result" = PASS ] && [ "${PASS_EXIT:-0}" = 1 ] && [ "$status" -ne 0 ]; then
    miss "check exited $status: $(grep -m 1 '^FAIL' "$log")"
  elif [ "$expected" = FAIL ] && echo "$line" | grep -q 'cannot measure'; then
    miss "the damage was not measured: $line"
  elif [ "$expected" = UNREAD ] && ! echo "$line" | grep -q 'cannot measure'; then
    miss "read a file it should refuse: $line"
  else
    echo "ok   $label: $line"
  fi
}

cases_end() {
  echo "$((total - misses)) of $total cases as expected"
  [ "$total" -gt 0 ] && [ "$misses" -eq 0 ]
}
