# ARRAYS
# Arrays are mapped to flip-flops before synthesis proper, because its memory
# passes merge the write ports of a shift register into wide words and then
# name each flip-flop by its word (window[1][47] for window[7][11]).
memory_collect
memory_map
