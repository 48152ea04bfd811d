#!/bin/sh
# Fails on each FAIL line of a check log unless signoff/pending lists its key.
# A key is PREFIX_ITEM, with the item's spaces turned into underscores.
log="$1"
prefix="$2"
pending="${3:-signoff/pending}"

test -f "$log" || { echo "FAIL: no log $log"; exit 1; }
grep -qE '^(PASS|FAIL): ' "$log" || { echo "FAIL: $log has no summary line"; exit 1; }

status=0
grep -E '^FAIL [^:]+:' "$log" | sed -E 's/^FAIL ([^:]+):.*/\1/' | tr ' ' '_' > "$log.failed"
while read -r item; do
  key="${prefix}_${item}"
  if [ -f "$pending" ] && grep -qE "^${key}[[:space:]]" "$pending"; then
    echo "open (listed in $pending): $key"
  else
    echo "FAIL: $key is not met and not listed in $pending"
    status=1
  fi
done < "$log.failed"

if [ -f "$pending" ]; then
  for key in $(grep -oE "^${prefix}_[^[:space:]]+" "$pending"); do
    grep -qx "${key#${prefix}_}" "$log.failed" || { echo "FAIL: $key is listed in $pending but passes"; status=1; }
  done
fi
exit $status
