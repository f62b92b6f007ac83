#!/bin/sh
# sources.sh OUTPUT PATCH...
# Copies the frozen rtl/, model/ and tb/ to OUTPUT and applies each patch there with patch -p1.
# A patch that needs an offset or fuzz was made against other sources, so it fails as a
# rejected hunk does.
set -eu

out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -R rtl model tb "$out"/

for patch in "$@"; do
  if ! log=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" -i "$PWD/$patch" 2>&1); then
    printf '%s\n' "$log"
    echo "sources.sh: $patch does not apply" >&2
    exit 1
  fi
  printf '%s\n' "$log"
  if printf '%s\n' "$log" | grep -q '^Hunk'; then
    echo "sources.sh: $patch applies only with an offset or fuzz" >&2
    exit 1
  fi
done
