#!/bin/sh
# Stage stamp

# Hash the stage's settings and input files, and rewrite the stamp only when the hash changes,
# so that make redoes a stage when its inputs' content changes, not their dates.
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $file is missing"
    exit 1
  fi
done
hash=$( { printf '%s\n' "$STAMP_SETTINGS"; sha256sum "$@"; } | sha256sum | cut -c1-64) || exit 1
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
echo "$hash" > "$stamp"
echo "stamp: $(basename "$stamp") inputs changed"
