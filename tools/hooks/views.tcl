# Timing model settings of the layout tool

# Time the inputs of a gate one by one
# Sign-off and the block's timing in OpenSTA time each input pin of a gate on its own. By default laypnr's model writer
# times two pins of a gate that carry one net as switching together, and the load-enable multiplexers (AO32 and AO332
# with one signal on two pins) then rise later and fall sooner. With that default the models asked more setup or hold
# than the block on 57 inputs, by more than 3 ps on 30 of them and by up to 17 ps (hold of sn_addr[16] at SS).
set_joint_inputs 0
