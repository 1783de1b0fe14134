# leave busy_any out of status_stale, so that a cycle count that moves while
# no other counter does leaves the snapshot current
/^ *status_stale <= / s/ | busy_any//
