#!/bin/sh
# usage: stamp.sh STAMP FILE... [-- TEXT...]
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
: > "$next"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp: $1 is missing" >&2
    rm -f "$next"
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1" >> "$next"
  shift
done
[ $# -gt 0 ] && shift
for text in "$@"; do
  printf 'text %s\n' "$text" >> "$next"
done
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
