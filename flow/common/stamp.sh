#!/usr/bin/env bash
# stamp.sh STAMP FILE... [-- WORD...]
# Writes the content hash of the files (folders are walked) and words to STAMP.
# STAMP is rewritten only when the hash changes, so make sees a new date only
# when some input's content changed.
set -euo pipefail

stamp=$1
shift

files=()
words=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    words=("$@")
    break
  fi
  files+=("$1")
  shift
done

hash=$(
  {
    for path in "${files[@]}"; do
      if [ -d "$path" ]; then
        (cd "$path" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum)
      elif [ -f "$path" ]; then
        echo "$(sha256sum < "$path" | cut -d' ' -f1)  $path"
      else
        echo "stamp.sh: missing input $path" >&2
        exit 1
      fi
    done
    printf '%s\n' "${words[@]}"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
