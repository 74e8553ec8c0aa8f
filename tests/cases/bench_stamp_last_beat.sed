# The low word of the stamp (beat 1) trades places with the last beat in the
# report arbiter's holding register, so it changes at the edge that raises
# rec_valid.
s/if (taken && beat == 3'(index))/if (taken \&\& beat == 3'(index == 1 ? 5 : index == 5 ? 1 : index))/
