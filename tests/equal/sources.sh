#!/usr/bin/env bash
# ===========================================================================
# sources.sh
# Release RTL from git beside the present RTL
# ===========================================================================
# Usage: sources.sh RELEASE OUT_DIR [FAULT_PATCH]
set -euo pipefail

release=$1
out=$(realpath -m "$2")
fault=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out/release" "$out/present"

# Release from its commit, present from the working tree
git archive "$release" rtl eco | tar -x -C "$out/release"
cp -r rtl eco "$out/present/"

# Faulty copy of the present RTL
if [ -n "$fault" ]; then
    patch -p1 -s -F0 -N -r - --no-backup-if-mismatch -d "$out/present" < "$fault" || \
        { echo "sources: $fault does not apply to the present RTL"; exit 1; }
    echo "sources: present RTL with $fault"
fi

# Each side patched with the RTL patches of its own eco/, as the ECO build
# does. A faulty copy is proved at the partition alone, so it gets none.
sides="release present"
[ -z "$fault" ] || sides=
for side in $sides; do
    cp -r "$out/$side" "$out/${side}_eco"
    patches=$(find "$out/$side/eco" -name '*.patch' ! -name '*.tb.patch' | sort)
    [ -n "$patches" ] || { echo "sources: no RTL patch in the $side eco/"; exit 1; }
    for patch_file in $patches; do
        patch -p1 -s -F0 -N -r - --no-backup-if-mismatch -d "$out/${side}_eco" < "$patch_file" || \
            { echo "sources: $patch_file does not apply to the $side RTL"; exit 1; }
    done
done

# File lists with full paths. A top list holds the partition's sources too,
# so that the partition can be read whole or as a box.
for side in release present ${sides:+release_eco present_eco}; do
    list() { awk -v dir="$out/$side" 'NF && !/^#/ { print dir "/" $1 }' "$out/$side/rtl/$1.f"; }
    list mcs_chan > "$out/$side/mcs_chan.f"
    { list mcs_chan; list mcs_top; } | awk '!seen[$0]++' > "$out/$side/mcs_top.f"
done
echo "sources: release $(git rev-parse --short "$release") and the present RTL in $out"
