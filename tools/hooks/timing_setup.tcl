#==============================================================================
# timing_setup.tcl
# Timer settings of laypnr's timing sessions
#==============================================================================

# Each input of a gate is timed on its own, as at sign-off. By default
# laypnr adds a delay where it takes several inputs to switch together, and
# the gates that it picks change with how the design was read, not with the
# inputs' arrival windows: one lane path read from 17.0 to 50.9 ps of setup
# slack over the eight lanes of one flat session.
set_joint_inputs 0
