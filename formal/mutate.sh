#!/bin/sh
# Mutated RTL copy

# Apply one kept patch to a copy of the RTL file that its first line names.
# The copy is written under the name of its second line, in the given folder.
set -eu
if [ $# -ne 2 ]; then
    echo "usage: formal/mutate.sh PATCH FOLDER" >&2
    exit 2
fi
patch_file=$1
folder=$2

# Read the source and the copy's name from the header
source=$(sed -n '1s/^--- //p' "$patch_file")
copy=$folder/$(sed -n '2s/^+++ //p' "$patch_file")
if [ ! -r "$source" ]; then
    echo "mutate: $source not found for $patch_file" >&2
    exit 1
fi

# Apply the patch exactly, with no fuzz
mkdir -p "$folder"
cp "$source" "$copy"
patch -s --fuzz=0 --no-backup-if-mismatch "$copy" "$patch_file"
echo "mutate: $copy from $source"
