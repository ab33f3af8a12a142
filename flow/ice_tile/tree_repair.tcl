# ice_tile timing repair after the clock tree

source [file join [file dirname [info script]] .. common tree_repair.tcl]

# Split the register-file read nets again, since the repair and the legalizing behind it
# lengthened eight of them to up to 52 um. Legalizing the new buffers moves some of them
# up to 15 um, so split once more behind it.
source [file join [file dirname [info script]] read_buffers.tcl]
detailed_placement
split_read_nets $read_nets
detailed_placement
check_placement -verbose
