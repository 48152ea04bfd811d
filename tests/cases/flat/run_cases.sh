#!/bin/sh
# Each line of cases.txt: case, the checks (none for the inputs alone), mode
# and corner of the session, the expected result, the damage and the check's
# item. MEASURED takes the undamaged figure of the item, WORSE asks for a
# failure with a figure worse than that one, UNREAD for a file the check
# cannot read. The inputs come from the environment as check-flat-cases sets
# it.
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
python=${PYTHON:-python3}
. "$cases_dir/../lib.sh"
cases_start "$build/cases/flat"
rm -f "$work"/*.control

# The item's figure: setup and hold WNS, or the skew
figure() {
  sed -nE "s/^(PASS|FAIL) $1: (WNS )?(-?[0-9]+\.[0-9]+) ps.*/\3/p" "$2" | head -n 1
}

while read -r name checks mode corner expected damage item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name"

  # DAMAGE
  extra=""
  case "$damage" in
    none) ;;
    sdc:*)
      sed -f "$cases_dir/${damage#sdc:}" "$FLAT_SDC" > "$out/damaged.sdc"
      if cmp -s "$FLAT_SDC" "$out/damaged.sdc"; then miss "the damage changed nothing"; continue; fi
      extra="FLAT_SDC=$out/damaged.sdc"
      ;;
    spef:missing) extra="FLAT_SLICE_SPEF=$out/final.spef" ;;
    spef:packer) extra="FLAT_SLICE_SPEF=$FLAT_PACKER_SPEF" ;;
    spef:truncate)
      head -c $(($(wc -c < "$FLAT_SLICE_SPEF") / 2)) "$FLAT_SLICE_SPEF" > "$out/final.spef"
      extra="FLAT_SLICE_SPEF=$out/final.spef"
      ;;
    clock:*)
      if ! $python "$cases_dir/delay_clock.py" --netlist "$FLAT_TOP_NETLIST" --out "$out/damaged.v" \
        --instance "${damage#clock:}" > "$out/damage.log" 2>&1; then
        miss "damage failed, see $out/damage.log"
        continue
      fi
      extra="FLAT_TOP_NETLIST=$out/damaged.v"
      ;;
    limit:*) extra="FLAT_SKEW_LIMIT=${damage#limit:}" ;;
    *) miss "unknown damage $damage"; continue ;;
  esac

  # CHECK
  env $extra FLAT_CHECKS="$checks" FLAT_MODE="$mode" FLAT_CORNER="$corner" $FLAT_RUN < /dev/null > "$out/check.log" 2>&1
  status=$?
  result=$expected
  case "$expected" in
    UNREAD|WORSE) result=FAIL ;;
    MEASURED) result="(PASS|FAIL)" ;;
  esac
  line=$(grep -E "^$result $item:" "$out/check.log" | head -n 1)
  value=$(figure "$item" "$out/check.log")
  if ! grep -qE '^(PASS|FAIL): ' "$out/check.log"; then
    miss "no summary line, see $out/check.log"
  elif [ -z "$line" ]; then
    miss "no '$result $item' line, see $out/check.log"
  elif [ "$expected" != MEASURED ] && [ "$expected" != PASS ] && [ "$status" -eq 0 ]; then
    miss "check exited 0: $line"
  elif [ "$expected" = UNREAD ] && ! echo "$line" | grep -q 'cannot measure'; then
    miss "read a file it should refuse: $line"
  elif [ "$expected" != UNREAD ] && echo "$line" | grep -q 'cannot measure'; then
    miss "the case was not measured: $line"
  elif [ "$expected" = MEASURED ] && [ -z "$value" ]; then
    miss "no figure for $item: $line"
  elif [ "$expected" = WORSE ] && ! awk -v item="$item" -v damaged="$value" -v control="$(cat "$work/$item.control" 2>/dev/null)" \
      'BEGIN { if (damaged == "" || control == "") exit 1; exit !(item == "skew" ? damaged > control : damaged < control) }'; then
    miss "figure $value is no worse than the undamaged $(cat "$work/$item.control" 2>/dev/null): $line"
  else
    [ "$expected" = MEASURED ] && echo "$value" > "$work/$item.control"
    echo "ok   $label: $line"
  fi
done < "$cases_dir/cases.txt"

cases_end
