# Sign-off aim

# Time every step on the constraints alone. On the final layout of release
# 1.0.1 the aim read setup at SS 121 to 138 ps below sign-off and hold at FF
# up to 8 ps below it, where the plain timer came within 9 ps on estimates
# and 0.2 ps on the extracted wires.
set_signoff_aim -off
