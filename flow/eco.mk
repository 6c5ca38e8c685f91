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

# Revision C: revision B's sources with the patches of eco/revc/ applied, in a copy of their own
REVC_BUILD   := build/revc
REVC_TREE    := $(REVC_BUILD)/tree
REVC_PATCHES := $(sort $(wildcard eco/revc/*.patch))

.PHONY: revc-tree
revc-tree: eco-tree
	@rm -rf $(REVC_BUILD)/tree.new && mkdir -p $(REVC_BUILD)/tree.new
	@cp -r $(ECO_TREE)/. $(REVC_BUILD)/tree.new/
	@for p in $(REVC_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(REVC_BUILD)/tree.new < $$p || exit 1; \
	done
	@mkdir -p $(REVC_TREE) && rsync -rc --delete $(REVC_BUILD)/tree.new/ $(REVC_TREE)/
	@rm -rf $(REVC_BUILD)/tree.new
	@echo "revc-tree: $(words $(REVC_PATCHES)) patches applied in $(REVC_TREE)"

# Revision G: revision C's sources with the patches of eco/revg/ applied (the lane's saturation count, the
# top's read-only write error and ID), in a copy of their own
REVG_BUILD   := build/revg
REVG_TREE    := $(REVG_BUILD)/tree
REVG_PATCHES := $(sort $(wildcard eco/revg/*.patch))

.PHONY: revg-tree
revg-tree: revc-tree
	@rm -rf $(REVG_BUILD)/tree.new && mkdir -p $(REVG_BUILD)/tree.new
	@cp -r $(REVC_TREE)/. $(REVG_BUILD)/tree.new/
	@for p in $(REVG_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(REVG_BUILD)/tree.new < $$p || exit 1; \
	done
	@mkdir -p $(REVG_TREE) && rsync -rc --delete $(REVG_BUILD)/tree.new/ $(REVG_TREE)/
	@rm -rf $(REVG_BUILD)/tree.new
	@echo "revg-tree: $(words $(REVG_PATCHES)) patches applied in $(REVG_TREE)"

# Revision H: revision G's sources with the patch of eco/revh/ applied (the output buffer in eight register
# files, two a lane), in a copy of their own
REVH_BUILD   := build/revh
REVH_TREE    := $(REVH_BUILD)/tree
REVH_PATCHES := $(sort $(wildcard eco/revh/*.patch))

.PHONY: revh-tree
revh-tree: revg-tree
	@rm -rf $(REVH_BUILD)/tree.new && mkdir -p $(REVH_BUILD)/tree.new
	@cp -r $(REVG_TREE)/. $(REVH_BUILD)/tree.new/
	@for p in $(REVH_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(REVH_BUILD)/tree.new < $$p || exit 1; \
	done
	@mkdir -p $(REVH_TREE) && rsync -rc --delete $(REVH_BUILD)/tree.new/ $(REVH_TREE)/
	@rm -rf $(REVH_BUILD)/tree.new
	@echo "revh-tree: $(words $(REVH_PATCHES)) patches applied in $(REVH_TREE)"

# The STATUS mend of release 1.0 and revisions B to F (RULE_PENDING stays 0 on a CLEAR alone): the frozen
# sources with the patches of eco/mend/ applied, in a copy of their own. Those levels take the mended APB
# register file from here, and the frozen sources, revision B's and revision C's trees stay as they are.
# Revision G's tree carries the same change by a patch of its own.
MEND_BUILD   := build/mend
MEND_TREE    := $(MEND_BUILD)/tree
MEND_PATCHES := $(sort $(wildcard eco/mend/*.patch))

.PHONY: mend-tree
mend-tree:
	@rm -rf $(MEND_BUILD)/tree.new && mkdir -p $(MEND_BUILD)/tree.new
	@cp -r rtl $(MEND_BUILD)/tree.new/
	@for p in $(MEND_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(MEND_BUILD)/tree.new < $$p || exit 1; \
	done
	@mkdir -p $(MEND_TREE) && rsync -rc --delete $(MEND_BUILD)/tree.new/ $(MEND_TREE)/
	@rm -rf $(MEND_BUILD)/tree.new
	@echo "mend-tree: $(words $(MEND_PATCHES)) patches applied in $(MEND_TREE)"
