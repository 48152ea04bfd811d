#!/bin/sh
# Each line of cases.txt: case, level, the expected result (FAIL for a damaged
# copy, UNREAD for one the check cannot read, PASS for a control), the damage
# and the check's item. Every damaged copy starts from the level's netlist.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/scan/cases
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
  eval "source=\${SCAN_NETLIST_$level:-}"
  if [ -z "$source" ] || [ ! -f "$source" ]; then
    miss "no stitched netlist of $level"
    continue
  fi
  block_lefs=""
  extra=""
  if [ "$level" = xfb_top ]; then
    for lef in $BLOCK_LEFS; do
      block_lefs="$block_lefs --lef $lef"
    done
    extra="--partition-ports"
  fi

  # DAMAGE
  if ! $python "$cases_dir/damage.py" --netlist "$source" --out "$out/netlist.v" $CELL_LEFS $block_lefs \
      $(echo "$damage" | tr ',' ' ') > "$out/damage.log" 2>&1; then
    miss "damage failed, see $out/damage.log"
    continue
  fi
  if cmp -s "$source" "$out/netlist.v"; then
    miss "the damage changed nothing"
    continue
  fi

  # CHECK
  if [ -n "$extra" ]; then
    timeout "${CHECK_TIMEOUT:-300}" $python checks/scan_flush.py --simulator "$SIM_RUN" --level "$level" \
      --netlist "$out/netlist.v" --targets "checks/targets/$level.tcl" --work "$out/work" \
      $SCAN_ARGS $block_lefs --partition-ports "$SCAN_PARTITION_PORTS" < /dev/null > "$out/check.log" 2>&1
  else
    timeout "${CHECK_TIMEOUT:-300}" $python checks/scan_flush.py --simulator "$SIM_RUN" --level "$level" \
      --netlist "$out/netlist.v" --targets "checks/targets/$level.tcl" --work "$out/work" \
      $SCAN_ARGS < /dev/null > "$out/check.log" 2>&1
  fi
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
