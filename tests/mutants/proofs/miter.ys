# ============================================================================
# miter.ys : unmutated and mutated sides joined for the model checker
# ============================================================================

read_rtlil gold/half.il
rename half gold
read_rtlil mut/half.il
rename half gate

# Shared inputs, every output compared
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -undriven -expose
setundef -anyseq
opt_clean

async2sync
dffunmap
techmap
opt -fast
dffunmap
aigmap
setundef -anyseq
opt_clean
write_aiger -zinit -map miter.aim miter.aig
