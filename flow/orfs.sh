#!/bin/bash
# ORFS's make for the layout stages, with every path that the tools see the
# same at every checkout, and an environment that is the same at every
# checkout and for every user.
#
# OpenROAD's results followed the checkout's path. Global placement's
# initial solve read another residual from its first iteration on when only
# the length of the checkout's path changed; with paths of one length but
# other characters it still read another from the third iteration on, and
# the databases written before it held some lists in another order (their
# DEFs were equal). At one path and environment every stage repeated
# exactly, at one thread as at eight (doc/spec.rst, Flow stages, Repeatable
# build). So flow/ and the RTL are mirrored into SCRATCH, a folder of this
# checkout, which holds ORFS's work folder too, and make runs in a private
# mount namespace in which SCRATCH is mounted at one fixed path, under env -i
# with a fixed variable list. The tools see that path only; the mount is
# gone when make ends, and two builds on one machine each see their own.
# This needs the right to create a mount namespace (root, as on the build
# machine); without it the script stops.
#
# usage: orfs.sh SCRATCH FIXED PROJECT_DIR RTL_DIR [make arguments]
# Paths handed to the tools in the make arguments lie under FIXED.
set -euo pipefail

scratch=$1
fixed=$2
project=$3
rtl_dir=$4
shift 4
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

mkdir -p "$fixed"
python_exe=()
if [ -n "${PYTHON_EXE:-}" ]; then
  python_exe=("PYTHON_EXE=$PYTHON_EXE")
fi
cd /
exec unshare --mount --propagation private \
  env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$fixed/home" LANG=C LC_ALL=C \
  FLOW_HOME="$flow_home" "${python_exe[@]}" \
  /bin/sh -c 'mount --bind "$0" "$1" || { echo "orfs.sh: cannot mount $0 at $1" >&2; exit 1; }; shift; exec "$@"' \
  "$scratch" "$fixed" \
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$fixed/flow/config.mk" \
  WORK_HOME="$fixed/orfs" RTL_DIR="$fixed/rtl" "$@"
