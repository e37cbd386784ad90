#!/bin/bash
# Copy of the base sources with the protection-reserve patch
#   eco/apply.sh [TARGET [PATCH]]   copy rtl/, model/, tb/, tests/ and design.json to TARGET
#                                   (default build/eco/src), apply PATCH there
#                                   (default eco/protection_reserve.patch) and write
#                                   TARGET/design_eco.json for sign-off
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
target=${1:-build/eco/src}
patch_file=$(realpath "${2:-eco/protection_reserve.patch}")
test -s "$patch_file" || { echo "apply: $patch_file is missing or empty"; exit 1; }

# Refuse a target that would hide the checkout
mkdir -p "$target"
target=$(cd "$target" && pwd)
case "$root/" in
    "$target"/*) echo "apply: $target holds the checkout, give another folder"; exit 1 ;;
esac

# Lay a fresh copy
echo "apply: copying the base sources to $target"
rm -rf "${target:?}"/*
cp -r rtl model tb tests design.json "$target"/
rm -rf "$target"/model/__pycache__

# Apply the patch
# Fuzz lets the hunks land after small edits to their context in the base.
echo "apply: applying ${patch_file#"$root"/}"
if ! patch -p1 --fuzz=3 --no-backup-if-mismatch -d "$target" < "$patch_file" > "$target/patch.log" 2>&1; then
    cat "$target/patch.log"
    echo "apply: the patch does not apply"
    exit 1
fi
if find "$target" -name "*.rej" | grep -q .; then
    cat "$target/patch.log"
    echo "apply: rejected hunks left in $target"
    exit 1
fi
grep -E "^patching|offset|fuzz" "$target/patch.log" | sed 's/^/apply: /' || true

# Write the revision's design file
# Sign-off reads every path from the project's root, so the copy's RTL and bench are named through the target.
relative=${target#"$root"/}
jq --arg dir "$relative" '.files |= map("\($dir)/\(.)") | .bench.files |= map("\($dir)/\(.)")' \
    "$target/design.json" > "$target/design_eco.json"
echo "apply: wrote ${relative}/design_eco.json"
echo "apply: done"
