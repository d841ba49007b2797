# Router's default sign-off aim

# Turn the router's default aim back on, for the before column of the timer comparison
set_signoff_aim
