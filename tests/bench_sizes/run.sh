#!/usr/bin/env bash
# the testbench's workload and random runs at other VERT_TAPS sizes, in Verilator as the
# sign-off bench runs it; every run goes ahead and the script fails at the end if one failed
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/bench_sizes
threads=2
sizes=("$@")
if [ ${#sizes[@]} = 0 ]; then
  sizes=(2 4 8)
fi
runs=("+test=workload" "+test=random +seed=1" "+test=random +seed=2")

cd "$repo"
mkdir -p "$build"

# sources and clock from design.json
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the clock gate cell that the RTL instantiates, modelled from Liberty
cat rtl/*.sv > "$build/rtl_cells.sv"
python3 tests/scan_shift/cell_models.py --netlist "$build/rtl_cells.sv" --output "$build/cells.v" \
  > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; echo "bench-sizes: FAIL, no cell models"; exit 1; }

failed=0
summary=()
for size in "${sizes[@]}"; do
  work=$build/vt$size
  rm -rf "$work"
  mkdir -p "$work"

  if ! verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      "-DIFS_VERT_TAPS=$size" --top-module ifs_tb "${sources[@]}" "$build/cells.v" tb/models/*.sv \
      --Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
    tail -5 "$work/build.log"
    for args in "${runs[@]}"; do
      summary+=("$(printf '%-3s %-22s %-5s %-6s %s' "$size" "${args//+/}" FAIL - "not built, see $work/build.log")")
    done
    failed=1
    continue
  fi

  number=0
  for args in "${runs[@]}"; do
    number=$((number + 1))
    log=$work/run$number.log
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/sim" $args "+period_ns=$period" > "$log" 2>&1
    status=$?
    cycles=$(sed -n 's/^FIGURE block16_cycles \([0-9]*\)$/\1/p' "$log" | head -1)
    reason=$(sed -n 's/^BENCH FAIL //p' "$log" | head -1)

    # a pass needs BENCH PASS, a clean exit and no error from Verilator
    if [ $status = 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL\|%Error" "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=1
      if [ -z "$reason" ]; then
        reason="exit status $status, $(grep -m1 "%Error" "$log" || echo "no BENCH PASS")"
      fi
    fi
    summary+=("$(printf '%-3s %-22s %-5s %-6s %s' "$size" "${args//+/}" $verdict "${cycles:--}" "$reason")")
    echo "VERT_TAPS $size, ${args//+/}: $verdict, see $log"
  done
done

echo
printf '%-3s %-22s %-5s %-6s %s\n' VT run bench cycles "first failure"
printf '%s\n' "${summary[@]}"
if [ $failed = 1 ]; then
  echo "bench-sizes: FAIL"
  exit 1
fi
echo "bench-sizes: PASS"
