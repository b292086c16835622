# register names for the rtl check
#
# slang hands over an unpacked array that several processes write (the lanes'
# partial sums, the crossbar's delay line) as a memory. Mapped late, it
# becomes one flop vector named after its first word with the constant bits
# dropped, so that its bit numbers no longer match the RTL. Mapped here, every
# word keeps its RTL name and bit index.
memory_collect
memory_map
opt_clean

# Every flop is split into single bits and kept, so that opt_merge folds no
# equal registers into one. Among them are the bist select, address and data
# registers that each of the ten macro wrappers holds next to its macro. A
# keep does not stop opt_dff, which still turns constant flops into ties.
techmap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*

# Flattened and purged here, each flop drives the net that the rtl check names
# it by (head_valid at the top rather than u_pixel_queue.head_valid).
flatten
opt_clean -purge
