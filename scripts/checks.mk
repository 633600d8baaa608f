# Project's own checks

# Layout stage that the checks read
CHECK_LAYOUT ?= place

.PHONY: check-reset-x check-scan check-slvt check-control-edges check-idle-power check-leakage check-crossing

check-reset-x:
	scripts/reset_xcheck --layout $(CHECK_LAYOUT)

check-scan:
	scripts/scan_shift --layout $(CHECK_LAYOUT)

check-slvt:
	scripts/slvt_share --layout $(CHECK_LAYOUT)

check-control-edges:
	scripts/control_edges --layout $(CHECK_LAYOUT)

check-idle-power:
	scripts/idle_power --layout $(CHECK_LAYOUT)

check-leakage:
	scripts/top_leakage

check-crossing:
	scripts/crossing_sweep
