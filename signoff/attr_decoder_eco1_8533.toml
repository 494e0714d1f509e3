# Attribute decoder sign-off configuration, metal revision 1, LPDDR5X-8533 speed grade
# The same layout as the 8000 grade, timed with the 0.9375 ns core clock.
include = ["signoff/attr_decoder_eco1_8533.limits.toml", "signoff/attr_decoder_common.toml", "signoff/eco1_layout.toml", "signoff/bumps.toml", "signoff/power_8533_$variant.toml", "signoff/faults_eco1.toml"]
name = "attr_decoder_eco1_8533-$variant"
design = "design_eco1_8533.json"
patience = 3

# Power workload: dense (func) or shift, chosen by -D variant=NAME
[vars]
variant = "dense"
grade = "8533"
