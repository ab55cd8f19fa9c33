#!/bin/bash
# ======================================================================
# stream_gds.sh   merge a routed DEF with cell and block GDS
# ======================================================================
# usage: stream_gds.sh DESIGN DEF OUT.gds [LEF...] [-- GDS...]

set -euo pipefail

design=$1
def=$2
out=$3
shift 3

lefs=()
block_gds=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        block_gds=("$@")
        break
    fi
    lefs+=("$1")
    shift
done

platform=$PLATFORM_DIR
work=$(dirname "$out")/klayout
mkdir -p "$work"

# Technology
# The LEF paths in the technology count from the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
                "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
                "${lefs[@]}" \
    --reference-dir "$(dirname "$def")"

# Merge
# The register file and SRAM models have no layout, so their cells stay
# empty in the GDS.
cells_gds=("$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
GDS_ALLOW_EMPTY="fake.*${BLOCK_CELLS:+|$BLOCK_CELLS}" klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="${cells_gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"

# Blocks
# The top's DEF names its via cells as a block's DEF does, with other
# shapes, so a merge by name would redraw the block with the top's vias.
# The top's via cells are renamed, and each block's cells replace the
# same-named cells of the top before its GDS is read in.
if [ ${#block_gds[@]} -gt 0 ]; then
    "$PYTHON_EXE" - "$out" "$design" "${block_gds[@]}" <<'PYTHON'
import sys
import klayout.db as db

out, design, blocks = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(out)
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
for block in blocks:
    source = db.Layout()
    source.read(block)
    for cell in source.each_cell():
        if layout.has_cell(cell.name):
            layout.cell(cell.name).clear()
    layout.read(block)
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    sys.exit(f"stream_gds: empty cells after the merge: {empty[:5]}")
layout.write(out)
PYTHON
fi

test -s "$out"
