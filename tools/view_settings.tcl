# Timing view settings

# Time the inputs of a gate that carry one signal one at a time, as the Liberty
# tables give them. By default laypnr times them as switching together, and the
# timing view then took an early path at res_valid that flat timing does not see.
set_joint_inputs 0
