#!/bin/sh
# Writes a digest of the named files (and of STAMP_TEXT) to OUT, but touches
# OUT only when the digest changes, so make redoes a stage on new content only.
set -e
out=$1
shift
new=$out.new
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
{
  printf '%s\n' "$STAMP_TEXT"
  for file in "$@"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$new"
if cmp -s "$new" "$out"; then
  rm -f "$new"
else
  mv "$new" "$out"
fi
