#!/usr/bin/env bash
# ======================================================================
# make_platform.sh   run-time ASAP7 platform without the withdrawn shape
# ======================================================================
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: make_platform.sh TARGET_DIR MODEL_DIR}
model_dir=${2:?usage: make_platform.sh TARGET_DIR MODEL_DIR}
withdrawn=fakeregfile_128x64

# Fresh copy
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# Withdrawn shape: every view
find "$target_dir" -name "${withdrawn}.*" -print -delete

# Project models replace the shipped ones, whose ports differ from the LEF
for model in "$model_dir"/*.v; do
    cp "$model" "$target_dir/verilog/$(basename "$model")"
done

# Nothing may still name the withdrawn shape, in any text or binary view.
remaining=$(grep -rlaF "$withdrawn" "$target_dir" || true)
remaining+=$(find "$target_dir" -name "*${withdrawn}*")
if [[ -n "$remaining" ]]; then
    echo "make_platform: $withdrawn is still referenced in:" >&2
    echo "$remaining" >&2
    exit 1
fi

echo "make_platform: $target_dir written without $withdrawn"
