#!/bin/sh
# stage.sh NAME OUTPUT -- INPUT... -- COMMAND...
# The stamp hashes the inputs' contents, the command and the settings named in
# STAGE_SETTINGS, so a fresh checkout with new dates but the same files reruns nothing.
set -eu

name=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "stage.sh: expected -- after the output" >&2; exit 2; }
shift

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ $# -gt 0 ] || { echo "stage.sh: expected -- before the command" >&2; exit 2; }
shift

for file in $inputs; do
  [ -f "$file" ] || { echo "stage.sh: $name: missing input $file" >&2; exit 1; }
done

mkdir -p "$OUT_DIR/logs" "$OUT_DIR/stamps"
stamp="$OUT_DIR/stamps/$name"
log="$OUT_DIR/logs/$name.log"

# A second make of the same stage waits for the first and then finds it up to date,
# so that two runs never write one database at once
exec 9> "$stamp.lock"
if ! flock -n 9; then
  echo "$name: another run of this stage is in progress, waiting for it"
  flock 9
fi

hash=$(
  {
    for file in $inputs; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf '%s\n' "$*"
    env | grep -E "^(${STAGE_SETTINGS:-DESIGN})=" | sort
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "$hash" > "$stamp"
  echo "$name: done in $(( $(date +%s) - start )) s"
else
  status=$?
  tail -n 20 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit $status
fi
