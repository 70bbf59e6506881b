#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform
set -euo pipefail

withdrawn=fakeram_256x128
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
root=$(cd "$(dirname "$0")/.." && pwd)
kit_dir=${1:-$root/build/kit/asap7}

# Copy the platform beside the current copy
mkdir -p "$(dirname "$kit_dir")"
kit_dir=$(cd "$(dirname "$kit_dir")" && pwd -P)/$(basename "$kit_dir")
staging=$kit_dir.new
rm -rf "$staging"
echo "kit: copying $source_dir to $kit_dir"
cp -R "$source_dir/." "$staging"
chmod -R u+w "$staging"

# Remove every view of the withdrawn macro
while IFS= read -r -d '' path; do
    echo "kit: removed ${path#"$staging"/}"
    rm -rf "$path"
done < <(find "$staging" -depth -name "*$withdrawn*" -print0)

# Drop lines that name it from text files
while IFS= read -r path; do
    count=$(grep -c -e "$withdrawn" "$path")
    sed -i "/$withdrawn/d" "$path"
    echo "kit: removed $count line(s) naming $withdrawn from ${path#"$staging"/}"
done < <(grep -rlI -e "$withdrawn" "$staging" || true)

# Check that nothing names it, compressed files and GDS included
echo "kit: checking the copy for $withdrawn"
remaining=$(
    find "$staging" -name "*$withdrawn*"
    grep -rl --binary-files=text -e "$withdrawn" "$staging" || true
    find "$staging" -name '*.gz' -exec zgrep -l -e "$withdrawn" {} + || true
)
if [ -n "$remaining" ]; then
    echo "kit: FAIL, $withdrawn is still named in:" >&2
    echo "$remaining" | sed 's/^/  /' >&2
    rm -rf "$staging"
    exit 1
fi

# Replace the previous copy
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
echo "kit: $kit_dir is ready, with no view of $withdrawn"
