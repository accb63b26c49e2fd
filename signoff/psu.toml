# Daegu-PSU sign-off configuration

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml"]
design = "design.json"

# A flat block of about 120,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/psu/1_synth.v"
def = "build/psu/9_final.def"
gds = "build/psu/9_final.gds"
