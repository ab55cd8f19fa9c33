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
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="${cells_gds[*]} ${block_gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"

test -s "$out"
