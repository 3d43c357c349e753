# Settings of the back end (clock tree, routing, finishing), kept apart from
# flow/config.mk so that a change here reruns only the stages after placement

# Repair slew with a margin of 50% from the tree on. In run r3 the antenna
# diodes that global-route repair added after the last repair_design pushed
# 141 diode pins on nine long, weakly driven nets to 0.857 ns at the slow
# corner (limit 0.75). The sky130hd closing notes met the same at a margin of
# 30% and passed at 50%. Placement keeps the 20% of flow/config.mk.
BACK_END_SETTINGS := SLEW_MARGIN=50 CAP_MARGIN=20
