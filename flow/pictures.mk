# Layout pictures for the documents, drawn from each level's final DEF

PICTURE_DIR  ?= doc/pictures
PICTURE_LEFS  = $(TECH_LEF) $(call cell_lefs,RVT LVT SLVT)
PICTURE_ENV   = QT_QPA_PLATFORM=offscreen BUS_PORTS='pt_*'

# Label pattern, text and place (in, or above the instances)
LANE_LABELS = u_bank0.u_ram_a.* A0 in  u_bank0.u_ram_b.* B0 in  u_bank1.u_ram_a.* A1 in  u_bank1.u_ram_b.* B1 in \
  u_bank2.u_ram_a.* A2 in  u_bank2.u_ram_b.* B2 in  u_bank3.u_ram_a.* A3 in  u_bank3.u_ram_b.* B3 in \
  u_ingress.* ingress in  u_scan.* scan in
TOP_LABELS = u_lane0 {lane 0} in  u_lane1 {lane 1} in  u_lane2 {lane 2} in  u_lane3 {lane 3} in \
  u_fifo.*.u_macro {event FIFO} above  u_out_asm.*.u_macro {output buffer} in \
  u_xbar.* crossbar in  u_apb_regs.* APB in

# The pictures draw whatever layout is built, and never start a layout run of their own. Release 1.0's
# levels keep their names, and revisions B to F take the suffixes _b to _f. Revision E's lane is a
# narrow column, drawn at a third of the others' width.
.PHONY: pictures
pictures: pictures-f
	@mkdir -p $(PICTURE_DIR)
	@for level in rbc_lane:600 rbc_lane_b:600 rbc_lane_c:600 rbc_lane_d:600 rbc_lane_e:200; do \
	  $(PICTURE_ENV) DEF=build/$${level%:*}/6_final.def PNG=$(PICTURE_DIR)/$${level%:*}.png WIDTH=$${level#*:} LABEL_SIZE=11 \
	    BUS_CELLS='u_passthru.*' LABELS='$(LANE_LABELS)' \
	    LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(LANE_MACROS))' openroad -no_splash -exit flow/picture.tcl || exit 1; \
	done
	@for level in rbc_top:rbc_lane rbc_top_b:rbc_lane_b rbc_top_c:rbc_lane_c rbc_top_d:rbc_lane_d rbc_top_e:rbc_lane_e; do \
	  $(PICTURE_ENV) DEF=build/$${level%:*}/6_final.def PNG=$(PICTURE_DIR)/$${level%:*}.png WIDTH=800 LABEL_SIZE=12 \
	    BUS_CELLS='pt_in_buffer* pt_out_buffer*' LABELS='$(TOP_LABELS)' \
	    LEFS="$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) build/$${level#*:}/views/rbc_lane.lef" \
	    openroad -no_splash -exit flow/picture.tcl || exit 1; \
	done

# Revision F with its spare cell groups framed in red and named, the top as signed off, with the STATUS mend
# in metal. The frames stand 1.5 um off a group in the lane and 3 um at the top, which is drawn at a third of
# the lane's scale. make pictures-f draws these two alone.
SPARE_MARKS = MARKS='spare_g*' MARK_GROUP='^spare_(g[0-9]+)_' MARK_LEGEND='Red frames: spare cell groups'

.PHONY: pictures-f
pictures-f:
	@mkdir -p $(PICTURE_DIR)
	@$(PICTURE_ENV) $(SPARE_MARKS) MARK_MARGIN=1.5 DEF=build/rbc_lane_f/6_final.def PNG=$(PICTURE_DIR)/rbc_lane_f.png \
	  WIDTH=600 LABEL_SIZE=11 BUS_CELLS='u_passthru.*' LABELS='$(LANE_LABELS)' \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(LANE_MACROS))' openroad -no_splash -exit flow/picture.tcl
	@$(PICTURE_ENV) $(SPARE_MARKS) MARK_MARGIN=3 DEF=build/rbc_top_f_mend/6_final.def PNG=$(PICTURE_DIR)/rbc_top_f.png \
	  WIDTH=800 LABEL_SIZE=12 BUS_CELLS='pt_in_buffer* pt_out_buffer*' LABELS='$(TOP_LABELS)' \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) build/rbc_lane_f/views/rbc_lane.lef' \
	  openroad -no_splash -exit flow/picture.tcl

