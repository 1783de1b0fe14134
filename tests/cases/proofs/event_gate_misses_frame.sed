# leave frame_valid out of the event gate, so that a lone finished frame is
# never strobed
/^ *assign event_enable = / s/ | frame_valid//
