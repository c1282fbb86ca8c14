# Settings of the detailed routing stage, given on the stage's command line so that a change to
# them reruns detailed routing alone.

# Detailed routing iterations. In the second pass the first iteration took 85 minutes on 14
# threads and left 46,980 violations, of which the last tenth of the die took 33 minutes, and
# the second iteration had done 20% after 11 minutes. The stage is bounded to the first three
# iterations so that one session reaches a routed database, fill, GDS and sign-off; the
# violations left show in sign-off's routing and layout checks.
ROUTE_END_ITERATION = 3
