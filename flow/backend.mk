# Settings of the back end (clock tree, routing, finishing), kept apart from
# flow/config.mk so that a change here reruns only the stages after placement

# Slew and load margins of repair at global route. Run r3 left 141 antenna
# diode pins on nine long, weakly driven nets at 0.857 ns at the slow corner
# (limit 0.75), since the diodes come after the last repair_design. A margin
# of 50% was tried in run r4: repair_design crashed (signal 11, a stack
# overflow in the timer's levelization, 34,700 frames deep) on the placed
# database, and stalled for over 15 minutes at global route, in both cases
# about two thirds of the way through the nets. The margins stay at 20%, and
# the ECO round (flow/eco.tcl) repairs what the diodes break, with sign-off's
# own parasitics.
BACK_END_SETTINGS := SLEW_MARGIN=20 CAP_MARGIN=20
