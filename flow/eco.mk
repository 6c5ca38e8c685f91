# Overflow ECO: the frozen sources with the patches of eco/ applied, in a copy under build/

ECO_BUILD := build/eco
ECO_TREE  := $(ECO_BUILD)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The copy is laid anew from the committed sources each time, and files whose content is
# unchanged keep their dates, so later stages redo only what a patch touched.
.PHONY: eco-tree
eco-tree:
	@rm -rf $(ECO_BUILD)/tree.new && mkdir -p $(ECO_BUILD)/tree.new
	@cp -r rtl model tb tests $(ECO_BUILD)/tree.new/
	@for p in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/tree.new < $$p || exit 1; \
	done
	@mkdir -p $(ECO_TREE) && rsync -rc --delete $(ECO_BUILD)/tree.new/ $(ECO_TREE)/
	@rm -rf $(ECO_BUILD)/tree.new
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"
