# ============================================================================
#  talca_ve_lr_patience.toml    The derivative's sign-off with longer time-outs
# ============================================================================
#
# The derivative's configuration with every tool's time-out multiplied, for
# the run that tries again the mutant that its sign-off leaves open (run
# record 24). Nothing else differs: the released configuration stays as it
# is.

include  = "signoff/talca_ve_lr.toml"
name     = "talca_ve_lr"
patience = 8
