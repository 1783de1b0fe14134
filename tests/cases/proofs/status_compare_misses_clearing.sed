# leave the clearing flags out of status_differs, so that a snapshot that
# differs only in them is never copied
/^ *| (status_clearing != channels_clearing);$/ s/(status_clearing != channels_clearing)/1'b0/