# Revision G with the spare groups of the spares in use framed in red and the rewired nets drawn in blue,
# both from the ECO stage's records in each level's build. make pictures-g draws these two alone.
revg_picture_marks = MARKS="$$(awk -F, 'NR > 1 { print $$3 }' $(1)/eco/spares_used.csv)" MARK_GROUP='^spare_(g[0-9]+)_' \
  MARK_LEGEND='Red frames: groups of the spares in use' NETS="$$(awk '{ print $$1 }' $(1)/eco/changed_nets.txt | sort -u)" \
  NET_LEGEND='Blue: rewired nets'
revg_picture_records = for file in $(1)/6_final.def $(1)/eco/spares_used.csv $(1)/eco/changed_nets.txt; do \
  test -s $$file || { echo "pictures-g: $$file is missing or empty" >&2; exit 1; }; done

.PHONY: pictures-g
pictures-g:
	@mkdir -p $(PICTURE_DIR)
	@$(call revg_picture_records,build/rbc_lane_g)
	@$(PICTURE_ENV) $(call revg_picture_marks,build/rbc_lane_g) MARK_MARGIN=1.5 DEF=build/rbc_lane_g/6_final.def \
	  PNG=$(PICTURE_DIR)/rbc_lane_g.png WIDTH=600 LABEL_SIZE=11 BUS_CELLS='u_passthru.*' LABELS='$(LANE_LABELS)' \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(LANE_MACROS))' openroad -no_splash -exit flow/picture.tcl
	@$(call revg_picture_records,build/rbc_top_g)
	@$(PICTURE_ENV) $(call revg_picture_marks,build/rbc_top_g) MARK_MARGIN=3 DEF=build/rbc_top_g/6_final.def \
	  PNG=$(PICTURE_DIR)/rbc_top_g.png WIDTH=800 LABEL_SIZE=12 BUS_CELLS='pt_in_buffer* pt_out_buffer*' \
	  LABELS='$(TOP_LABELS)' LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) build/rbc_lane_g/views/rbc_lane.lef' \
	  openroad -no_splash -exit flow/picture.tcl

# Revision H with the spare groups framed as in revision F, and each lane's pair of output files named
REVH_TOP_LABELS = u_lane0 {lane 0} in  u_lane1 {lane 1} in  u_lane2 {lane 2} in  u_lane3 {lane 3} in \
  u_fifo.*.u_macro {event FIFO} above  u_out_asm.g_lane*0*.g_file*.u_macro {out 0} in \
  u_out_asm.g_lane*1*.g_file*.u_macro {out 1} in  u_out_asm.g_lane*2*.g_file*.u_macro {out 2} in \
  u_out_asm.g_lane*3*.g_file*.u_macro {out 3} in  u_xbar.* crossbar in  u_apb_regs.* APB in
REVH_PICTURE_DEF ?= build/rbc_top_h/6_final.def

.PHONY: pictures-h
pictures-h:
	@mkdir -p $(PICTURE_DIR)
	@test -s $(REVH_PICTURE_DEF) || { echo "pictures-h: $(REVH_PICTURE_DEF) is missing or empty" >&2; exit 1; }
	@$(PICTURE_ENV) $(SPARE_MARKS) MARK_MARGIN=3 DEF=$(REVH_PICTURE_DEF) PNG=$(PICTURE_DIR)/rbc_top_h.png \
	  WIDTH=800 LABEL_SIZE=12 BUS_CELLS='pt_in_buffer* pt_out_buffer*' LABELS='$(REVH_TOP_LABELS)' \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) build/rbc_lane_g/views/rbc_lane.lef' \
	  openroad -no_splash -exit flow/picture.tcl
