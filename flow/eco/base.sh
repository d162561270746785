#!/bin/sh
# Base layout of the ECO
# usage: base.sh COMMIT FOLDER SUMS MAKE-OPTIONS...
set -u
commit=$1
folder=$2
sums=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
shift 3

fail() {
    echo "eco-base: FAIL $*"
    exit 1
}

# find the release commit in this checkout's history
full=$(git rev-parse --verify --quiet "$commit^{commit}") ||
    fail "no commit $commit in this checkout's history (a shallow clone or a tarball has none); fetch it first"
[ -f "$sums" ] || fail "no checksum list $sums"

# unpack the commit's files, unless the folder already holds them
# The commit's own build stays in the folder, so its stamps decide what runs again.
if [ "$(cat "$folder/../commit" 2>/dev/null)" != "$full" ]; then
    echo "eco-base: unpacking $full into $folder"
    rm -rf "$folder"
    mkdir -p "$folder"
    git archive "$full" | tar -x -C "$folder" || fail "cannot unpack $full"
    echo "$full" > "$folder/../commit"
fi

# build both levels by the commit's own flow, with none of this make's settings
unset MAKEFLAGS MFLAGS MAKELEVEL
echo "eco-base: make final-lane gds-lane final-top gds-top in $folder $*"
make -C "$folder" --no-print-directory final-lane gds-lane final-top gds-top "$@" ||
    fail "the release's flow stopped in $folder"

# compare the layouts with the release's
status=0
grep -v '^#' "$sums" | while read -r sum path; do
    [ -n "$sum" ] || continue
    [ -f "$folder/$path" ] || { echo "eco-base: FAIL no $path in $folder"; exit 1; }
    found=$(sha256sum < "$folder/$path" | cut -c1-64)
    if [ "$found" != "$sum" ]; then
        echo "eco-base: FAIL $path has checksum $found, not the release's $sum"
        exit 1
    fi
    echo "eco-base: $path matches the release's checksum"
done || status=1
[ $status -eq 0 ] || exit 1
echo "eco-base: PASS, $folder holds the release layout of $commit"
