#!/bin/bash
# Synthesis (ORFS's canonicalize and Yosys steps) in a scratch folder at one
# fixed path, under an environment that is the same at every checkout.
#
# Yosys 0.69 orders some of its objects by memory address. Its heap layout
# follows the length of every string that it reads from its arguments and
# environment, so the same canonical RTLIL synthesized to other net names on
# the lane adders' kept prefix wires when only a path's length changed, or a
# variable was added to the environment (doc/spec.rst, Flow: repeatable
# build). The step therefore sees only fixed strings: its inputs are copied to
# SCRATCH (of flow/config.mk only the sections that the netlist's stamp
# counts, since every exported variable is a string in Yosys's environment),
# ORFS's make runs under env -i with a fixed variable list, one Yosys thread
# and one core, and the results are copied back. A lock keeps two builds on
# one machine from sharing the folder.
#
# usage: synthesize.sh RTL_DIR FLOW_DIR OUTPUT_DIR VERT_TAPS DONT_USE_CELLS
# (FLOW_DIR holds config.mk and constraints/)
set -euo pipefail

rtl_dir=$1
flow_dir=$2
output=$3
vert_taps=$4
dont_use=$5
scratch=/tmp/prestwick-ifs-synth
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$output"
exec 9>"$scratch.lock"
flock 9

rm -rf "$scratch"
mkdir -p "$scratch/flow" "$scratch/rtl"
cp "$rtl_dir"/*.sv "$scratch/rtl/"
# only the sections that the netlist's stamp counts (the Makefile's
# netlist_inputs), so that no other variable reaches Yosys's environment
python3 -c "import sys; sys.path.insert(0, sys.argv[1]); import stamp; \
print(stamp.config_sections(sys.argv[2], {'design', 'libraries', 'synthesis'}))" \
  "$flow_dir" "$flow_dir/config.mk" > "$scratch/flow/config.mk"
cp -r "$flow_dir/constraints" "$scratch/flow/"

work=$scratch/orfs
results=$work/results/asap7/ifs/vt$vert_taps
logs=$work/logs/asap7/ifs/vt$vert_taps
reports=$work/reports/asap7/ifs/vt$vert_taps

# the variable list is fixed; PYTHON_EXE only where the machine sets it
python_exe=()
if [ -n "${PYTHON_EXE:-}" ]; then
  python_exe=("PYTHON_EXE=$PYTHON_EXE")
fi
cd "$scratch"
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$scratch" LANG=C LC_ALL=C \
  YOSYS_MAX_THREADS=1 FLOW_HOME="$flow_home" "${python_exe[@]}" \
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$scratch/flow/config.mk" \
  WORK_HOME="$work" FLOW_VARIANT="vt$vert_taps" VERT_TAPS="$vert_taps" \
  RTL_DIR="$scratch/rtl" NUM_CORES=1 "DONT_USE_CELLS=$dont_use" \
  do-yosys-canonicalize do-yosys

cp "$results/1_1_yosys_canonicalize.rtlil" "$results/1_2_yosys.v" "$output/"
cp "$reports/synth_stat.txt" "$reports/synth_check.txt" "$output/"
cp "$logs/1_1_yosys_canonicalize.log" "$logs/1_2_yosys.log" "$output/"
rm -rf "$scratch"
