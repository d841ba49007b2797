Sliced registers and repair
===========================

The first routed attempt (run route-stop) stopped at global route with
-86.2 ps of setup slack. The worst path ended in stage 3's post-processing
and started at ``merge_q``, a sliced register that took 227 ps to drive an
81 um wire.

The cause was the bit-slice placement. The sliced registers are placed FIRM
so that the placers keep them at their sites, and that also kept repair
from sizing them: 8,030 of the 8,264 stayed at the smallest scan flop.

The flow now frees the sliced registers for each repair and puts every one
back at its site afterwards, and the slice script reserves room for the
widest scan flop, so a register grows in place. The slack at global route
went from -86.2 ps to +0.2 ps on the same floorplan, and the slice check on
the routed database reports 0 of 8,264 registers moved.
