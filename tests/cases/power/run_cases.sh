#!/bin/sh
# Each line of cases.txt: case, the expected result (PASS, FAIL for a damaged
# copy, UNREAD for one the check cannot read), the damage, the check's item
# with + for spaces, and text that the item's line must hold. Every case
# copies the partitions' runs from build/power and the top from top/.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
partitions=$(echo "$POWER_PARTITIONS" | tr ',' ' ' | sed -E 's/:[0-9]+//g')
. "$cases_dir/../lib.sh"
cases_start "$build/cases/power"

while read -r name expected damage item text; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name"
  item=$(echo "$item" | tr '+' ' ')

  # COPIES OF THE RUNS
  # The large instance lists are linked, and the damage replaces a link
  # before it writes.
  for load in idle full; do
    for level in $partitions; do
      source=$build/power/$load/$level
      if [ ! -f "$source/report.json" ] || [ ! -f "$source/power/instances.tsv" ]; then
        miss "no $load run of $level in $build/power"
        continue 3
      fi
      mkdir -p "$out/$load/$level/power"
      cp "$source/report.json" "$out/$load/$level/"
      ln -s "$(cd "$source/power" && pwd)/instances.tsv" "$out/$load/$level/power/instances.tsv"
    done
    mkdir -p "$out/$load/xfb_top/power"
    cp "$cases_dir/top/$load/report.json" "$out/$load/xfb_top/"
    cp "$cases_dir/top/$load/power/instances.tsv" "$out/$load/xfb_top/power/"
  done

  # DAMAGE
  if [ "$damage" != none ] && ! $python "$cases_dir/damage.py" --case "$out" "$damage" > "$out/damage.log" 2>&1; then
    miss "damage failed, see $out/damage.log"
    continue
  fi

  # CHECK
  timeout "${CHECK_TIMEOUT:-300}" $python checks/power_share.py --idle "$out/idle" --full "$out/full" \
    --top xfb_top --partitions "$POWER_PARTITIONS" --macros "$POWER_MACROS" --limit "$POWER_LIMIT" \
    --idle-workload "$POWER_IDLE_WORKLOAD" --full-workload "$POWER_FULL_WORKLOAD" < /dev/null > "$out/check.log" 2>&1
  judge "$expected" "$item" "$out/check.log" $? "$text"
done < "$cases_dir/cases.txt"

cases_end
