# Attribute decoder sign-off configuration, metal revision 1, LPDDR5X-8000 speed grade
include = ["signoff/attr_decoder_eco1.limits.toml", "signoff/attr_decoder_common.toml", "signoff/eco1_layout.toml", "signoff/bumps.toml", "signoff/power_$variant.toml", "signoff/faults_eco1.toml"]
name = "attr_decoder_eco1-$variant"
design = "design_eco1.json"
patience = 3

# Power workload: dense (func) or shift, chosen by -D variant=NAME
[vars]
variant = "dense"
grade = "8000"
