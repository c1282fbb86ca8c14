# Settings of the detailed routing stage, given on the stage's command line so that a change to
# them reruns detailed routing alone.

# Detailed routing iterations. In the third pass the first iteration took 94 minutes on 14
# threads and left 35,748 violations; its last tenth took 37 minutes. The second iteration had
# done 20% after 8 minutes, then ran on one thread, one worker, for over 20 minutes, as it had in
# the second pass, so one region of the die holds the router. The stage is bounded to the first
# two iterations (the router counts from 0, and the end iteration is the last one run) so that
# one session reaches a routed database, fill, GDS and sign-off; the violations left show in
# sign-off's routing and layout checks.
ROUTE_END_ITERATION = 1
