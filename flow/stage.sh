#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh
# Reruns a flow stage when its inputs' content changes
# ----------------------------------------------------------------------------

set -euo pipefail

# Stamp folder, stage, previous stage or "-", output, inputs, "--", command.
# An input FILE@TITLE stands for the lines under that ruled title only.

stamp_dir=$1
stage=$2
previous=$3
output=$4
shift 4

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

# Lines under one ruled title
section() {
  awk -v title="# $2" '
    /^# -+$/ { rule = 1; next }
    rule && /^# / { inside = ($0 == title); rule = 0; next }
    { rule = 0 }
    inside { print }
  ' "$1"
}

digest() {
  if [ "$previous" != "-" ]; then
    if [ ! -f "$stamp_dir/$previous.hash" ]; then
      echo "stage $stage: stage $previous has not run" >&2
      exit 1
    fi
    cat "$stamp_dir/$previous.hash"
  fi
  for input in "${inputs[@]}"; do
    case "$input" in
      *@*) echo "$input"; section "${input%@*}" "${input#*@}" | sha256sum ;;
      *)   sha256sum "$input" ;;
    esac
  done
  printf '%s\n' "${command[@]}"
}

mkdir -p "$stamp_dir"
hash=$(digest | sha256sum | cut -d' ' -f1)

if [ -f "$stamp_dir/$stage.hash" ] && [ -f "$output" ] \
   && [ "$(cat "$stamp_dir/$stage.hash")" = "$hash" ]; then
  echo "stage $stage: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp_dir/$stage.hash"
"${command[@]}"
if [ ! -f "$output" ]; then
  echo "stage $stage: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp_dir/$stage.hash"
