#!/bin/sh
# Runs the slice's global placement stage on damaged inputs; each must fail
# with its expected message.
set -u
BUILD=${BUILD:-build}
level=xfb_slice
source_dir=$BUILD/$level/pnr
here=tests/cases/flow
failures=0

run_stage() {
  case_dir=$1
  sdc=$2
  LEVEL=$level FLOW_DIR=flow PLATFORM_DIR=$PLATFORM_DIR PNR_DIR=$case_dir THREADS=${THREADS:-4} \
  NETLIST=$BUILD/$level/synth/synth.v SDC=$sdc BLOCK_LEFS= \
  $PNR flow/global_place.tcl > $case_dir/global_place.log 2>&1
  status=$?
  if grep -qE '^\[WARNING STA-[0-9]+\] .* not found' $case_dir/global_place.log; then
    echo "a constraint matches nothing" >> $case_dir/global_place.log
    status=1
  fi
  return $status
}

check_case() {
  name=$1
  expected=$2
  case_dir=$3
  if run_stage $case_dir ${4:-constraints/$level.sdc}; then
    echo "MISS $name: the stage passed"
    failures=$((failures + 1))
  elif grep -q "$expected" $case_dir/global_place.log; then
    echo "CAUGHT $name: $expected"
  else
    echo "MISS $name: failed without '$expected'"
    tail -n 5 $case_dir/global_place.log
    failures=$((failures + 1))
  fi
}

test -f $source_dir/2_pdn.odb || { echo "MISS: $source_dir/2_pdn.odb is missing"; exit 1; }

# Constraints
dir=$BUILD/cases/flow/unmatched
mkdir -p $dir/reports
cp $source_dir/2_pdn.odb $dir/
{ cat constraints/$level.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $dir/bad.sdc
check_case unmatched "a constraint matches nothing" $dir $dir/bad.sdc

dir=$BUILD/cases/flow/unconstrained
mkdir -p $dir/reports
cp $source_dir/2_pdn.odb $dir/
grep -v 'set_output_delay' constraints/$level.sdc > $dir/bad.sdc
check_case unconstrained "check_setup reports gaps" $dir $dir/bad.sdc

# Database: the stage checks alone, on a damaged copy of the floorplan
for damage in macro:overlap supply:is_unconnected; do
  name=${damage%%:*}
  expected=$(echo ${damage#*:} | tr '_' ' ')
  dir=$BUILD/cases/flow/$name
  mkdir -p $dir/reports
  if LEVEL=$level FLOW_DIR=flow PLATFORM_DIR=$PLATFORM_DIR PNR_DIR=$dir THREADS=${THREADS:-4} \
     SDC=constraints/$level.sdc SOURCE_DB=$source_dir/2_pdn.odb \
     $PNR $here/damage_$name.tcl > $dir/damage.log 2>&1; then
    echo "MISS $name: the stage checks passed"
    failures=$((failures + 1))
  elif grep -q "$expected" $dir/damage.log; then
    echo "CAUGHT $name: $expected"
  else
    echo "MISS $name: failed without '$expected'"
    tail -n 5 $dir/damage.log
    failures=$((failures + 1))
  fi
done

echo "flow cases: $failures missed"
test $failures -eq 0
