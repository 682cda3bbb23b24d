# SETUP REPAIR ON THE PLACEMENT
# The slice's engine loop starts about 270 ps short after global placement,
# and the repair's default pricing then stops at -75 ps with the core under
# 60% full. Slack is priced higher against area here, and the ends within
# reach are closed as well.
set_opt_config -area_per_period 20 -close_reachable 1
