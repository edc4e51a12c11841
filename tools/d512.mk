# Derivative bvhb_512 with gatesyn and laypnr

# Fix the derivative's last violations by the ECO stage on its routed database
# The stage is the kit update's, on the derivative's database, settings and
# constraints, on the updated kit that the derivative is built on. Setup is
# repaired to 15 ps, as for the grade, the compact derivative and revision D.
D512_ECO_DIR := build/bvhb_512/eco
D512_ECO_NAME := bvhb_512_eco
D512_ECO := $(D512_ECO_DIR)/$(D512_ECO_NAME)
D512_ECO_ARGS := VARIANT=512 ECO_DIR=$(D512_ECO_DIR) ECO_KIT_DIR=build/eco/kit ECO_NAME=$(D512_ECO_NAME) \
  ECO_CONFIG=flow/config_512.mk SETUP_SLACK_MARGIN=15

.PHONY: d512-eco
d512-eco:
	$(MAKE) --no-print-directory final VARIANT=512
	$(MAKE) --no-print-directory eco $(D512_ECO_ARGS)
