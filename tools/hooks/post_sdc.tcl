# Router settings after the constraints

# Aim placement, repair and reports at the sign-off timer's reading
set_signoff_aim
