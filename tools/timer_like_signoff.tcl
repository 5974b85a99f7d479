# Timer settings of the worst-path report
# The router's timer takes inputs of a gate that carry one signal as switching together, which the
# sign-off's timer does not; on r16 that alone read setup 0.26 ps lower and moved an OA332 path by
# 11 ps. The report times them one by one, as the sign-off does.
set_joint_inputs 0
