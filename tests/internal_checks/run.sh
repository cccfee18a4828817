#!/usr/bin/env bash
# clock-gate closing rules, the decision unit's totals rule, equal register copies, the
# configuration address, and the residual, lane sum and window row against release 1.0's
# arithmetic, checked inside ifs on every bench run
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/internal
rtl=$repo/rtl
self_test=0
threads=${THREADS:-3}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl=$(cd "$2" && pwd)
      shift 2
      ;;
    --self-test)
      self_test=1
      shift
      ;;
    *)
      echo "usage: run.sh [--rtl DIR] [--self-test]" >&2
      exit 2
      ;;
  esac
done

# the bench's runs and RTL file order as design.json gives them
cd "$repo"
design() {
  python3 -c "import json; design = json.load(open('design.json')); $1"
}
mapfile -t runs < <(design '[print(a) for a in design["bench"]["plusargs"]]')

# The extremes jobs also run alone here, since the datapath checker's coverage
# bins are judged on that case by name. The bench's run "edges" holds them too.
runs+=("+test=extremes")
mapfile -t rtl_files < <(design '[print(f.split("/")[-1]) for f in design["files"]]')
period=$(design 'print(design["clocks"][0]["period_ns"])')

# builds the bench with the checks against the RTL in $2, then runs every run, or stops at
# the first failure with --first; the last failure is left in $failure
failure=""

