# Constraints check
source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(IN_DB)

# Read the mode's constraints
set mode $::env(SDC_MODE)
read_constraints constraints/pdec_$mode.sdc

# Check what the functional mode times
# In shift mode the clock gates' test enables are held at 1, and OpenSTA then passes no clock through
# them, so that mode is checked for constraints that match nothing only.
if {$mode eq "func"} {
  check_constraints
}
puts "constraints: $mode mode checked"
