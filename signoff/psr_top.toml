# Resolver top, revision A
include = "signoff/psr_top.limits.toml"
design = "design.json"

# SRAM macros of the kit, by name; the lanes' banks are simulated as the top's RTL
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
