# Sign-off aim

# Have every step time as sign-off does. The port budgets are fixed numbers
# from the interface, not shares of the period, so they must not grow with a
# missed clock.
set_signoff_aim -ports 0
