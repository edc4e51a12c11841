# Clock tree balance with laypnr

# Buffer the macro clock gates ahead of timing repair
# The released repair script ends with its timing repair, so that one call is
# wrapped here and the script itself runs as the released levels run it.
rename repair_timing_helper repair_timing_released
proc repair_timing_helper {args} {
  source $::env(MACRO_CLOCK_BUFFERS_TCL)
  repair_timing_released {*}$args
}
source $::env(CLOCK_REPAIR_TCL)
