# The lane inputs' budget cut from 300 to 250 ps
s/-max 300\.0 \$lane_inputs/-max 250.0 $lane_inputs/
