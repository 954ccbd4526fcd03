#!/usr/bin/env bash
# Patch of an ECO stepping from a work copy
# eco_patch.sh ORIGINAL WORK PATCH
# ORIGINAL is the level's patched copy that the stepping applies on (make
# LEVEL=carmine_btb_final copy writes build/carmine_btb_final/src), WORK an
# edited copy of it. PATCH is rewritten as its own leading paragraph followed
# by diff -ruN of the two folders, with the dates left out.
set -u

if [ $# -ne 3 ]; then
    echo "usage: eco_patch.sh ORIGINAL WORK PATCH"
    exit 2
fi
original=$(realpath "$1")
work=$(realpath "$2")
patch_file=$3
for folder in "$original" "$work"; do
    [ -d "$folder/rtl" ] || { echo "eco_patch: $folder holds no rtl folder"; exit 1; }
done

# keep the text above the first file of the old patch
header=""
if [ -f "$patch_file" ]; then
    header=$(sed -n '/^\(diff \|--- \)/q;p' "$patch_file")
fi

# compare the two copies as a/ and b/
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
ln -s "$original" "$scratch/a"
ln -s "$work" "$scratch/b"
(cd "$scratch" && diff -ruN a/ b/) > "$scratch/diff"
status=$?
if [ $status -eq 0 ]; then
    echo "eco_patch: $work does not differ from $original"
    exit 1
elif [ $status -ne 1 ]; then
    echo "eco_patch: diff failed with $status"
    exit 1
fi

# write the patch without the dates
{
    [ -n "$header" ] && printf '%s\n\n' "$header"
    sed -E 's#^(---|\+\+\+) ([ab]/[^\t]*)\t.*#\1 \2#' "$scratch/diff"
} > "$patch_file"
echo "eco_patch: $(grep -c '^diff ' "$patch_file") files in $patch_file"
