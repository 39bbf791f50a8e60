# Timing on extracted wires

# Time the open extractor's SPEF as sign-off's timer does, without the
# factors of set_signoff_aim. On the ECO layout of commit daacea3 and one
# SPEF, those factors took setup at SS from +78.4 to -61.7 ps and hold at
# FF from +8.4 to +0.6 ps, where sign-off read +82.2 and +8.4 ps.
set_signoff_aim -off
