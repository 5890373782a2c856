# ------------------------------------------------------------------
# synth_canonical.tcl  Register arrays to flip-flops, word by word
# ------------------------------------------------------------------

# Sourced by the flow's synthesis after the design is read. Unpacked
# register arrays (cache, jb_dest, depth and the like) become Yosys
# memories, and the memory passes of synthesis merged or widened their
# words, so that cache[2][34] of the RTL became a bit of cache[0], a
# 288-bit word. Each array is turned into one flip-flop word per element
# here, before those passes, so that every flip-flop keeps the name of
# its RTL register. The SRAM macros are instances and are not touched.
procs
memory_collect
memory_map
opt_clean
