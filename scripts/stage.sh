#!/bin/bash
# Content-keyed stage runner
#
# Usage: stage.sh KEYFILE COMMAND -- INPUT...
# The stage runs when the hash of its inputs' contents (and of the command)
# differs from the one stored in KEYFILE.
set -euo pipefail

key_file=$1
command=$2
shift 3

# Hash the command and every input file's content, in a fixed order
key=$( {
  echo "$command"
  for input in "$@"; do
    if [ -f "$input" ]; then
      echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"
    else
      echo "$input missing"
    fi
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage $(basename "$key_file" .key): up to date"
  exit 0
fi

echo "stage $(basename "$key_file" .key): running"
mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
start=$(date +%s)
bash -c "$command"
echo "$key" > "$key_file"
echo "stage $(basename "$key_file" .key): done in $(( $(date +%s) - start )) s"
