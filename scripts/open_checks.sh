#!/usr/bin/env bash
# Failed check items against the pending list
# Each FAIL line of the check reports must have a row in signoff/pending whose
# key is the level and the item's name, lower case, with every other character
# turned into an underscore; such a miss is open and does not stop the run.
# With an empty level the key is the item's name alone.
set -uo pipefail
level=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
pending=$root/signoff/pending
unlisted=0

for report in "$@"; do
  # A report that did not run to its end is a failure, whatever it listed
  expected=$(grep -E '^[0-9]+ failures$' "$report" | tail -1 | cut -d' ' -f1)
  if [ -z "$expected" ]; then
    echo "fail: $(basename "$report") has no closing count of failures"
    unlisted=1
    continue
  fi
  found=$(grep -c -E ' FAIL ' "$report")
  if [ "$found" != "$expected" ]; then
    echo "fail: $(basename "$report") counts $expected failures but lists $found"
    unlisted=1
  fi
  while IFS= read -r line; do
    item=$(printf '%s\n' "$line" | sed -E 's/ {2,}FAIL.*//')
    key=${level:+${level}_}$(printf '%s' "$item" | tr 'A-Z' 'a-z' | sed -E 's/[^a-z0-9]+/_/g; s/_+$//')
    if grep -q "^$key " "$pending" 2>/dev/null; then
      echo "open: $key ($(basename "$report"))"
    else
      echo "fail: $key is not in signoff/pending ($(basename "$report"))"
      unlisted=1
    fi
  done < <(grep -E ' FAIL ' "$report")
done

exit $unlisted
