# Lane partition, revision A
include = "signoff/psr_lane.limits.toml"
design = "designs/psr_lane.json"

# The lane's SID and member banks
[[macro]]
name = "fakeram_256x64"

# The neighbor tables of the top, which the bench simulates around the lane
[[macro]]
name = "fakeram7_256x32"
