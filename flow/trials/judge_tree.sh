#!/bin/bash
# Trial, not part of the flow: the tables by which a tree-stage trial is
# judged (doc/spec.rst, Clock plan for release 1.5), written to OUT_DIR:
#   stages.log   stage table at SS with placement parasitics, and the
#                predicted sign-off spread by the plan's rule (predict below)
#   tree.log     insertion delay and levels by gate group (tree_table.tcl)
#   power.log    the clock tree's cells by kind with their power at TT
#   hold.log     the tree stage's hold buffers by start and end (hold_table)
# usage: flow/trials/judge_tree.sh BUILD_DIR OUT_DIR [CTS_LOG]
# BUILD_DIR is a build/flow/vt4 folder with cts.odb, dplace.odb and the
# stage's log cts.log (or the log given as CTS_LOG). The schedule's variables
# are read from flow/config.mk unless set in the environment.
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 BUILD_DIR OUT_DIR [CTS_LOG]" >&2
  exit 2
fi
build=$(cd "$1" && pwd)
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
cts_log=${3:-$build/cts.log}
for file in "$build/cts.odb" "$build/dplace.odb" "$cts_log"; do
  test -s "$file" || { echo "judge_tree: missing $file" >&2; exit 1; }
done
config() {
  sed -n "s/^export $1 ?*= *//p" "$root/flow/config.mk" | head -1
}
export CLOCK_SCHEDULE=${CLOCK_SCHEDULE-$(config CLOCK_SCHEDULE)}
export CLOCK_SCHEDULE_STREAM=${CLOCK_SCHEDULE_STREAM-$(config CLOCK_SCHEDULE_STREAM)}
export CLOCK_SCHEDULE_STREAM_PORTS=${CLOCK_SCHEDULE_STREAM_PORTS-$(config CLOCK_SCHEDULE_STREAM_PORTS)}
run() {
  CHECK_ODB=$build/cts.odb CHECK_SPEF=estimate CHECK_SDC=$root/flow/constraints/ifs.sdc \
    CHECK_CORNER=$1 CHECK_MODE=func openroad -exit -no_init -no_splash -threads 2 "$2" > "$out/$3" 2>&1
}
run SS "$root/flow/checks/stage_slack.tcl" stages.log &
run SS "$root/flow/trials/tree_table.tcl" tree.log &
run TT "$root/flow/trials/clock_power.tcl" power.log &
HOLD_LOG=$cts_log HOLD_SINCE=$build/dplace.odb IFS_INPUT_HOLD_MARGIN=0 run FF "$root/flow/trials/hold_table.tcl" hold.log &
wait
python3 "$root/flow/trials/predict_spread.py" "$out/stages.log" | tee -a "$out/stages.log"
grep -h "^clock_power\|^kind\|^[a-z].*[0-9]\.[0-9]*$" "$out/power.log" | tail -n 16
grep -h "total$\|hold buffers found" "$out/hold.log" | head -3
