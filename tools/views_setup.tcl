# laypnr settings for the hand-off views: plain library timing

set_signoff_aim -off
