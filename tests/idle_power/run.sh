#!/usr/bin/env bash
# idle against full-load standard-cell power from the bench's workload run on the gate-level
# netlist: Verilator for the activity (4 threads to build), OpenSTA at the typical corner
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/gatesim/idle_power
netlist=$repo/build/flow/ifs/final.v
odb=$repo/build/flow/ifs/final.odb
spef=$repo/build/flow/ifs/final.spef
sdc=$repo/flow/constraints/ifs.sdc
clock_tree=1
limit=15
self_test=0

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --ideal-clock) clock_tree=0; shift ;;
    --self-test) self_test=1; shift ;;
    *)
      echo "usage: run.sh [--netlist V] [--odb ODB] [--spef SPEF|none] [--sdc SDC] [--ideal-clock] [--self-test]" >&2
      exit 2
      ;;
  esac
done

# without a SPEF the parasitics are estimated from placement
if [ "$spef" = none ]; then
  spef=""
fi
for input in "$netlist" "$odb" "$sdc" ${spef:+"$spef"}; do
  if [ ! -f "$input" ]; then
    echo "FAIL, missing input $input"
    exit 1
  fi
done
mkdir -p "$build"
start=$SECONDS

# simulation model, rebuilt only when a source changes
python3 "$repo/tests/scan_shift/cell_models.py" --netlist "$netlist" --output "$build/cells.v.new" \
  > "$build/cells.log" || { cat "$build/cells.log"; echo "FAIL, cell models not generated"; exit 1; }
cmp -s "$build/cells.v.new" "$build/cells.v" || mv "$build/cells.v.new" "$build/cells.v"
rm -f "$build/cells.v.new"
sources=("$here/tb_idle_power.sv" "$repo/tb/ifs_tb.sv" "$repo"/tb/models/*.sv "$build/cells.v" "$netlist")
stamp=$( (verilator --version; sha256sum "${sources[@]}") | sha256sum | cut -d' ' -f1)
if [ ! -x "$build/obj/sim" ] || [ "$(cat "$build/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$build/obj"
  if ! verilator --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_idle_power "${sources[@]}" --Mdir "$build/obj" -o sim > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL, simulation model not built"
    exit 1
  fi
  echo "$stamp" > "$build/obj/stamp"
fi

# the whole workload once for the windows, which the bench must pass
cd "$repo"
"$build/obj/sim" +test=workload +period_ns=0.889 > "$build/bench.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$build/bench.log"; then
  grep -i "error\|fail" "$build/bench.log" | head -5 || true
  echo "FAIL, the workload run on the netlist did not pass, see $build/bench.log"
  exit 1
fi
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$build/bench.log")
  if [ "$(printf '%s\n' "$value" | grep -c .)" != 1 ]; then
    echo "FAIL, no single FIGURE $1 in $build/bench.log" >&2
    exit 1
  fi
  echo "$value"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "windows: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# one run per window, dumped from the window's start
for window in "load $load_start $load_end" "idle $idle_start $idle_end"; do
  read -r name from to <<< "$window"
  "$build/obj/sim" +test=workload +period_ns=0.889 "+vcd=$build/${name}_run.vcd" \
    "+dump_from_ns=$from" "+dump_to_ns=$((to + 2))" > "$build/${name}_run.log" 2>&1 || true
  python3 "$here/cut_vcd.py" --vcd "$build/${name}_run.vcd" --start-ns "$from" --end-ns "$to" \
    --output "$build/$name.vcd" || { echo "FAIL, $name window not cut"; exit 1; }
  rm -f "$build/${name}_run.vcd"
done

# the self-test gives the load window as the idle one
idle_vcd=$build/idle.vcd
if [ $self_test = 1 ]; then
  idle_vcd=$build/load.vcd
fi

POWER_ODB=$odb POWER_SDC=$sdc POWER_SPEF=$spef POWER_CLOCK_TREE=$clock_tree \
POWER_SCOPE=tb_idle_power/bench/dut POWER_WORK=$build \
POWER_WINDOWS="load $build/load.vcd idle $idle_vcd" \
  openroad -exit -no_init -threads 4 "$here/power.tcl" > "$build/power.log" 2>&1 \
  || { grep -i "error" "$build/power.log" | head -5; echo "FAIL, power analysis failed, see $build/power.log"; exit 1; }

verdict=0
python3 - "$build/power.log" "$limit" > "$build/verdict.txt" <<'EOF' || verdict=$?
import re
import sys

pattern = re.compile(r"^power: (load|idle) total (\S+) W, macros (\S+) W \((\d+)\), standard cells (\S+) W,"
                     r" vcd pins (\d+), unannotated (\d+)$")
figures = {}
for line in open(sys.argv[1]):
    if line.startswith("power: "):
        match = pattern.match(line.rstrip("\n"))
        if not match:
            print(f"FAIL, unparsed line: {line.strip()}")
            sys.exit(1)
        figures[match.group(1)] = match
if set(figures) != {"load", "idle"}:
    print("FAIL, the power log lacks a window")
    sys.exit(1)

for name in ("load", "idle"):
    match = figures[name]
    pins = int(match.group(6))
    unannotated = int(match.group(7))
    share = pins / (pins + unannotated) if pins + unannotated else 0.0
    print(f"{name}: total {float(match.group(2)) * 1e3:.3f} mW, macros {float(match.group(3)) * 1e3:.3f} mW"
          f" ({match.group(4)}), standard cells {float(match.group(5)) * 1e3:.3f} mW,"
          f" {pins} pins from the VCD ({100 * share:.1f}%)")
    # pins left out of the VCD would take default activities
    if share < 0.9:
        print(f"FAIL, only {100 * share:.1f}% of the pins of the {name} window are annotated")
        sys.exit(1)

load = float(figures["load"].group(5))
idle = float(figures["idle"].group(5))
if load <= 0:
    print("FAIL, no standard-cell power under load")
    sys.exit(1)
ratio = 100 * idle / load
limit = float(sys.argv[2])
print(f"idle/load standard-cell power {ratio:.1f}% (limit {limit:.0f}%)")
sys.exit(0 if ratio <= limit else 3)
EOF
cat "$build/verdict.txt"
echo "idle_power: $((SECONDS - start)) s"

# the same window twice must come out at exactly 100%
if [ $self_test = 1 ]; then
  if [ $verdict = 3 ] && grep -q "^idle/load standard-cell power 100.0%" "$build/verdict.txt"; then
    echo "PASS, self-test: the load window given as the idle one fails"
    exit 0
  fi
  echo "FAIL, self-test: the load window given as the idle one did not fail on the ratio"
  exit 1
fi
if [ $verdict = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
