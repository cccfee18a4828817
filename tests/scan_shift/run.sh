#!/usr/bin/env bash
# scan shift through every chain of a gate-level ifs netlist, in Icarus Verilog so that an
# unknown at scan_out is seen; single thread
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$repo/build/gatesim/scan_shift
netlist=$repo/build/flow/ifs/final.v
odb=""
self_test=0

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      netlist=$2
      shift 2
      ;;
    --odb)
      odb=$2
      shift 2
      ;;
    --self-test)
      self_test=1
      shift
      ;;
    *)
      echo "usage: run.sh [--netlist FILE.v | --odb FILE.odb] [--self-test]" >&2
      exit 2
      ;;
  esac
done

mkdir -p "$build"
models=("$repo"/tb/models/*.sv)

# a database is written out as Verilog first
if [ -n "$odb" ]; then
  if [ ! -f "$odb" ]; then
    echo "FAIL, no database $odb"
    exit 1
  fi
  netlist=$build/netlist.v
  NETLIST_ODB=$odb NETLIST_OUT=$netlist openroad -exit -no_init -threads 4 \
    "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { cat "$build/write_netlist.log"; echo "FAIL, netlist not written from $odb"; exit 1; }
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL, no netlist $netlist"
  exit 1
fi

# traces the chains of $2 into $work and, unless $3 is trace, shifts a pattern through them;
# every stage runs so that a bad netlist reports all it can
check() {
  local name=$1
  local source=$2
  local stages=${3:-all}
  local work=$build/$name
  local failed=0
  local start=$SECONDS

  mkdir -p "$work"
  python3 "$here/cell_models.py" --netlist "$source" --output "$work/cells.v" > "$work/cells.log" \
    || { cat "$work/cells.log"; echo "$name: cell models not generated"; return 1; }

  python3 "$here/chains.py" trace --netlist "$source" --models "$work/cells.v" "${models[@]}" \
    --json "$work/chains.json" > "$work/trace.log" 2>&1 || failed=1
  grep -v '^trace: chain ' "$work/trace.log" | sed "s/^/$name /"
  if [ ! -s "$work/chains.json" ]; then
    echo "$name: no chains traced"
    return 1
  fi
  if [ "$stages" = trace ]; then
    return $failed
  fi

  # twice the longest chain, so that every chain is checked over at least its own length
  local cycles
  cycles=$(python3 -c "import json, sys; chains = json.load(open(sys.argv[1]))['chains']; \
print(2 * max([chain['flops'] for chain in chains if chain] + [1]))" "$work/chains.json")

  if ! iverilog -g2012 -s tb_scan_shift -o "$work/shift.vvp" "$here/tb_scan_shift.sv" \
      "$work/cells.v" "${models[@]}" "$source" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "$name: compile failed"
    return 1
  fi
  vvp -n "$work/shift.vvp" "+cycles=$cycles" > "$work/shift.log" 2>&1 || true
  if ! grep -q "^shift: done, $cycles cycles" "$work/shift.log"; then
    tail -5 "$work/shift.log"
    echo "$name: simulation did not finish"
    return 1
  fi
  python3 "$here/chains.py" compare --json "$work/chains.json" --log "$work/shift.log" \
    > "$work/compare.log" 2>&1 || failed=1
  sed "s/^/$name /" "$work/compare.log"
  echo "$name: $cycles shift cycles, $((SECONDS - start)) s"
  return $failed
}

if [ $self_test = 0 ]; then
  echo "netlist $netlist"
  if check main "$netlist"; then
    echo "PASS"
  else
    echo "FAIL"
    exit 1
  fi
  exit 0
fi

# self-test on two bad copies: scan inputs of two flops of the longest chain swapped, which
# the trace must see, and one clock gate's test enable tied low, which the shift must see
check main "$netlist" trace > "$build/self_test_trace.log" \
  || { cat "$build/self_test_trace.log"; echo "FAIL, self-test: the good netlist does not trace"; exit 1; }
for fault in swap gate; do
  python3 "$here/chains.py" break --fault $fault --netlist "$netlist" \
    --models "$build/main/cells.v" "${models[@]}" --json "$build/main/chains.json" \
    --output "$build/bad_$fault.v"
done

if check bad_swap "$build/bad_swap.v" trace; then
  echo "FAIL, self-test: swapped scan inputs passed the trace"
  exit 1
fi
grep -q "^trace: FAIL .* scan flops on no chain" "$build/bad_swap/trace.log" \
  || { echo "FAIL, self-test: the swapped copy failed without flops left off a chain"; exit 1; }

if check bad_gate "$build/bad_gate.v"; then
  echo "FAIL, self-test: a closed clock gate passed"
  exit 1
fi
grep -q "^chain [0-9]*: .* FAIL" "$build/bad_gate/compare.log" \
  || { echo "FAIL, self-test: the closed clock gate was not seen in the shift"; exit 1; }
echo "PASS, self-test: both bad copies fail"
