#!/bin/bash
# Patched copy of the frozen design

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "usage: eco/apply.sh PATCH [PATCH...] DESIGN FOLDER" >&2
    echo "Copies the design's RTL, model, bench and documents into FOLDER/src, applies each PATCH there" >&2
    echo "in the order given, and writes FOLDER/NAME.json, a design description that names the patched files" >&2
    echo "and takes the bench runs from PATCH's .runs file, where there is one." >&2
    exit 2
fi
arguments=("$@")
patches=("${arguments[@]:0:$#-2}")
design=${arguments[$#-2]}
folder=${arguments[$#-1]}

# Copy the files that the patches may touch
rm -rf "$folder/src"
mkdir -p "$folder/src"
files=$(jq -r '[.files[], .bench.files[], .spec, .model] | join(" ")' "$design")
for file in $files doc/interface.rst doc/spec.rst; do
    mkdir -p "$folder/src/$(dirname "$file")"
    cp "$file" "$folder/src/$file"
done

# Apply the patches in order, each onto the result of the one before
for patch_file in "${patches[@]}"; do
    echo "apply: $patch_file onto $folder/src"
    patch -p1 --forward --no-backup-if-mismatch -d "$folder/src" < "$patch_file"
    if find "$folder/src" -name '*.rej' -o -name '*.orig' | grep -q .; then
        echo "apply: $patch_file left rejects in $folder/src" >&2
        exit 1
    fi
done

# Name the patched copy of every file that the patches changed
python3 - "$design" "$folder" "${patches[@]}" <<'EOF'
import filecmp, json, os, sys
design_path, folder, patch_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(design_path))

def place(path):
    copy = os.path.join(folder, "src", path)
    if not filecmp.cmp(path, copy, shallow=False):
        print(f"apply: {path} changed")
        return copy
    return path

design["files"] = [place(path) for path in design["files"]]
design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
design["spec"] = place(design["spec"])
design["model"] = place(design["model"])

# Take the bench runs that a patch lists beside it (PATCH with .runs for .patch)
for patch_path in patch_paths:
    runs_path = patch_path[:-len(".patch")] + ".runs" if patch_path.endswith(".patch") else ""
    if runs_path and os.path.exists(runs_path):
        runs = [line.strip() for line in open(runs_path) if line.strip() and not line.startswith("#")]
        design["bench"]["plusargs"] = runs
        print(f"apply: {len(runs)} bench runs from {runs_path}")
out = os.path.join(folder, os.path.basename(design_path))
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"apply: design description {out}")
EOF
