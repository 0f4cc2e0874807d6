#!/bin/sh
set -eu

stamp=$1
shift
tmp=$stamp.new
mkdir -p "$(dirname "$stamp")"
: > "$tmp"

# FILES UP TO --
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    rm -f "$tmp"
    exit 1
  fi
  sha256sum "$1" >> "$tmp"
  shift
done

# SETTINGS AFTER --
[ $# -gt 0 ] && shift
for setting in "$@"; do
  echo "setting $setting" >> "$tmp"
done

# The stamp keeps its date while the content is unchanged, so make redoes a
# stage only when the content of its inputs changes.
if [ -f "$stamp" ] && cmp -s "$tmp" "$stamp"; then
  rm -f "$tmp"
else
  mv "$tmp" "$stamp"
fi
