# Layout pictures for the documents, drawn from each level's latest placed DEF

PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS)

.PHONY: pictures
pictures: build/rbc_lane/3_place.def build/rbc_top/3_place.def
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_BUILD)/3_place.def PNG=doc/pictures/rbc_lane_placed.png \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(LANE_MACROS))' openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/3_place.def PNG=doc/pictures/rbc_top_placed.png \
	  LEFS='$(PICTURE_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef' openroad -no_splash -exit flow/picture.tcl
