# gate inputs on one net, timed one at a time
# The layout tool times the inputs of a gate that carry one signal as switching together, and
# sign-off's timer times them one at a time. The strip's operand multiplexers (AO32 with A2 and A3
# on one op_data bit) then fell 10 to 14 ps sooner at SS in the block's view than in flat timing,
# and the view read those bits' hold up to 8.4 ps more pessimistic than sign-off (release 1.3).
set_joint_inputs 0
