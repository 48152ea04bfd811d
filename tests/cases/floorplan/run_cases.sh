#!/bin/sh
set -u
cases_dir=$(dirname "$0")
build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
platform_dir=${PLATFORM_DIR:?PLATFORM_DIR is not set}
. "$cases_dir/../lib.sh"
cases_start "$build/checks/cases"

# Each line: case, level, the expected result (FAIL for a damaged copy, PASS
# for a control) and the check's item.
while read -r name level expected item; do
  case "$name" in
    ''|\#*) continue ;;
  esac
  new_case "$name" "$level"
  source_def=$build/$level/pnr/4_detail_place.def
  block_lefs=""
  if [ "$level" = xfb_top ]; then
    block_lefs="$build/xfb_slice/pnr/xfb_slice.lef $build/xfb_packer/pnr/xfb_packer.lef"
  fi
  if [ ! -f "$source_def" ]; then
    miss "no placed design $source_def"
    continue
  fi

  # DAMAGE
  def=$source_def
  settings=flow/$level.tcl
  original=$source_def
  damaged=$out/damaged.def
  if [ -f "$cases_dir/$name.sed" ]; then
    sed -f "$cases_dir/$name.sed" "$source_def" > "$damaged" || { miss "sed failed"; continue; }
    def=$damaged
  elif [ -f "$cases_dir/$name.settings.sed" ]; then
    damaged=$out/settings.tcl
    original=$settings
    sed -f "$cases_dir/$name.settings.sed" "$settings" > "$damaged" || { miss "sed failed"; continue; }
    settings=$damaged
  elif [ -f "$cases_dir/$name.tcl" ]; then
    if ! LEVEL=$level DEF=$source_def OUT=$damaged CASE=$cases_dir/$name.tcl PLATFORM_DIR=$platform_dir \
        BLOCK_LEFS="$block_lefs" "$openroad" -no_init -exit "$cases_dir/damage.tcl" < /dev/null > "$out/damage.log" 2>&1 \
        || [ ! -s "$damaged" ]; then
      miss "damage script failed, see $out/damage.log"
      continue
    fi
    def=$damaged
  else
    miss "no damage script"
    continue
  fi
  if cmp -s "$original" "$damaged"; then
    miss "the damage changed nothing"
    continue
  fi

  # CHECK
  LEVEL=$level DEF=$def SETTINGS=$settings PLATFORM_DIR=$platform_dir BLOCK_LEFS="$block_lefs" \
    timeout "${CHECK_TIMEOUT:-300}" "$openroad" -no_init -exit checks/floorplan.tcl < /dev/null > "$out/check.log" 2>&1
  status=$?
  line=$(awk -v prefix="$expected $item:" 'index($0, prefix) == 1' "$out/check.log" | head -n 1)
  if [ -z "$line" ]; then
    miss "no '$expected $item' line, see $out/check.log"
  elif [ "$expected" = FAIL ] && [ "$status" -eq 0 ]; then
    miss "check exited 0: $line"
  elif echo "$line" | grep -q 'cannot measure'; then
    miss "the damage was not measured: $line"
  else
    echo "ok   $label: $line"
  fi
done < "$cases_dir/cases.txt"

cases_end
