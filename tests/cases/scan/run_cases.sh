#!/bin/sh
# Each line of cases.txt: case, level, the expected result (FAIL for a damaged
# copy, UNREAD for one the check cannot read, PASS for a control), the damage
# and the check's item. Every damaged copy starts from the level's netlist.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/scan/cases"

while read -r name level expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name" "$level"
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
  judge "$expected" "$item" "$out/check.log" $?
done < "$cases_dir/cases.txt"

cases_end
