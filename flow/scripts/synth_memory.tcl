# ============================================================================
# synth_memory.tcl : register arrays to flip-flops word by word
# ============================================================================

# Arrays are mapped here, before synth can widen them or pull registered reads
# into read ports. Widened words are named by wide index (counter[1] held
# counter[4] to counter[7]), and the rtl check pairs them with the wrong RTL
# registers.
memory_collect
memory_map
opt_clean
