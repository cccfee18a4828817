#!/usr/bin/env bash
# four-state reset check of ifs in Icarus Verilog, single thread
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/xcheck
rtl=$repo/rtl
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

# compiles the bench against the RTL in $2 and runs both power-up cases, collects the signals
# seen unknown in $unknowns, and fails on any finding or on a run that did not finish
unknowns=""

check() {
  local name=$1
  local source=$2
  local work=$build/run_$name
  local failed=0
  local start=$SECONDS

  mkdir -p "$work"
  if ! iverilog -g2012 -s tb_reset_xcheck -o "$work/xcheck.vvp" \
      "$here/tb_reset_xcheck.sv" "$here/ICGx2_ASAP7_75t_L.sv" \
      "$repo"/tb/models/*.sv "$source"/*.sv > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "$name: compile failed"
    return 1
  fi

  for variant in joint own_minimum; do
    local log=$work/$variant.log
    vvp -n "$work/xcheck.vvp" "+$variant" > "$log" 2>&1 || true
    sed -n "s/^xcheck: fail: /$name $variant: /p" "$log"
    # assertions in the RTL report through vvp
    grep -A1 '^ERROR' "$log" | sed "s/^/$name $variant: /" || true
    unknowns+=$(sed -n 's/^xcheck: fail: unknown \(.*\) at [0-9.]* ns.*/\1/p' "$log")$'\n'
    if grep -q '^ERROR' "$log" || ! grep -q '^xcheck: result PASS' "$log"; then
      failed=1
      echo "$name $variant: $(sed -n 's/^xcheck: result //p' "$log" | grep . || echo "no result, see $log")"
    else
      echo "$name $variant: $(grep '^xcheck: [0-9]* clock gates' "$log" | sed 's/^xcheck: //')," \
        "$(grep '^xcheck: result' "$log" | sed 's/^xcheck: result //')"
    fi
  done
  echo "$name: $((SECONDS - start)) s"
  unknowns=$(printf '%s\n' "$unknowns" \
    | sed -e '/^$/d' -e 's/^gate enable tb_reset_xcheck\.dut\.\(.*\)\.gate\.latch_q$/gate enable of \1/' \
    | sort -u | paste -sd, - | sed 's/,/, /g')
  return $failed
}

if [ $self_test = 0 ]; then
  name=$(basename "$rtl")
  if check "$name" "$rtl"; then
    echo "PASS"
  else
    echo "FAIL${unknowns:+, unknown: $unknowns}"
    exit 1
  fi
  exit 0
fi

# self-test on a copy of the RTL whose clock gates stay closed during reset, which can also be
# made by hand and checked again with --rtl:
#   mkdir -p build/xcheck/bad && cp rtl/*.sv build/xcheck/bad/
#   sed -i 's/\.ENA *(gate_enable | rst)/.ENA (gate_enable)/' build/xcheck/bad/ifs_clock_gate.sv
#   tests/reset_xcheck/run.sh --rtl build/xcheck/bad
bad=$build/bad
rm -rf "$bad"
mkdir -p "$bad"
cp "$rtl"/*.sv "$bad"/
sed -i 's/\.ENA *(gate_enable | rst)/.ENA (gate_enable)/' "$bad/ifs_clock_gate.sv"
if cmp -s "$rtl/ifs_clock_gate.sv" "$bad/ifs_clock_gate.sv"; then
  echo "FAIL, self-test: the gate enable in ifs_clock_gate.sv no longer matches the edit"
  exit 1
fi

if check bad "$bad"; then
  echo "FAIL, self-test: the check passed RTL whose clock gates stay closed during reset"
  exit 1
fi
if [ -z "$unknowns" ]; then
  echo "FAIL, self-test: the bad copy failed without naming an unknown signal"
  exit 1
fi
echo "PASS, self-test: the bad copy fails with unknown: $unknowns"
