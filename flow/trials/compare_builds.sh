#!/bin/bash
# Trial, not part of the flow: compares two builds of one commit stage by
# stage (doc/spec.rst, Flow stages, Repeatable build). For each database
# the two builds have (pins, place, dplace, cts, grt, route, swap, eco,
# final), it writes a DEF and prints its MD5 in both builds and whether
# they are equal; the netlists (synth.v, final.v) are compared as files and
# the final GDS with its dates zeroed (gds_digest.py). The databases' own
# bytes differ between checkouts, so they are not compared.
# usage: flow/trials/compare_builds.sh BUILD_A BUILD_B OUT_DIR
# where BUILD_X is a build/flow/vt4 folder. Exits 1 if any pair differs or
# a database is in one build only.
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 BUILD_A BUILD_B OUT_DIR" >&2
  exit 2
fi
a=$1
b=$2
out=$3
mkdir -p "$out/a" "$out/b"
status=0
same() {
  if [ "$2" = "$3" ]; then
    echo "compare: $1 equal $2"
  else
    echo "compare: $1 DIFFERS $2 against $3"
    status=1
  fi
}
for file in synth.v final.v final.gds; do
  if [ -f "$a/$file" ] || [ -f "$b/$file" ]; then
    if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
      echo "compare: $file in one build only"
      status=1
      continue
    fi
    if [ "$file" = final.gds ]; then
      # the GDS carries its write time: compared with the dates zeroed
      same "$file" "$(python3 "$(dirname "$0")/gds_digest.py" "$a/$file" | cut -c1-32)" \
        "$(python3 "$(dirname "$0")/gds_digest.py" "$b/$file" | cut -c1-32)"
    else
      same "$file" "$(md5sum < "$a/$file" | cut -c1-32)" "$(md5sum < "$b/$file" | cut -c1-32)"
    fi
  fi
done
script=$out/write_def.tcl
printf 'read_db $::env(CMP_ODB)\nwrite_def $::env(CMP_DEF)\n' > "$script"
for stage in pins place dplace cts grt route swap eco final; do
  if [ ! -f "$a/$stage.odb" ] && [ ! -f "$b/$stage.odb" ]; then
    continue
  fi
  if [ ! -f "$a/$stage.odb" ] || [ ! -f "$b/$stage.odb" ]; then
    echo "compare: $stage.odb in one build only"
    status=1
    continue
  fi
  for side in a b; do
    dir=$a
    [ $side = b ] && dir=$b
    CMP_ODB=$dir/$stage.odb CMP_DEF=$out/$side/$stage.def \
      openroad -exit -no_init -no_splash -threads 1 "$script" > "$out/$side/$stage.log" 2>&1 &
  done
  wait
  for side in a b; do
    if [ ! -s "$out/$side/$stage.def" ]; then
      echo "compare: no DEF written for $stage in build $side"
      status=1
      continue 2
    fi
  done
  same "$stage.def" "$(md5sum < "$out/a/$stage.def" | cut -c1-32)" "$(md5sum < "$out/b/$stage.def" | cut -c1-32)"
done
exit $status
