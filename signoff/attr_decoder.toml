# Attribute decoder sign-off configuration, LPDDR5X-8000 speed grade
include = ["signoff/attr_decoder.limits.toml", "signoff/attr_decoder_common.toml", "signoff/base_layout.toml", "signoff/bumps.toml", "signoff/power_$variant.toml", "signoff/faults.toml"]
name = "attr_decoder-$variant"
design = "design.json"
patience = 3

# Power workload: dense (func) or shift, chosen by -D variant=NAME
[vars]
variant = "dense"
grade = "8000"
