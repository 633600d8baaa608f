# Flat timing and parasitic correlation

.PHONY: check-flat-timing check-rc

check-flat-timing:
	scripts/flat_timing

check-rc:
	scripts/rc_correlation
