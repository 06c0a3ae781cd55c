# Sign-off times each input of a gate alone, even where one net drives several.
set_joint_inputs 0
