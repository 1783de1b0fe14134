# the main reset leaves the status snapshot marked current, so it is not loaded again after the reset
s/^\( *status_stale <= \)1'b1;$/\11'b0;/
