# Top repair settings

# Let setup repair spend area: the zones and spine are mostly free, so cell area counts for little there
set_opt_config -area_per_period 10
