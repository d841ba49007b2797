# Router settings after the constraints

# Time as the sign-off timer does: library tables with the constraints' derates, and no
# crosstalk factors. The router's default sign-off aim adds 4 % on late data and hastens
# early edges by coupling, which read the routed block 80 ps short of sign-off's setup and
# padded SRAM inputs with 30 ps of hold that sign-off does not ask for.
set_signoff_aim -off
