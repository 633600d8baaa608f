# Equivalence of the routed levels

EQUIV_OUT := build/equiv

# Prove a routed level equal to its RTL: level, flow folder, RTL files, clocks, resets, reset cycles, boxes
EQUIVALENCE = EQUIV_LEVEL=$(1) EQUIV_FLOW=$(2) EQUIV_FILES="$(3)" EQUIV_CLOCKS="$(4)" EQUIV_RESETS="$(5)" \
  EQUIV_RESET_CYCLES=$(6) EQUIV_BOXES="$(7)" EQUIV_OUT=$(EQUIV_OUT) EQUIV_LIBS="$(TECH_LIBS_SS) $(TECH_MACRO_LIB)" \
  tools/equiv/prove
