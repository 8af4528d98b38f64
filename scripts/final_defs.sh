#!/usr/bin/env bash
# Compares the final DEF of each named release with the release run's
# usage: final_defs.sh HASHES BUILD THREADS RELEASE...
set -u

hashes=$1
build=$2
threads=$3
shift 3
recorded_threads=8

if [ ! -r "$hashes" ]; then
  echo "final DEFs: no list $hashes"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "final DEFs: no release named"
  exit 1
fi

# The recorded DEFs repeat only at the thread count they were built with
if [ "$threads" != "$recorded_threads" ]; then
  echo "final DEFs not compared: the recorded DEFs were built with $recorded_threads threads, this build with $threads"
  exit 0
fi

failed=0
for release in "$@"; do
  line=$(awk -v r="$release" '$1 == r' "$hashes")
  if [ -z "$line" ]; then
    echo "final DEF of $release: not in $hashes"
    failed=1
    continue
  fi
  read -r _ expected path <<< "$line"
  if [ ! -f "$build/$path" ]; then
    echo "final DEF of $release: $build/$path missing"
    failed=1
    continue
  fi
  actual=$(sha256sum "$build/$path" | cut -d' ' -f1)
  if [ "$actual" = "$expected" ]; then
    echo "final DEF of $release equals the release run's (${expected:0:8})"
  else
    echo "final DEF of $release differs: ${actual:0:8}, release run ${expected:0:8}"
    failed=1
  fi
done
exit $failed
