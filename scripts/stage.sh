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

# Take the level's lock first. A second make in the same build (the top
# pulls in the partitions' stages) waits here and then finds the stage up
# to date, rather than running it over the first.
mkdir -p "$(dirname "$key_file")"
exec 9> "$(dirname "$key_file")/lock"
if ! flock -n 9; then
  echo "stage $(basename "$key_file" .key): waiting for another run in $(dirname "$key_file")"
  flock 9
fi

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

# The flow's stage targets (do-5_3_fillcell do-5_route ...) must run one
# after another. Under make -j the jobserver reached the flow's make, which
# then ran do-5_3_fillcell and do-5_route side by side, and do-5_route
# copied a database not yet written (the clean checkout's top, make -j3
# signoff). The command runs with one job and the command line's settings.
if [ -n "${MAKEFLAGS:-}" ]; then
  overrides=""
  case " $MAKEFLAGS" in
    *" -- "*) overrides=" -- ${MAKEFLAGS#*-- }" ;;
  esac
  export MAKEFLAGS="-j1$overrides"
fi
rm -f "$key_file"
start=$(date +%s)
bash -c "$command" 9>&-
echo "$key" > "$key_file"
echo "stage $(basename "$key_file" .key): done in $(( $(date +%s) - start )) s"
