#!/bin/bash
# ORFS's make for the layout stages, with every path that the tools see under
# SCRATCH, a folder whose name has the same length at every checkout, and an
# environment that is the same at every checkout and for every user.
#
# Global placement's initial solve read another residual from its first
# iteration on (and placed elsewhere) when only the checkout's path, and so
# the length of the strings in OpenROAD's arguments and environment, changed;
# at one path and environment it repeated exactly, at eight threads too
# (doc/spec.rst, Flow: repeatable build). The tools' heap layout follows those
# lengths, and the solver's vectorized sums follow its alignment. So flow/
# and the RTL are mirrored into SCRATCH, ORFS's work folder lies there, and
# make runs under env -i with a fixed variable list. The name of SCRATCH
# differs between checkouts only in a hash of fixed length.
#
# usage: orfs.sh SCRATCH PROJECT_DIR RTL_DIR [make arguments]
set -euo pipefail

scratch=$1
project=$2
rtl_dir=$3
shift 3
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$scratch/home"
(
  flock 9
  for pair in "$project/flow:flow" "$rtl_dir:rtl"; do
    source=${pair%:*}
    target=$scratch/${pair##*:}
    if ! diff -rq "$source" "$target" > /dev/null 2>&1; then
      rm -rf "$target.new"
      cp -r "$source" "$target.new"
      rm -rf "$target"
      mv "$target.new" "$target"
    fi
  done
) 9> "$scratch/mirror.lock"

python_exe=()
if [ -n "${PYTHON_EXE:-}" ]; then
  python_exe=("PYTHON_EXE=$PYTHON_EXE")
fi
cd /
exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$scratch/home" LANG=C LC_ALL=C \
  FLOW_HOME="$flow_home" "${python_exe[@]}" \
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$scratch/flow/config.mk" \
  WORK_HOME="$scratch/orfs" RTL_DIR="$scratch/rtl" "$@"
