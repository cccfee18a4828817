#!/usr/bin/env bash
# equivalence of the revised lane, engine, sequencer and reference read with release 1.0
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/equivalence
rtl=$repo/rtl
release=13d8114
vert_taps=${VERT_TAPS:-4}
self_test=0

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

for tool in git yosys sby yices-smt2 yosys-abc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

case $vert_taps in
  2|4|8) ;;
  *)
    echo "FAIL: VERT_TAPS must be 2, 4 or 8, not $vert_taps"
    exit 1
    ;;
esac

# release 1.0 sources from git
mkdir -p "$build/gold"
for file in ifs_horizontal_lane.sv ifs_vertical_engine.sv ifs_sequencer.sv ifs_reference_read.sv; do
  if ! git -C "$repo" show "$release:rtl/$file" > "$build/gold/$file"; then
    echo "FAIL: rtl/$file of release 1.0 ($release) not found"
    exit 1
  fi
done

# The last failure of a check is left in $failure, and every check counts
# in $passed or $failed.
failure=""
passed=0
failed=0

fail() {
  failure="$2: $3"
  failed=$((failed + 1))
  echo "$1 $failure"
}

# release 1.0's copy of module $2 renamed gold_$2 into folder $1
gold_copy() {
  sed "s/^module $2 /module gold_$2 /" "$build/gold/$2.sv" > "$1/gold_$2.sv"
  grep -q "^module gold_$2 " "$1/gold_$2.sv"
}

