# drop the clearing flags from the status compare, so that a snapshot that
# differs only in them is never copied to the registers
s/^\( *\)| (status_clearing != channels_clearing);$/\1| 1'b0;/
