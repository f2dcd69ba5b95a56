#!/bin/bash
set -u
netlist=$1
spef=$2
sdc_dir=$3
check_dir=$4
constraints=${5:-constraints}
modes=${HANDOFF_MODES:-func shift}
tolerance=${SLACK_TOLERANCE:-1.0}
reference=${SIGNOFF_TIMING:-runs/signoff_timing.csv}
session="${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2"

for file in "$netlist" "$spef"; do
  [ -f "$file" ] || { echo "handoff-sdc: no $file"; exit 1; }
done
mkdir -p "$sdc_dir" "$check_dir"
rm -f "$sdc_dir"/*.sdc "$check_dir"/*.txt "$check_dir"/*.resolved "$check_dir"/*.log "$check_dir"/*.endpoints

# TIMING SESSIONS
# One fresh session a corner, the two corners side by side on two threads each.
# $1 mode, $2 signoff or handoff, $3 SDC at the slow corner, $4 at the fast one
time_corners() {
  local mode=$1 kind=$2 status=0 pids=() corner
  local -A sdc=([slow]=$3 [fast]=$4)
  for corner in slow fast; do
    local resolved=""
    [ "$kind" = signoff ] && resolved=$check_dir/${mode}_$corner.resolved
    PORT_CORNER=$corner PORT_SDC=${sdc[$corner]} PORT_NETLIST=$netlist PORT_SPEF=$spef PORT_THREADS=2 \
      PORT_SLACKS=$check_dir/${kind}_${mode}_$corner.txt PORT_RESOLVED=$resolved \
      PORT_SUMMARY=$check_dir/${kind}_${mode}_$corner.endpoints \
      $session scripts/port_slacks.tcl > "$check_dir/${kind}_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || status=1; done
  if [ $status -ne 0 ]; then
    for corner in slow fast; do
      grep -E '^(FAIL|Error|\[ERROR)' "$check_dir/${kind}_${mode}_$corner.log" | head -5
    done
    echo "handoff-sdc: a $kind session of mode $mode failed, see $check_dir"
    exit 1
  fi
}

for mode in $modes; do
  [ -f "$constraints/$mode.sdc" ] || { echo "handoff-sdc: no $constraints/$mode.sdc"; exit 1; }
  echo "handoff-sdc: $mode under the sign-off SDC"
  time_corners "$mode" signoff "$constraints/$mode.sdc" "$constraints/$mode.sdc"

  tclsh scripts/handoff_sdc.tcl "$mode" "$constraints/$mode.sdc" "$check_dir" "$sdc_dir" || exit 1

  # One SDC for the mode, or one for each corner.
  single=$sdc_dir/zamora_slm_$mode.sdc
  if [ -f "$single" ]; then
    time_corners "$mode" handoff "$single" "$single"
  else
    time_corners "$mode" handoff "$sdc_dir/zamora_slm_${mode}_slow.sdc" "$sdc_dir/zamora_slm_${mode}_fast.sdc"
  fi
done

# READ-BACK
tclsh scripts/handoff_compare.tcl "$check_dir" "$sdc_dir" "$tolerance" "$modes" "" "$reference" | tee "$check_dir/compare.txt"
exit "${PIPESTATUS[0]}"
