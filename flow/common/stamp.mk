# ----------------------------------------------------------------------------
# stamp.mk
# Stage stamps that follow their inputs' contents
# ----------------------------------------------------------------------------
# A fresh checkout dates every file anew, so stages do not depend on their
# sources' dates. Each depends on a stamp that holds the hashes of its
# inputs instead. The stamp is checked on every call and rewritten only
# when a hash changes, and only then is the stage done again.
#
#   $(eval $(call stamp_rule,NAME,FILES))   defines the stamp of a stage
#   $(call stamp,NAME)                      names it as a prerequisite
STAMP_DIR = $(BUILD)/stamps

stamp = $(STAMP_DIR)/$(1).sha256

define stamp_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(sort $(patsubst $(CURDIR)/%,%,$(2))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
