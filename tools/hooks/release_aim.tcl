# Release 1.0.1's aim

# The aim that every step of release 1.0.1 timed with, kept for the stage
# correlation (scripts/stage_correlation.tcl).
set_signoff_aim -ports 0
