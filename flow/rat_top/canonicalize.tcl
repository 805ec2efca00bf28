# Unpacked arrays (the pool's bank counts, slot indices and the like) become memories in Yosys, and synthesis's
# memory_share merges their constant-address ports into wide ones, so that memory_map names a word's flops by the
# wide word: bank_count[0][13:7] for the RTL's bank_count[1][6:0]. Mapping them here without widening keeps each
# flop's RTL name, which the sign-off's register comparison with the RTL depends on.
yosys proc
yosys memory -nowiden
