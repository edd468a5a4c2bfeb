# Odiham-CPT sign-off configuration, release 1.0
include = "signoff/cpt.common.toml"
design = "design.json"

[files]
synth = "build/cpt/synth/cpt.v"
def = "build/cpt/final/cpt.def"
gds = "build/cpt/final/cpt.gds"
