# Settings of the detailed routing stage, given on the stage's command line so that a change to
# them reruns detailed routing alone.

# Detailed routing iterations. In the second pass the first iteration took 85 minutes on 14
# threads and left 46,980 violations, and the second had done 20% after 11 minutes, so the stage
# is bounded, and what is left shows in sign-off's routing check.
ROUTE_END_ITERATION = 12
