# Layout pictures for the documents, drawn from each level's final DEF

PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS)

.PHONY: pictures
pictures: build/rbc_lane/6_final.def build/rbc_top/6_final.def
	@mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_BUILD)/6_final.def PNG=doc/pictures/rbc_lane.png \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(LANE_MACROS))' openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/6_final.def PNG=doc/pictures/rbc_top.png \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef' openroad -no_splash -exit flow/picture.tcl
