# Revision B in the lane: the lookup budget of 545 ps
# The lookup pins feed the request registers directly, so a repair on the
# new budget is all that the lane needs, and none may be needed.
repair_timing -setup -verbose
