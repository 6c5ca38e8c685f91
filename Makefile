# Cardston-RBC: synthesis, layout, views and checks of each level

.DELETE_ON_ERROR:
.PHONY: all ci FORCE
all:

include tools/tools.mk
include $(wildcard flow/*.mk)

# A stage's key holds the tools' versions and a hash of each input, and is rewritten only when
# one of them changes. Stages depend on their key, not on the inputs' dates, so a fresh checkout
# over a kept build/ redoes nothing whose inputs are the same.
define stage_key
@mkdir -p $(dir $(1))
@{ echo '$(TOOL_VERSIONS)'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

FORCE:

ci:
	scripts/ci.sh
