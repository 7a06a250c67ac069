# Placement and repairs price the workload's power
# The setting lasts for one session only, so each step of the flow sources this again.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
set_opt_config -area_per_power $::env(POWER_TEST_PRICE)
