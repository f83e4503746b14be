# ----------------------------------------------------------------------------
# synth_canonicalize.tcl  Yosys commands run right after the RTL is read
# ----------------------------------------------------------------------------
#
# The SystemVerilog reader turns each unpacked register array (the pending
# table's per-entry state, the cache's address registers beside each data
# macro, the update engine's in-flight way) into a memory. Left to the
# synthesis script, the memory passes widen and merge its words before they
# map them to flip-flops, so the flop names lost the RTL's entry and bit (the
# sixteen 4-bit retry counts came out as retries_q[0][0] to retries_q[1][31]),
# and the sign-off comparison with the RTL found no partner for such
# registers (run 7). Mapping every memory to word-wide flip-flops here,
# before any optimisation, keeps the RTL's entry and bit in each flop's name.

memory_collect
memory_map
