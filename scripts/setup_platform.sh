#!/bin/sh
# Run-time copy of the ASAP7 platform

set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/flow/platform/asap7}
withdrawn="lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v"

# Check that the installed kit still holds the withdrawn views, so that a kit
# update that renames them fails here instead of passing silently.
for file in $withdrawn; do
    if [ ! -f "$source_dir/$file" ]; then
        echo "setup_platform: $source_dir/$file not found" >&2
        exit 1
    fi
done

# Copy the platform without the withdrawn views
echo "setup_platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$target_dir"
excludes=""
for file in $withdrawn; do
    excludes="$excludes --exclude=/$file"
done
rsync -a $excludes "$source_dir/" "$target_dir/"

# Compare the copy with the kit, file by file
echo "setup_platform: comparing the copy with the kit"
expected=$(for file in $withdrawn; do echo "Only in $source_dir/$(dirname $file): $(basename $file)"; done | sort)
found=$(diff -rq "$source_dir" "$target_dir" | sort || true)
if [ "$found" != "$expected" ]; then
    echo "setup_platform: the copy differs from the kit in more than the withdrawn views:" >&2
    echo "$found" >&2
    exit 1
fi
if grep -rlq 'fakeram_256x64' "$target_dir"; then
    echo "setup_platform: files in the copy still name fakeram_256x64:" >&2
    grep -rl 'fakeram_256x64' "$target_dir" >&2
    exit 1
fi

echo "setup_platform: removed $withdrawn"
echo "setup_platform: done"
