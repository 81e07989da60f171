# Held nets that the patch's routing releases from its first round, found by the router's
# markers in the layout trials
# net4265 crosses spare_g16_flop0's QN pin on M2 (short)
net4265
# net3330 and _16944_ block the rerouted _16686_ at its driver (spacing, end of line)
net3330
_16944_
# _00429_, _16759_, _44267_ and _44312_ block released nets or new pins (short, spacing)
_00429_
_16759_
_44267_
_44312_
# _00665_ and _11722_ end 18 nm from a new wire's corner on M3 (corner spacing)
_00665_
_11722_
