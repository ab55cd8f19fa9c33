# ======================================================================
# synth_arrays.tcl   unpacked arrays mapped to flops by word
# ======================================================================

# Yosys's memory passes widen a small array whose words are written
# together (opt_mem_widen turns fresh_tag[1][4] into fresh_tag[0][10]) and
# pad its depth (memory_share). The flops then lose the RTL's word index
# and the RTL proof can't pair them, so every array is mapped here, one
# flop word per RTL word, before synthesis sees it. Tcl owns the name
# proc, hence the prefix.
yosys proc
memory_collect

# The flow checks array sizes on $mem cells, which are gone after the
# mapping, so the check runs here instead.
json -o $::env(OBJECTS_DIR)/arrays.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(OBJECTS_DIR)/arrays.json

memory_map
opt_clean
