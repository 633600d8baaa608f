# Steps of the CI run

# check the reference model and the generated cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# hold the register port to the wait states of the interface page
step crossing-sweep make check-crossing

# run the testbenches and their mutants through the sign-off command
step part-function make part-function
step top-function make top-function

# take both levels through detailed routing and read the flow's reports
step flow make flow-ci

# prove the routed netlist of each level equal to its RTL
step equiv make equiv

# hold each level's constraints and taps to the limits before routing
step part-early make part-early
step top-early make top-early

# hold the placed design to the floorplan and scan targets
step layout-check make check

# shift through every chain of the routed netlists and count SLVT cells
step scan-check make check-scan CHECK_LAYOUT=route
step slvt-check make check-slvt CHECK_LAYOUT=route

# hold the top's control nets to a sharp edge at the slow corner
step control-edges make check-control-edges CHECK_LAYOUT=route
