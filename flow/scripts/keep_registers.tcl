# REGISTERS
# Synthesis merges flops with equal inputs and drops the sign-extension bits of a
# register, which removes copies that the RTL keeps to split fanout. Every flop is
# marked keep, which stops the merging, and split to single bits, since the width
# reduction of a multi-bit flop ignores keep. Registers that nothing reads are removed
# first, because keep would hold them to the end.
yosys proc

# UNITS
# The datapath units keep their modules, so ABC maps each of them on its own.
if {$::env(SYNTH_KEEP_UNITS)} {
    setattr -mod -set keep_hierarchy 1 mdet_inversion* mdet_gram_mf* mdet_prior_map* mdet_lane* mdet_min_search* mdet_llr_gen*
}
flatten

# NAMES
# Of the names that a flop's output carries after flattening, Yosys keeps the first in
# sort order, often a top-level net or a port. The register's own net is marked so that
# it is kept, and the flops are named after it.
yosys {setattr -set register_output 1 t:$*dff* %x:+[Q] t:$*dff* %d}
opt_clean -purge
setattr -unset register_output

setattr -set keep 1 {t:$*dff*}
simplemap {t:$*dff*}
