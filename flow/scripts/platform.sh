#!/usr/bin/env bash
# ============================================================================
# platform.sh : run-time ASAP7 copy without the withdrawn macro
# ============================================================================

set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: platform.sh TARGET_DIR}
withdrawn=fakeram7_2048x39

# Copy
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# Remove the withdrawn shape
find "$target_dir" -name "${withdrawn}.*" -print -delete

# Drop it from the generator list, the one other file that names it
sed -i "/\"name\": \"${withdrawn}\"/d" "$target_dir/fakeram.cfg"
sed -i 's/\("name": "fakeram7_256x34".*}\),$/\1/' "$target_dir/fakeram.cfg"

# Nothing may name it any more
named=$(grep -rl "$withdrawn" "$target_dir" || true)
for archive in "$target_dir"/lib/NLDM/*.gz; do
    if zgrep -q "$withdrawn" "$archive"; then
        named="$named $archive"
    fi
done
if [ -n "${named// /}" ]; then
    echo "platform.sh: $withdrawn still named in:$named" >&2
    exit 1
fi

echo "platform.sh: $target_dir holds no $withdrawn"