# Runs the proof $3 (an .sby file, task $4) staged in folder $2 and reports
# it under check $1 with the assertion that failed and its trace.
prove() {
  local name=$1
  local work=$2
  local config=$3
  local task=$4
  local unit=${config%.sby}
  local start=$SECONDS

  (cd "$work" && timeout 700 sby -f -j 3 "$config" $task > sby.log 2>&1) || true
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/sby.log")
  if [ "$status" != PASS ]; then
    local where
    local kind="fails at step"
    where=$(sed -n 's/.*failed assertion .* at \([a-z_.]*\):\([0-9]*\)\..* step \([0-9]*\)$/\1 \2 \3/p' \
      "$work/sby.log" | head -1)
    if [ -z "$where" ]; then
      kind="fails the induction step"
      where=$(sed -n 's/.*failed assertion .* at \([a-z_.]*\):\([0-9]*\)\.[-0-9.]*$/\1 \2/p' \
        "$work/sby.log" | head -1)
    fi
    if [ -z "$where" ]; then
      fail "$name" "$unit" "${status:-no result} in $((SECONDS - start)) s, see $work/sby.log"
      return 1
    fi

    local file line step
    read -r file line step <<< "$where"
    local text
    if [ "$file" = registers.svh ]; then
      text="register $(awk -v n="$line" 'NR <= n && /^  \/\/ / { name = $2 } NR == n { print name }' \
        "$work/$file")"
    else
      text=$(sed -n "${line}p" "$work/$file" | sed -e 's/^ *assert (//' -e 's/);$//')
    fi
    local trace
    trace=$(sed -n 's/.*counterexample trace[^:]*: \(.*\)/\1/p' "$work/sby.log" | tail -1)
    fail "$name" "$unit" "${status:-no result}, $text $kind${step:+ $step}, trace $work/$trace"
    return 1
  fi

  passed=$((passed + 1))
  local method
  method=$(sed -n 's/.*summary: successful proof by \(.*\)\./\1/p' "$work/sby.log")
  if [ -z "$method" ]; then
    method=$(sed -n 's/.*summary: engine_[0-9]* (\(.*\)) returned PASS.*/\1/p' "$work/sby.log" | head -1)
  fi
  local assertions
  assertions=$(cat "$work"/*_miter.sv "$work"/registers.svh 2> /dev/null | grep -c 'assert (' || true)
  echo "$name $unit: proved by ${method:-sby}, $assertions assert statements, $((SECONDS - start)) s"
}

# The lane of release 1.0 holds the window as pixels and the revised lane as
# Booth digits, so their registers differ and the lane is proved as a
# sequence: the samples are equal once a window has been written.
lane() {
  local name=$1
  local source=$2
  local work=$build/$name/lane

  rm -rf "$work"
  mkdir -p "$work"
  if ! gold_copy "$work" ifs_horizontal_lane; then
    fail "$name" lane "no module ifs_horizontal_lane in release 1.0"
    return 1
  fi
  cp "$source/ifs_horizontal_lane.sv" "$here/lane_miter.sv" "$here/lane.sby" "$work/"
  prove "$name" "$work" lane.sby ""
}

# Proves the outputs and the registers of the engine in $2 equal to those of
# release 1.0 at every cycle, with the source pixels held from the cycle
# before each residual write.
engine() {
  local name=$1
  local source=$2
  local work=$build/$name/engine

  rm -rf "$work"
  mkdir -p "$work"
  if ! gold_copy "$work" ifs_vertical_engine; then
    fail "$name" engine "no module ifs_vertical_engine in release 1.0"
    return 1
  fi
  cp "$source/ifs_vertical_engine.sv" "$here/engine_miter.sv" "$here/engine.sby" "$work/"

  # registers of the same name, from the elaborated miter
  : > "$work/registers.svh"
  if ! (cd "$work" && yosys -q -l registers.log -p "read_slang -I . --top engine_miter \
      -G VERT_TAPS=$vert_taps gold_ifs_vertical_engine.sv ifs_vertical_engine.sv engine_miter.sv; \
      write_json registers.json" > /dev/null 2>&1); then
    fail "$name" engine "the miter does not elaborate, see $work/registers.log"
    return 1
  fi
  if ! python3 "$here/registers.py" pairs "$work/registers.json" engine_miter "$work/registers.svh" \
      gold_engine,gate_engine > "$work/registers.txt"; then
    sed "s/^/$name engine: /" "$work/registers.txt"
    fail "$name" engine "registers of the same name differ in shape"
    return 1
  fi
  sed "s/^/$name engine: /" "$work/registers.txt"

  prove "$name" "$work" engine.sby "vt$vert_taps"
}

# Proves the outputs of the sequencer and the reference read in $2 equal to
# those of release 1.0 at every cycle from reset.
sequencer() {
  local name=$1
  local source=$2
  local work=$build/$name/sequencer

  rm -rf "$work"
  mkdir -p "$work"
  for unit in ifs_sequencer ifs_reference_read; do
    if ! gold_copy "$work" $unit; then
      fail "$name" sequencer "no module $unit in release 1.0"
      return 1
    fi
    cp "$source/$unit.sv" "$work/"
  done
  cp "$here/sequencer_miter.sv" "$here/sequencer.sby" "$work/"

  # Release 1.0 takes the window error at X+N+4 > 79, one column and row
  # early. Its copy gets the interface manual's limit, the one change that
  # the revised sequencer makes on purpose, and each line must match once.
  local axis
  for axis in x y; do
    local line="  assign head_${axis}_end = {1'b0, head_${axis}} + {2'd0, head_n} + 8'd"
    if [ "$(grep -cxF "${line}4;" "$work/gold_ifs_sequencer.sv")" != 1 ]; then
      fail "$name" sequencer "no single head_${axis}_end line in release 1.0 to patch"
      return 1
    fi
    sed -i "s/^\(  assign head_${axis}_end = .*\) + 8'd4;\$/\1 + 8'd3;/" "$work/gold_ifs_sequencer.sv"
    if [ "$(grep -cxF "${line}3;" "$work/gold_ifs_sequencer.sv")" != 1 ]; then
      fail "$name" sequencer "the window limit of release 1.0 was not patched"
      return 1
    fi
  done

  # registers of the same name, from the elaborated miter
  : > "$work/registers.svh"
  if ! (cd "$work" && yosys -q -l registers.log -p "read_slang -I . --top sequencer_miter \
      -G VERT_TAPS=$vert_taps gold_ifs_sequencer.sv gold_ifs_reference_read.sv ifs_sequencer.sv \
      ifs_reference_read.sv sequencer_miter.sv; write_json registers.json" > /dev/null 2>&1); then
    fail "$name" sequencer "the miter does not elaborate, see $work/registers.log"
    return 1
  fi
  # The reference read's copies are compared with the gold's copy 0 once
  # reset has set them, the unreset offsets once a read has loaded them, and
  # the segment pixels from the first segment after reset.
  if ! python3 "$here/registers.py" pairs "$work/registers.json" sequencer_miter "$work/registers.svh" \
      gold_sequencer,gate_sequencer gold_read,gate_read \
      --copies read_valid=started --copies pair_valid=started --copies seg_valid=started \
      --copies pair_offset/4=offset_written --when seg_pixels=pixels_written > "$work/registers.txt"; then
    sed "s/^/$name sequencer: /" "$work/registers.txt"
    fail "$name" sequencer "registers of the same name differ in shape"
    return 1
  fi
  sed "s/^/$name sequencer: /" "$work/registers.txt"

  prove "$name" "$work" sequencer.sby "vt$vert_taps"
}

# Every proof against the RTL in $2, or up to the first failure with --first.
check() {
  local name=$1
  local source=$2
  local first=${3:-}

  engine "$name" "$source" || [ -z "$first" ] || return 1
  lane "$name" "$source" || [ -z "$first" ] || return 1
  sequencer "$name" "$source" || [ -z "$first" ] || return 1
  [ "$failed" = 0 ]
}

if [ $self_test = 0 ]; then
  start=$SECONDS
  name=$(basename "$rtl")
  check "$name" "$rtl" || true
  echo "equivalence: $passed passed, $failed failed ($((SECONDS - start)) s)"
  if [ "$failed" = 0 ]; then
    echo "PASS"
  else
    echo "FAIL"
    exit 1
  fi
  exit 0
fi

# self-test: broken copies of the revised RTL, each of which must fail with its own message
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
  failure=""
  failed=0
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

# source - 256 in place of source - 255 when the prediction clips high
bad_copy engine_constant
edit_copy engine_constant ifs_vertical_engine.sv \
  $'assign source_high = {1\'b0, source} + 9\'d257;' \
  $'assign source_high = {1\'b0, source} + 9\'d256;'
expect_fail engine_constant "engine: FAIL, .*\(residual\|res_row\).* fails"

# the folded add without its carry in, one half of the +2
bad_copy engine_carry_in
edit_copy engine_carry_in ifs_vertical_engine.sv \
  $'assign folded = {fold_sum, 1\'b1} + {fold_carry, 1\'b1};' \
  $'assign folded = {fold_sum, 1\'b1} + {fold_carry, 1\'b0};'
expect_fail engine_carry_in "engine: FAIL, .*\(residual\|res_row\).* fails"

# the high clip taken from total[20] alone
bad_copy engine_clip
edit_copy engine_clip ifs_vertical_engine.sv \
  $': (|total[20:19]) ? source_high' \
  $': total[20] ? source_high'
expect_fail engine_clip "engine: FAIL, .*\(residual\|res_row\).* fails"

# bit 0 of the local source copy never loaded
bad_copy engine_source_bit
edit_copy engine_source_bit ifs_vertical_engine.sv \
  $'source_local <= src_pixels;' \
  $'source_local <= {src_pixels[32*SP-1:1], 1\'b0};'
expect_fail engine_source_bit "engine: FAIL, gate_engine.source_local == src_pixels fails at step"

# The prefix node of bit 12 at distance 8 loses the group below it. The node
# of bit 17 at distance 16 would not do: bits 1:0 of the final rows never
# generate a carry, since the carry row's bit 1 comes from bit 0 of a sum row
# and two carry rows.
bad_copy lane_carry
edit_copy lane_carry ifs_horizontal_lane.sv \
  $'| (prefix_propagate[l-1][i] & prefix_generate[l-1][i-DISTANCE]);' \
  $'| (prefix_propagate[l-1][i] & prefix_generate[l-1][i-DISTANCE]\n                                        & (i != 12 || l != 4));'
expect_fail lane_carry "lane: FAIL, gold_sample == gate_sample fails at step"

# the strip row added without its low bit
bad_copy read_tag
edit_copy read_tag ifs_reference_read.sv \
  $'assign row = ref_rd_row0 + {1\'b0, ref_rd_tag[5:0]};' \
  $'assign row = ref_rd_row0 + {1\'b0, ref_rd_tag[5:1], 1\'b0};'
expect_fail read_tag "sequencer: FAIL, .*\(sram_rd_addr\|gate_read.row\).* fails at step"

if [ $status = 0 ]; then
  echo "PASS, self-test"
else
  echo "FAIL, self-test"
fi
exit $status
