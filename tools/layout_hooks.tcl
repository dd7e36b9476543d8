# Settings of laypnr for every layout step, sourced by flow/setup.tcl when the make include names this file.
# The steps price the power of the bench's full-load run on the RTL (POWER_TEST_VCD, made by the Makefile), and 1%
# of that power is worth 1% of area (laypnr's default once a test is set, named here so that it stays).
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
    set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope marabou_lse_tb/dut
    set_opt_config -area_per_power 1
}
