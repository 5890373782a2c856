# ------------------------------------------------------------------
# synth_canonical.tcl  Register arrays to flip-flops, word by word
# ------------------------------------------------------------------

# For SYNTH_CANONICALIZE_TCL, which the flow's synthesis sources after the
# design is read. flow/config.mk does not name it yet: run R5 took it to
# detailed routing only (runs/synth_map.rst). Unpacked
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
