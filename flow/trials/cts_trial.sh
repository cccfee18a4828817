#!/bin/bash
# Trial, not part of the flow: the tree stage (ORFS 4_1_cts with the
# project's hooks) on a detailed placement, as FLOW_VARIANT VARIANT under
# build/orfs, four threads. Usage:
#   flow/trials/cts_trial.sh VARIANT DPLACE_DIR [VAR=VALUE ...]
# DPLACE_DIR holds dplace.odb and dplace.sdc (build/flow/vt4 of a run); the
# VAR=VALUE pairs go into the environment of the stage, for example
# CLOCK_TB_TRUNK_LEVEL=3 (flow/clock_tree.tcl). The log is
# build/trials/VARIANT.log and ends with the make's exit status.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 VARIANT DPLACE_DIR [VAR=VALUE ...]" >&2
  exit 2
fi
variant=$1
dplace=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
for file in dplace.odb dplace.sdc; do
  test -s "$dplace/$file" || { echo "cts_trial: missing $dplace/$file" >&2; exit 1; }
done
results=$root/build/orfs/results/asap7/ifs/$variant
mkdir -p "$results" "$root/build/orfs/logs/asap7/ifs/$variant" \
  "$root/build/orfs/reports/asap7/ifs/$variant" "$root/build/orfs/objects/asap7/ifs/$variant" \
  "$root/build/trials"
cp "$dplace/dplace.odb" "$results/3_place.odb"
cp "$dplace/dplace.sdc" "$results/3_place.sdc"
log=$root/build/trials/$variant.log
env "$@" make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/build/orfs" FLOW_VARIANT="$variant" VERT_TAPS=4 RTL_DIR="$root/rtl" NUM_CORES=4 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' do-4_1_cts do-4_cts > "$log" 2>&1
status=$?
echo "exit $status" >> "$log"
exit $status