check() {
  local name=$1
  local source=$2
  local first=${3:-}
  local work=$build/$name
  local failed=0
  local sources=()

  for file in "${rtl_files[@]}"; do
    sources+=("$source/$file")
  done
  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module ifs_tb -j "$threads" \
      -O1 --Mdir "$work/obj" -o bench \
      "$here/ICGx2_ASAP7_75t_L.sv" "$repo"/tb/models/*.sv "${sources[@]}" \
      "$repo/tb/ifs_tb.sv" "$here/ifs_internal_checks.sv" "$here/ifs_copy_checks.sv" \
      "$here/ifs_datapath_checks.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$name: build failed"
    failure="build failed"
    return 1
  fi

  for run in "${runs[@]}"; do
    local label=${run//+/}
    label=${label// /,}
    local log=$work/$label.log
    timeout 300 "$work/obj/bench" $run "+period_ns=$period" > "$log" 2>&1 || true
    if grep -q '^BENCH FAIL\|%Error\|Assertion failed' "$log" || ! grep -q '^BENCH PASS' "$log"; then
      failed=1
      failure=$(grep -m1 '^BENCH FAIL\|%Error' "$log" || echo "no BENCH PASS, see $log")
      echo "$name $label: $failure"
      if [ -n "$first" ]; then
        return 1
      fi
    else
      echo "$name $label: pass, $(sed -n 's/^internal: most idle cycles before an open edge, and the limit: //p' "$log")"
      sed -n 's/^internal: \(totals\|[0-9]* copy groups\|cfg_addr\|residual\|lane sum\|window row\)/\1/p' "$log" \
        | sed "s/^/$name $label: /"
    fi
  done
  return $failed
}

if [ $self_test = 0 ]; then
  if check "$(basename "$rtl")" "$rtl"; then
    echo "PASS"
  else
    echo "FAIL"
    exit 1
  fi
  exit 0
fi

# self-test: a bad copy of the RTL for each rule, each of which must fail with its own message
bad_copy() {
  rm -rf "$build/copies/$1"
  mkdir -p "$build/copies/$1"
  cp "$rtl"/*.sv "$build/copies/$1"/
}

edit_copy() {
  OLD=$3 NEW=$4 python3 - "$build/copies/$1/$2" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
old, new = os.environ["OLD"], os.environ["NEW"]
if text.count(old) != 1:
    sys.exit(f"{path}: the edit matches {text.count(old)} places")
open(path, "w").write(text.replace(old, new))
EOF
}

status=0
expect_fail() {
  local name=$1
  local expected=$2
  if check "bad_$name" "$build/copies/$name" --first; then
    echo "FAIL, self-test: the check passed the bad copy $name"
    status=1
  elif ! grep -q "$expected" <<< "$failure"; then
    echo "FAIL, self-test: the bad copy $name failed without '$expected'"
    status=1
  else
    echo "PASS, self-test: $name fails with: $failure"
  fi
}

bad_copy decision_test_enable
edit_copy decision_test_enable ifs.sv \
  $'.enable     (gate_decision | gating_control[4]),\n    .test_enable(scan_mode),' \
  $'.enable     (gate_decision | gating_control[4]),\n    .test_enable(~scan_mode),'
expect_fail decision_test_enable "clk_decision open"

bad_copy back_hold_bit4
edit_copy back_hold_bit4 ifs_sequencer.sv \
  $'back_hold <= back_hold - 6\'d1;' \
  $'back_hold <= (back_hold - 6\'d1) | 6\'d16;'
expect_fail back_hold_bit4 "clk_back\[0\] open"

bad_copy window1_gate
edit_copy window1_gate ifs_sequencer.sv \
  $'assign gate_ref[2*w] = ref_busy[w] | (ref_hold[w] != 3\'d0);\n    assign gate_ref[2*w+1] = ref_busy[w] | (ref_hold[w] != 3\'d0);' \
  $'assign gate_ref[2*w] = (ref_busy[w] ^ (w == 1)) | (ref_hold[w] != 3\'d0);\n    assign gate_ref[2*w+1] = (ref_busy[w] ^ (w == 1)) | (ref_hold[w] != 3\'d0);'
expect_fail window1_gate "clk_ref\[2\] open"

# clk_back[2] held open one edge longer than its group, the least that breaks its limit
bad_copy back2_late
edit_copy back2_late ifs.sv \
  $'  for (genvar h = 0; h < 3; h++) begin : g_gate_back' \
  $'  logic back_late = 1\'b0;\n\n  always_ff @(posedge clk) back_late <= gate_back;\n\n  for (genvar h = 0; h < 3; h++) begin : g_gate_back'
edit_copy back2_late ifs.sv \
  $'.enable     (gate_back | gating_control[1+h]),' \
  $'.enable     (gate_back | (back_late & (h == 2)) | gating_control[1+h]),'
expect_fail back2_late "clk_back\[2\] open"

bad_copy front_hold_test
edit_copy front_hold_test ifs_sequencer.sv \
  $'end else if (front_hold != 6\'d0) begin' \
  $'end else if (1\'b0) begin'
expect_fail front_hold_test "clk_front open"

# The decision unit's own assertion reads busy, so busy is also held at 0 here, and the
# repeated totals are seen by this check alone.
bad_copy totals_echo
edit_copy totals_echo ifs_decision.sv \
  $'if (start) begin\n        busy <= 1\'b1;' \
  $'if (start) begin\n        busy <= 1\'b0;'
edit_copy totals_echo ifs.sv \
  $'  ifs_decision u_decision (' \
  $'  logic [7:0] total_echo = 8\'d0;\n\n  always_ff @(posedge clk) total_echo <= {total_echo[6:0], pair_total_valid[0]};\n\n  ifs_decision u_decision ('
edit_copy totals_echo ifs.sv \
  $'.total_valid (pair_total_valid[0]),' \
  $'.total_valid (pair_total_valid[0] | total_echo[7]),'
expect_fail totals_echo "totals arrived"

# read_first[4], the low sum bits of lane 1, registered once more, which the latency
# assertion on copy 0 does not see
bad_copy read_first_late
edit_copy read_first_late ifs_vertical_engine.sv \
  $'  for (genvar c = 0; c < 3 * LANES; c++) begin : g_read_first' \
  $'  logic read_first_late;\n\n  always_ff @(posedge clk) read_first_late <= tap_valid && tap_index[0] == 3\'d0;\n\n  for (genvar c = 0; c < 3 * LANES; c++) begin : g_read_first'
edit_copy read_first_late ifs_vertical_engine.sv \
  $'read_first[c] <= tap_valid && tap_index[0] == 3\'d0;' \
  $'read_first[c] <= (c == 4) ? read_first_late : (tap_valid && tap_index[0] == 3\'d0);'
expect_fail read_first_late "copy 4 of g_pair\[0\].u_engine read_first differs"

# the surviving mutant with the address load condition inverted
bad_copy address_load
edit_copy address_load ifs_ring_node.sv \
  $'if (capture[5]) begin' \
  $'if (!capture[5]) begin'
expect_fail address_load "cfg_addr changed from .* outside a capture cycle"

# spare_valid in eight copies, one more than the checker expects
bad_copy spare_width
edit_copy spare_width ifs_result_queue.sv \
  $'logic [6:0]  spare_valid;' \
  $'logic [7:0]  spare_valid;'
edit_copy spare_width ifs_result_queue.sv \
  $'for (genvar c = 0; c < 7; c++) begin : g_spare_valid' \
  $'for (genvar c = 0; c < 8; c++) begin : g_spare_valid'
expect_fail spare_width "u_result_queue spare_valid reads 8 bits"

# source - 256 for a clipped-high prediction, which the bench's own results miss in five of its
# runs
bad_copy residual_clip
edit_copy residual_clip ifs_vertical_engine.sv \
  $'assign source_high = {1\'b0, source} + 9\'d257;' \
  $'assign source_high = {1\'b0, source} + 9\'d256;'
expect_fail residual_clip "u_engine lane [0-3] residual"

# the lane's fourth prefix level at distance 16 instead of 8, so carries over 9 to 16 bits are lost
bad_copy lane_prefix
edit_copy lane_prefix ifs_horizontal_lane.sv \
  $'localparam int DISTANCE = 1 << (l - 1);' \
  $'localparam int DISTANCE = (l == 4) ? 16 : 1 << (l - 1);'
expect_fail lane_prefix "g_kernel\[[0-2]\] lane sum"

# a pixel pair 011 recoded without its digit of two
bad_copy lane_recode
edit_copy lane_recode ifs_horizontal_lane.sv \
  $'code[4+i] = (triple == 3\'b100) || (triple == 3\'b011);' \
  $'code[4+i] = (triple == 3\'b100);'
expect_fail lane_recode "g_kernel\[[0-2]\] sample .* from its segment"

# the strip row taken with the transpose half, 64 rows off in every second pass
bad_copy row_half
edit_copy row_half ifs_reference_read.sv \
  $'assign row = ref_rd_row0 + {1\'b0, ref_rd_tag[5:0]};' \
  $'assign row = ref_rd_row0 + ref_rd_tag;'
expect_fail row_half "reference read of window row"

if [ $status = 0 ]; then
  echo "PASS, self-test"
else
  echo "FAIL, self-test"
fi
exit $status
