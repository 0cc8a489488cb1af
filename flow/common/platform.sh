#!/bin/bash
# Build a run-time copy of the flow's ihp-sg13g2 platform, outside the
# installed tree, for the flow's own settings to point at.
set -euo pipefail

flow_platform="$1"
target="$2"

rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -rs "$flow_platform" "$target"

ls -l "$target/lef" "$target/lib" "$target/gds" > "$target/views.txt"
