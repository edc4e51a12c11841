# Revision D, full mask, with gatesyn and laypnr

# Fix revision D's last violations by the ECO stage on its routed database
# The stage is the kit update's, on revision D's database, settings and
# constraints; the updated kit it reads is the one that revision D was built on.
# Setup is repaired to 15 ps, as for the grade and the derivative, because the
# routed database's port reference pins lie a few ps from sign-off's mean.
REVD_ECO_DIR := build/bvhb_revd/eco
REVD_ECO_NAME := bvhb_revd_eco
REVD_ECO := $(REVD_ECO_DIR)/$(REVD_ECO_NAME)
REVD_ECO_ARGS := VARIANT=revd ECO_DIR=$(REVD_ECO_DIR) ECO_KIT_DIR=build/eco/kit ECO_NAME=$(REVD_ECO_NAME) \
  ECO_CONFIG=flow/config_revd.mk SETUP_SLACK_MARGIN=15

.PHONY: revd-eco
revd-eco:
	$(MAKE) --no-print-directory final VARIANT=revd
	$(MAKE) --no-print-directory eco $(REVD_ECO_ARGS)
