#!/usr/bin/env bash
set -uo pipefail

name=$1
build=$2
top=$3
shift 3

plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  plusargs+=("$1")
  shift
done
shift

mkdir -p "$build"
image=$build/$name.vvp
log=$build/$name.log
rm -f "$image" "$log"

if ! iverilog -g2012 -o "$image" -s "$top" "$@" > "$log" 2>&1; then
  cat "$log"
  echo "FAIL $name: the bench did not compile"
  exit 1
fi

timeout 300 vvp -n "$image" "${plusargs[@]}" >> "$log" 2>&1
status=$?
grep -v '\$finish called' "$log" | tail -n 20

verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  echo "FAIL $name: the simulation ended with status $status and no verdict"
  exit 1
fi
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
