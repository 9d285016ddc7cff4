#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
outputs=()
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "-o" ]; then
    outputs+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
if [ $# -lt 2 ]; then
  echo "usage: stage.sh STAMP [-o OUTPUT]... [INPUT]... -- COMMAND [ARGUMENT]..." >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input for $stamp" >&2
    exit 1
  fi
done

# The stamp holds a digest of the inputs' content and of the command line, so new file dates alone never
# make a stage run again.
digest=$(
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf '%s\n' "$@"
)
digest=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .stamp)
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=no
done
if [ "$current" = yes ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp" "${outputs[@]}"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "stage.sh: $name did not write $output" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
seconds=$(( $(date +%s) - start ))
echo "$name $seconds" >> "$(dirname "$stamp")/stage_times.txt"
echo "$name: done in $seconds s"
