#!/bin/sh
# Stage stamp
set -eu
key=$1
shift
mkdir -p "$(dirname "$key")"
tmp="$key.new.$$"
: > "$tmp"

# hash each input file up to --, then the settings after it
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp: $1 is missing" >&2
        rm -f "$tmp"
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1" >> "$tmp"
    shift
done
[ $# -gt 0 ] && shift
printf 'settings %s\n' "$*" >> "$tmp"

# Replace the key only when a hash changed, so that make redoes a stage for a
# change of content and never for a newer date alone.
if [ -f "$key" ] && cmp -s "$tmp" "$key"; then
    rm -f "$tmp"
else
    mv "$tmp" "$key"
    echo "stamp: $key changed"
fi
