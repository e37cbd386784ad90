#!/bin/bash
# Rewrite the protection-reserve patch from an edited copy
#   eco/make_patch.sh [SOURCE]   diff SOURCE (default build/eco/src, laid by eco/apply.sh and then
#                                edited) against the checkout and write eco/protection_reserve.patch
set -euo pipefail
cd "$(dirname "$0")/.."
source_dir=${1:-build/eco/src}
patch_file=eco/protection_reserve.patch
test -d "$source_dir/rtl" || { echo "make_patch: $source_dir/rtl not found"; exit 1; }

# Pair the base and the copy under a and b
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
for area in rtl tb model design.json; do
    cp -r "$area" "$work/a/"
    cp -r "$source_dir/$area" "$work/b/"
done
find "$work" -name __pycache__ -prune -exec rm -rf {} +

# Diff with three lines of context and no dates
status=0
(cd "$work" && diff -ruN a b) > "$work/patch" || status=$?
if [ "$status" -gt 1 ]; then
    echo "make_patch: diff failed"
    exit 1
fi
sed -E 's/^((\+\+\+|---) [^\t]+)\t.*/\1/; /^diff -ruN /d' "$work/patch" > "$patch_file"
echo "make_patch: wrote $patch_file, $(grep -c '^@@' "$patch_file") hunks in $(grep -c '^+++ ' "$patch_file") files"
