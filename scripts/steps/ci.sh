# Steps of the CI run

# check the reference model and the generated cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# run the testbenches through the sign-off command
step part-bench make part-bench
step top-bench make top-bench

# take both levels through the flow
step flow make place

# hold each level's constraints and taps to the limits before routing
step part-early make part-early
step top-early make top-early

# hold the placed design to the floorplan and scan targets
step layout-check make check
